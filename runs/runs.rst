Runs
====

Placement runs are timed at the slow corner (SS, 0.63 V, 100 C) with 5%
derates, the specification's uncertainty and ideal clocks. Hold is at the fast
corner. Area is the standard-cell area that OpenROAD reports after placement.
The RTL state is the commit that the run followed, with the edits named in its
record where the work tree held more.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P01
     - psu_slice
     - placement
     - -2451.9
     - -4,273,009.5
     - -9.5
     - not run
     - not run
     - not recorded
     - p01_slice_scan_enable.rst
   * - P02
     - psu_slice
     - placement
     - -79.8
     - -500.6
     - -10.1
     - not run
     - not run
     - 9,838
     - p04_slice_port_registers.rst
   * - P03
     - psu_slice
     - placement
     - -15.1
     - -15.1
     - -9.8
     - not run
     - not run
     - 9,838
     - p04_slice_port_registers.rst
   * - P04
     - psu_slice
     - placement
     - +0.1
     - 0.0
     - -6.7
     - not run
     - not run
     - 10,121
     - p04_slice_port_registers.rst
   * - G05
     - psu_slice
     - global route
     - -170.1
     - -2,916.4
     - not run
     - 16 in 13 gcells
     - not run
     - 9,838
     - g05_slice_congestion.rst
   * - P06
     - psu_tracker
     - placement
     - +8.2
     - 0.0
     - -9.2
     - not run
     - not run
     - 8,052
     - none
   * - P07
     - kohatu_psu
     - placement
     - -24.2
     - -36.9
     - +15.8
     - not run
     - not run
     - 103,965 with partitions
     - none
   * - P08
     - psu_tracker
     - placement
     - +27.7
     - 0.0
     - -9.4
     - not run
     - not run
     - not recorded
     - p08_tracker_timing.rst
   * - B01
     - kohatu_psu
     - top bench
     - 
     - 
     - 
     - 
     - 
     - 
     - b01_lone_slice_rate.rst
   * - C01
     - all
     - CI on a clean clone
     - 
     - 
     - 
     - 
     - 
     - 
     - c01_first_ci.rst
   * - C02
     - all
     - CI on a clean clone
     - 
     - 
     - 
     - 
     - 
     - 
     - c02_landing_ci.rst
   * - C02b
     - psu_slice
     - placement in CI
     - +2.6
     - 0.0
     - -7.3
     - not run
     - not run
     - 10,044
     - c02_landing_ci.rst
   * - C03
     - all
     - CI on a clean clone
     - 
     - 
     - 
     - 
     - 
     - 
     - c02_landing_ci.rst
   * - P09
     - kohatu_psu
     - placement
     - +56.7
     - 0.0
     - +15.8
     - not run
     - not run
     - 102,837 with partitions
     - none
   * - G09
     - psu_slice
     - global route
     - -90.2
     - -4,338.4
     - not run
     - 11
     - not run
     - not recorded
     - g09_slice_head_select.rst
   * - G10
     - psu_slice
     - global route
     - -177.2
     - -13,579.8
     - -2.6 (placement)
     - 8
     - not run
     - 9,878
     - g09_slice_head_select.rst
   * - T11
     - psu_slice
     - clock tree
     - -135.3
     - -14,401.8
     - -1.7
     - not run
     - not run
     - not recorded
     - t11_slice_clock_tree.rst
   * - T12
     - psu_tracker
     - clock tree
     - +1.7
     - 0.0
     - +7.5
     - not run
     - not run
     - not recorded
     - t11_slice_clock_tree.rst
   * - R14
     - psu_tracker
     - routed, extracted
     - -32.1
     - -1,080.0
     - +3.2
     - 0
     - 0
     - 4,642 (sign-off cell area)
     - r14_tracker_first_pass.rst
   * - S15
     - psu_tracker
     - full sign-off run
     - -32.1
     - -1,080 (97 endpoints)
     - +3.4
     - 
     - 0 (router), DRC deck pass
     - 4,642
     - r14_tracker_first_pass.rst
   * - C04
     - all
     - CI on a clean clone
     - 
     - 
     - 
     - 
     - 
     - 
     - c04_ci_own_checks.rst
   * - F16
     - all, flat
     - flat timing of placed netlists
     - +156.7
     - 0
     - -17.2
     - 
     - 
     - 
     - f16_flat_placed.rst
   * - T17
     - psu_slice
     - clock tree, global route
     - -116.4 (tree), -389.5 (global route)
     - -11,641.1 (tree)
     - -2.8
     - 196
     - not run
     - not recorded
     - t17_slice_hold_margin.rst
   * - C05
     - all
     - CI on a clean clone
     - 
     - 
     - 
     - 
     - 
     - 
     - c04_ci_own_checks.rst
   * - R13
     - psu_slice
     - routed, extracted (router capped)
     - -402.5
     - -49,370.3
     - -33.9
     - 2,820
     - 9,205
     - not recorded
     - r13_slice_first_route.rst
   * - P18
     - kohatu_psu
     - placement on routed views
     - -348.1
     - -5,756.8
     - +7.1
     - not run
     - not run
     - 101,207 with partitions
     - p18_top_on_routed_views.rst
   * - T19
     - kohatu_psu
     - clock tree, before repair
     - -615.9
     - not recorded
     - -77.9
     - not run
     - not run
     - not recorded
     - p18_top_on_routed_views.rst
   * - T20
     - kohatu_psu
     - clock tree, repaired
     - -456.3
     - -39,773.7
     - -42.3
     - not run
     - not run
     - not recorded
     - t20_top_partition_clock.rst
   * - I21
     - psu_tracker
     - grid study on the routed R14 copy
     - 
     - 
     - 
     - 
     - 
     - 
     - i21_tracker_grid.rst
   * - R22
     - kohatu_psu
     - global route (router stopped)
     - -411.0
     - -51,134.7
     - -41.4
     - 48,771 (12 um strip), 2,498 (30 um strip)
     - not run
     - not recorded
     - r22_top_strip.rst
   * - R23, S24
     - psu_tracker
     - routed, extracted, full sign-off run
     - -26.5
     - -230.2
     - +4.3
     - 0
     - 0
     - 4,644.8
     - r23_tracker_second_pass.rst
   * - C06
     - all
     - CI on a clean clone of a6dfc23
     - 
     - 
     - 
     - 
     - 
     - 
     - c04_ci_own_checks.rst
   * - R25, S26
     - psu_slice
     - routed, extracted, full sign-off run
     - -245.0
     - -38,547.5
     - -43.3
     - 193
     - 0
     - 5,488.8
     - r25_slice_second_route.rst
   * - R27
     - kohatu_psu
     - routed (router capped at three iterations), extracted, GDS
     - -255.3
     - -24,369.0
     - -38.9
     - 2,566
     - 621
     - not recorded
     - r27_top_first_route.rst
   * - F28
     - all, flat
     - flat timing of the routed levels, both modes
     - -306.7
     - -74,140.2
     - -55.2
     - 
     - 
     - 
     - f28_flat_routed.rst
   * - S29
     - kohatu_psu
     - full sign-off run on R27, stopped in its deck check after 118 of 279
       windows
     - -254.3
     - 
     - -36.6
     - 
     - 
     - 
     - s29_top_first_signoff.rst
   * - R30
     - kohatu_psu
     - routed clean, extracted, GDS, views
     - -261.4
     - 
     - -49.5
     - 0
     - 0
     - not recorded
     - r30_top_second_route.rst
   * - R32
     - kohatu_psu
     - stopped in the router's first iteration (22,843 violations, global
       route 2,816 tracks over)
     - 
     - 
     - -28.6
     - 2,816
     - 22,843
     - 
     - r30_top_second_route.rst
   * - S31
     - kohatu_psu
     - full sign-off run on R30, cut off by the machine's shutdown in its deck
       and mutant checks
     - -260.6
     - 
     - -47.8
     - 
     - 
     - 
     - s31_top_second_signoff.rst
   * - F30
     - all, flat
     - flat timing of R30 with R25 and R23, both modes
     - -296.5
     - -59,019.6
     - -66.9
     - 
     - 
     - 
     - s31_top_second_signoff.rst
   * - E33
     - psu_tracker, kohatu_psu, psu_slice
     - ECO trials on routed databases, then the ECO stage
     - +4.6
     - 0
     - +4.4
     - 
     - 0
     - 
     - e33_eco_stage.rst
   * - R34
     - all
     - rebuilt by make on a new machine: partitions to their views, the top
       through routing
     - 
     - 
     - 
     - 0
     - 0
     - 
     - r34_rebuild.rst
   * - S35
     - psu_tracker
     - full sign-off run of the rebuild, record check passed
     - -26.5
     - 
     - +4.3
     - 
     - 0
     - 4,644.8
     - r34_rebuild.rst
   * - S36
     - psu_slice
     - full sign-off run of the rebuild, record check passed
     - -244.9
     - 
     - -43.3
     - 
     - 0
     - 5,488.8
     - r34_rebuild.rst
   * - R37
     - psu_tracker, kohatu_psu
     - tracker ECO, top rebuilt on its views through routing, ECO, GDS and
       views
     - -271.4
     - -39,215.2
     - -33.0
     - 0
     - 0
     - 
     - r37_eco_build.rst
   * - S38
     - psu_tracker
     - full sign-off run after the ECO, slack passes
     - +4.6
     - 0
     - +4.4
     - 
     - 0
     - 4,644.9
     - r37_eco_build.rst
   * - S39
     - kohatu_psu
     - first complete full sign-off run, on R37: 22 checks pass, drc fails
       inside the tracker
     - -272.0
     - -39,660
     - -34.5
     - 
     - 1,496
     - 1,029.1
     - s39_top_signoff.rst
   * - F40
     - all, flat
     - flat timing of R37 with R25, both modes
     - -371.3
     - -72,121.8
     - -64.7
     - 
     - 
     - 
     - s39_top_signoff.rst
   * - C41
     - all
     - CI on clean clones of cf1489e and 6c83484 with an empty HOME: 14 of
       14 passed each time, the IR split's top-pins case among the bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - c04_ci_own_checks.rst
   * - R42
     - psu_tracker
     - rebuilt from its grid with 0.12 um macro-grid vias and gate clusters bounded by half perimeter, through ECO and views
     - +5.1
     - 0.0
     - +6.4
     - 0
     - 0
     - 
     - r42_tracker_vias.rst
   * - I43
     - psu_slice
     - trial grids on S26's layout with sign-off's own drop scripts: M5 pairs at 1.8 um give 0.251%/0.265%
     - 
     - 
     - 
     - 
     - 
     - 
     - i43_slice_grid.rst
   * - E44
     - psu_slice
     - port registers at their pins and their clock leaves balanced, scratch trials from placement to the tree
     - -41.9
     - -2,940.1
     - -3.9
     - 
     - 
     - 
     - e44_slice_port_clocks.rst
   * - E45
     - kohatu_psu
     - reset stations held or moved, scratch trials to a trial global route: moved after global placement, overflow 0
     - -137.6
     - -2,225.8
     - 
     - 0
     - 
     - 
     - e45_top_reset_stations.rst
   * - R46
     - psu_slice
     - port registers packed within 10 um of the edge; stopped at global route
     - -283.6
     - -25,074.1
     - -36.2
     - 10,217
     - 
     - 
     - r46_slice_port_edges.rst
   * - S47
     - psu_tracker
     - full sign-off run on R42: 25 pass; drc (M4.AUX.3 at two vias), clocks (stale pending rows), electrical (two enables at 320.9 ps) fail
     - +5.6
     - 
     - +6.4
     - 
     - 4
     - 
     - r42_tracker_vias.rst
   * - R48
     - psu_slice
     - port registers spread over 40 um, HB hold cells free; hold repair stopped at -40.1 ps; stopped at global route
     - -217.9
     - -44,293.4
     - -115.5
     - 280
     - 
     - 
     - r46_slice_port_edges.rst
   * - I48
     - kohatu_psu
     - trial top grids on S39's layout with the own drop check: M7 pairs at 5.4 um over the partitions and the grid halo 0.2 um inside the placement halo, 0.791%/0.727%
     - 
     - 
     - 
     - 
     - 
     - 
     - i48_top_grid.rst
   * - R50
     - psu_tracker
     - rebuilt from its grid with one-row macro-grid vias, ECO electrical and setup, views with each mode's SDC
     - +5.2
     - 0.0
     - +3.8
     - 0
     - 0
     - 
     - r50_tracker_signoff.rst
   * - R51
     - psu_slice
     - R48 with the flow's own hold buffers; stopped at global route
     - -158.9
     - -14,919.1
     - -73.9
     - 2,949
     - 
     - 
     - r46_slice_port_edges.rst
   * - S52
     - psu_tracker
     - full sign-off run on R50: SIGNOFF PASS, 28 checks
     - +5.6
     - 
     - +3.8
     - 
     - 0
     - 4,655.3
     - r50_tracker_signoff.rst
   * - R49
     - kohatu_psu
     - rebuilt from its floorplan on R50's tracker and R25's slice: stations moved, I48's grid, the strip beside the tracker blocked; routing, ECO, GDS and views
     - -229.7
     - -14,839.3
     - -56.8
     - 0
     - 0
     - 
     - r49_top_rebuild.rst
   * - R54
     - psu_slice
     - port registers with the placer, their clock leaves balanced, new grid and gate clusters; stopped in the router's first iteration
     - -241.6
     - -78,992.5
     - -63.4
     - 1,701
     - 
     - 
     - r46_slice_port_edges.rst
   * - S53
     - kohatu_psu
     - full sign-off run on R49: 23 pass, drc among them; clocks fails on a stale pending row only; slack, electrical, ir, parasitics, levels open
     - -229.6
     - -14,780
     - -56.7
     - 
     - 0
     - 
     - r49_top_rebuild.rst
   * - F56
     - all, flat
     - flat timing of R49 with R25 and R50, both modes
     - -207.2
     - -53,637.5
     - -58.7
     - 
     - 
     - 
     - r49_top_rebuild.rst
   * - C57
     - all
     - CI on a clean clone of 3da6515 with an empty HOME: 14 of 14 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - c04_ci_own_checks.rst
   * - C58
     - all
     - CI on a clean clone of 6057358 with an empty HOME: 14 of 14 passed (later commits change records, README and pending rows only)
     - 
     - 
     - 
     - 
     - 
     - 
     - c04_ci_own_checks.rst
   * - S59
     - kohatu_psu
     - ``signoff run --only power,ir,parasitics,electrical`` with signoff 1.6d on R49, its 'tool:' rows tried again: the same 4.081% and 3.927% drop, and the same 2,672 abutted ports without parasitics or a buffer at the top
     - 
     - 
     - 
     - 
     - 
     - 
     - r60_slice_hold_cells.rst
   * - E59
     - psu_slice
     - trial on R46's tree: one sized HB cell for each store register, 655 cells, store hold -44.6 to -3.6 ps, setup -19.2 ps worst
     - 
     - 
     - -3.6
     - 
     - 
     - 
     - r60_slice_hold_cells.rst
   * - R60
     - psu_slice
     - from synthesis with the store hold cells (1,217 hold buffers after the tree, R54: 2,734); routed, 0 router violations; extracted before its ECO
     - -227.6
     - -42,706.4
     - -22.4
     - 107, then 101
     - 0
     - 
     - r60_slice_hold_cells.rst
   * - R61
     - psu_slice
     - R60 with the grant's first gates at their loads' centre and the full repair after global route; stopped in its detailed route, since global route read no gain
     - -239.1
     - -31,649.3
     - -23.3
     - 103, then 109
     - 
     - 
     - r60_slice_hold_cells.rst
   * - C60
     - all
     - CI on a clean clone of b0a8d54 with an empty HOME, two threads: 14 of 14 passed (later commits change records, documents and pending rows only)
     - 
     - 
     - 
     - 
     - 
     - 
     - c04_ci_own_checks.rst
   * - R63
     - kohatu_psu
     - from its floorplan on R50's tracker and R60's slice (before its ECO); routed, 0 router violations, ECO 0
     - -233.1
     - -1,767.8
     - -23.1
     - 0
     - 0
     - 
     - r63_top_rebuild.rst
   * - F65
     - all
     - flat timing of R63 with R60's slice and R50's tracker: ``func`` setup -248.7 ps (SS, 1,974 endpoints), hold -38.5 ps (FF, 2,827); ``shift`` setup +553.1 ps, hold -12.5 ps (41); port skew 1 of 38 over (60.5 ps); bus plan from R63
     - -248.7
     - -123,128.1
     - -38.5
     - 
     - 
     - 
     - r63_top_rebuild.rst
   * - S62
     - psu_slice
     - full sign-off of R60 before its ECO: SIGNOFF FAIL, 23 passed; drop 0.210% and 0.249%, clock slew 46.4 ps, port buffers pass; open: slack (grant -230.8 ps, hold -22.4 ps), 440 slew pins, 1 capacitance pin, one port register's clock 49.9 ps early
     - -230.8
     - -41,880
     - -22.4
     - 
     - 0
     - 5,542.3
     - r60_slice_hold_cells.rst
   * - S64
     - kohatu_psu
     - full sign-off of R63: SIGNOFF FAIL, 24 passed, DRC and LVS among them; open: slack (grant into the slice's view -233.1 ps, store hold -23.3 ps), 3 slew pins, levels, and the three 'tool:' items
     - -233.1
     - -1,774
     - -23.3
     - 0
     - 0
     - 803.7
     - r63_top_rebuild.rst
   * - S66
     - kohatu_psu
     - ``--only power,ir`` on R63 once S62 had finished: 250.7 mW; drop 4.081% and 3.927% ('tool:'); own drop check 0.792% and 0.727%, IR split worst 1.016% at ``u_tracker``
     - 
     - 
     - 
     - 
     - 
     - 
     - r63_top_rebuild.rst
   * - C67
     - all
     - CI on a clean clone of 3cdae89 with an empty HOME: 14 of 14 passed (later commits change records, README, the layout picture and its script only)
     - 
     - 
     - 
     - 
     - 
     - 
     - c04_ci_own_checks.rst
   * - R68
     - psu_slice
     - from synthesis on the grant's picks (commit 3e0c569); placement -26.6 ps before repair (R60: -137.2); routed, 0 router violations after ten iterations; extracted before its ECO
     - -528.8
     - -18,641.3
     - -89.0
     - 101, then 66
     - 0
     - 9,885
     - r68_slice_grant_picks.rst
   * - C69
     - all
     - CI on a clean clone of bcb7ba8 with an empty HOME: 14 of 14 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - c04_ci_own_checks.rst
   * - T74
     - kohatu_psu
     - trial of the top's partition repeaters and clock offsets on R60's and R50's views (445 repeaters); tree stage: the tracker 94.6 ps behind the top's registers on the sum, acknowledgment hold -38.6 ps, so its offset was turned round
     - -273.4
     - -1,275.0
     - -38.6
     - 
     - 
     - 101,162
     - r68_slice_grant_picks.rst
   * - R75
     - psu_tracker
     - built again from synthesis on a new machine with the current flow (commit fecb65e), ECO electrical and setup, views
     - +5.2
     - 0.0
     - +1.1
     - 0
     - 0
     - 
     - r75_new_machine_rebuild.rst
   * - S78
     - psu_tracker
     - full sign-off run on R75 (-j 8, 16 min): SIGNOFF PASS psu_tracker: 28 passed
     - +5.0
     - 0.0
     - +1.1
     - 0
     - 0
     - 
     - r75_new_machine_rebuild.rst
   * - R76
     - psu_slice
     - built again from synthesis on a new machine with R68's flow (commit fecb65e): every figure to the fresh global route as R68's; stopped in detailed route
     - -577.1
     - -16,939.7
     - -99.1
     - 101, then 66
     - not run
     - 
     - r75_new_machine_rebuild.rst
   * - R77
     - psu_slice
     - R76's tree database through the routing stage's full repair (ROUTE_REPAIR=1): setup and hold repaired on global-route parasitics, then a fresh global route; figures after that route; router 0 violations after nine iterations; no ECO or sign-off yet
     - -101.3
     - -6,146.7
     - -49.1
     - 101, then 100
     - 
     - 
     - r75_new_machine_rebuild.rst
   * - C79
     - all
     - CI on a clean clone of 8de00fd with an empty HOME: 14 of 14 passed (later commits change records, README and pending rows only)
     - 
     - 
     - 
     - 
     - 
     - 
     - c04_ci_own_checks.rst
   * - R80
     - psu_tracker
     - built again from synthesis on a third machine with the flow of commit 5576c00, ECO electrical and setup, views; every figure as R75's
     - +5.2
     - 0.0
     - +1.1
     - 0
     - 0
     - 
     - r80_slice_route_repair.rst
   * - R81
     - psu_slice
     - from the tree database: full repair after global route with incremental routing of the changes; stopped in its second hold repair (RSZ-3009); figures after the first incremental route
     - -137.7
     - -4,826.7
     - -56.4
     - 101, then 131
     - not run
     - 
     - r80_slice_route_repair.rst
   * - R82
     - psu_slice
     - as R81, with the kept HB cells freed in hold repair and a second repair pass; stopped before detailed routing
     - -300.2
     - -11,747.3
     - -47.8
     - 101, then 131, then 640
     - not run
     - 
     - r80_slice_route_repair.rst
   * - R83
     - psu_slice
     - from the same tree database: the full repair and a fresh global route, as the slice's setting (commit 5576c00); repeats R77; router 0 violations after nine iterations (38 min, ten threads); figures after the fresh global route
     - -101.3
     - -6,146.7
     - -49.1
     - 101, then 100
     - 0
     - 
     - r80_slice_route_repair.rst
   * - S84
     - psu_tracker
     - full sign-off run on R80 (-j 4, 21 min): SIGNOFF PASS psu_tracker: 28 passed
     - +5.0
     - 0.0
     - +1.1
     - 0
     - 0
     - 
     - r80_slice_route_repair.rst
   * - T85
     - psu_slice
     - trial in a scratch checkout: tree with repeaters every 50 um, tree stage and one scratch global route; leaves' spread at FF on global-route parasitics 58.3 ps against R83's 82.1 ps; figures at that global route
     - -250.4
     - -22,790.7
     - -42.6
     - 
     - not run
     - 
     - r80_slice_route_repair.rst
   * - C86
     - all
     - CI on a clean clone of 202c576 with an empty HOME: 14 of 14 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - r80_slice_route_repair.rst
   * - S87
     - psu_slice
     - full sign-off run on R83 as routed, before its ECO (-j 4, 25 min, second checkout of 202c576 without the slice's ECO settings): SIGNOFF FAIL, 23 passed; failed electrical; open slack, clocks
     - -138.6
     - -11,560
     - -35.9
     - 
     - 0
     - 
     - r80_slice_route_repair.rst
   * - C88
     - all
     - CI on a clean clone of 4cbc9d3 with an empty HOME: 14 of 14 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - r80_slice_route_repair.rst
   * - R89
     - psu_tracker
     - ECO stage again with the flow of commit 6aef1c3 on R80's routed database (four threads): 28 cells swapped in place, no wire destroyed; the router still ran its whole course (271 violations, then 0); database identical to R80's by SHA-256, so S84 stands
     - +5.2
     - 0.0
     - +1.1
     - 0
     - 0
     - 
     - r89_eco_fresh_route.rst
   * - R90
     - psu_slice
     - ECO stage of commit 6aef1c3 on R83 (eleven threads): repair as R83's ECO, router on incremental guides 27,006 ... 393, 316, 314, then 2,331 in its eighteenth iteration; stopped; figures on the extraction after the repair
     - -31.7
     - -213.2
     - -21.8
     - 
     - not finished
     - 
     - r89_eco_fresh_route.rst
   * - T91
     - psu_slice
     - trial in a scratch checkout: trees for the clock gates' enables and 50 um between tree buffers; tree stage and one global route; stopped in the repair after it (RSZ-3009); figures at the global route
     - -398.1
     - -28,436.4
     - -74.7
     - 78
     - not run
     - 
     - r89_eco_fresh_route.rst
   * - R92
     - kohatu_psu
     - top from synthesis to its views with the flow of commit 6aef1c3 in a second checkout (two threads), on the slice views of R83 as routed (S87's) and R80's tracker; router 4,134 ... 6, 0 in eight iterations (54 min), ECO 21 cells and 35 nets with the router again 714 ... 0; figures on the extraction of the final database
     - -63.7
     - -3,352.0
     - -24.4
     - 0
     - 0
     - 
     - r89_eco_fresh_route.rst
   * - T93
     - psu_slice
     - trial in a scratch checkout: trees for the clock gates' enables alone; tree stage, global route, repair and a fresh global route; figures after the fresh global route (R83: -101.3, -49.1)
     - -144.1
     - -5,687.6
     - -58.5
     - 102, then 92
     - not run
     - 
     - r89_eco_fresh_route.rst
   * - R94
     - psu_slice
     - ECO stage with a fresh global route (commit d54cded) on R83 (twelve threads): router 32,254 ... 18, 0 in nine iterations (35 min); then the final stage and views; figures on the final extraction
     - -154.5
     - -11,601.8
     - -12.9
     - 146
     - 0
     - 
     - r89_eco_fresh_route.rst
   * - S95
     - kohatu_psu
     - full sign-off run on R92 in its second checkout (-j 3, 97 min; partitions' reports S87 and S84): SIGNOFF FAIL, 22 passed; failed levels (slice), goals (die area 133,128 um2 against 133,000); open ir and parasitics ('tool:'), slack (hold -23.6 ps at FF), electrical (72 slew pins at FF on the egress's select nets; port buffers 'tool:')
     - -62.7
     - -3,172
     - -23.6
     - 
     - 0
     - 
     - r89_eco_fresh_route.rst
   * - R96
     - psu_tracker
     - ECO stage again with the flow of commit d54cded: database identical to R80's and R89's, final stage up to date
     - +5.2
     - 0.0
     - +1.1
     - 0
     - 0
     - 
     - r89_eco_fresh_route.rst
   * - S97
     - psu_slice
     - full sign-off run on R94 (-j 4, 24 min): SIGNOFF FAIL, 24 passed; failed electrical (1 capacitance pin); open slack (setup, feedthrough output setup -76.3 ps, hold), clocks (port skew 48.8 ps); 116 slew pins at SS
     - -154.5
     - -10,230
     - -12.9
     - 
     - 0
     - 
     - r89_eco_fresh_route.rst
   * - T98
     - psu_slice
     - trial in a scratch session: a second ECO round on R94 (five threads, incremental guides); repair on R94's extraction to the figures given; router 25,237 violations in its first iteration, stopped for memory
     - -49.7
     - -491.8
     - -6.1
     - 
     - not finished
     - 
     - r89_eco_fresh_route.rst
   * - R99
     - kohatu_psu
     - top from synthesis to its views with the flow of commit d54cded (ten threads) on R94's slice and R80's tracker: global route 732 tracks of overflow, 715 on M6 (R92: 0); router 5,633 ... 0 in eight iterations (22 min); ECO 106 cells, 218 nets, router 3,644 ... 0; figures on the final extraction
     - -96.0
     - -8,843.8
     - -8.8
     - 732
     - 0
     - 
     - r89_eco_fresh_route.rst
   * - S100
     - kohatu_psu
     - full sign-off run on R99 (-j 8, 44 min; partitions' reports S97 and S84): SIGNOFF FAIL, 23 passed; failed levels, goals (their pending rows were written during the run); open ir, parasitics ('tool:'), slack (hold -5.6 ps at FF, 15), electrical (4 slew pins; port buffers 'tool:'); clocks pass (30.3 ps, 43.7 ps)
     - -96.0
     - -8,844
     - -5.6
     - 
     - 0
     - 
     - r89_eco_fresh_route.rst
   * - F101
     - all
     - flat timing of R99 with R94's slice and R80's tracker, extracted: func setup -154.5 ps at SS (599 endpoints; boundary -139.3 ps), hold -26.1 ps at FF (1,198); shift setup +546.6 ps, hold -4.0 ps (10); bus plan written from R99 and F101
     - -154.5
     - -25,223.4
     - -26.1
     - 
     - 
     - 
     - r89_eco_fresh_route.rst
   * - P102
     - all
     - port-register skew across the levels on R99, R94 and R80 at SS: 16 of 38 interfaces over 60 ps, worst 96.9 ps at u_slice3's put stream (F65: 1 of 38, 60.5 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - r89_eco_fresh_route.rst
   * - T105
     - psu_slice
     - trial in a scratch checkout: a second ECO round on R94, routed globally afresh (eight threads); router 33,228 ... 11, 0 in nine iterations; figures on the final extraction
     - -143.8
     - -3,781.7
     - -12.4
     - 114
     - 0
     - 
     - r89_eco_fresh_route.rst
   * - S106
     - psu_slice
     - full sign-off run on T105 in its checkout (-j 12, not recorded): SIGNOFF FAIL, 23 passed; failed clocks (port skew 74.1 ps at 2 registers), electrical (62 slew pins, 1 capacitance pin), record (that checkout's figures were S87's); open slack: setup -143.8 ps (140, -2.98 ns), feedthrough output setup -46.5 ps (53), hold -12.4 ps (121); drop, DRC, LVS, routing, parasitics pass
     - -143.8
     - -2,975
     - -12.4
     - 
     - 0
     - 
     - r89_eco_fresh_route.rst
   * - C103
     - all
     - CI on a clean clone of 000f0db with an empty HOME: 14 of 14 passed (19 min)
     - 
     - 
     - 
     - 
     - 
     - 
     - r89_eco_fresh_route.rst
   * - C104
     - all
     - CI on a clean clone of 408d71c with an empty HOME: 14 of 14 passed (1,053 s; later commits change records, README and pending rows only)
     - 
     - 
     - 
     - 
     - 
     - 
     - r89_eco_fresh_route.rst
   * - C107
     - all
     - CI on a clean clone of d674632 with an empty HOME: 14 of 14 passed (996 s; the later commit changes records, README and pending rows only)
     - 
     - 
     - 
     - 
     - 
     - 
     - r89_eco_fresh_route.rst
   * - R108
     - psu_slice
     - ECO stage, both rounds as one stage on R83 (commit 53d59de, eleven threads, 85 minutes); database equal to T105's by MD5; figures on the final extraction
     - -143.8
     - -3,781.7
     - -12.4
     - 146 and 114 (the two rounds' fresh global routes)
     - 0
     - 
     - r108_two_round_eco.rst
   * - R109
     - psu_tracker
     - ECO stage again on R80 (four threads, 23 minutes); the final stage's key found its result unchanged
     - +5.0
     - 0.0
     - +1.1
     - 
     - 0
     - 
     - r108_two_round_eco.rst
   * - S114
     - psu_slice
     - full sign-off run on R108 (-j 4): SIGNOFF FAIL, 24 passed; failed clocks (port skew 74.1 ps at 2 registers, TT and FF at one); open slack: setup -143.8 ps (140, -2.98 ns), feedthrough output setup -46.5 ps (53), hold -12.4 ps (121); electrical 62 slew pins, 1 capacitance pin; drop 0.246%/0.230%, DRC, LVS, routing pass; 41.7 mW
     - -143.8
     - -2,975
     - -12.4
     - 
     - 0
     - 5,784.2 (cells as routed)
     - r108_two_round_eco.rst
   * - B111
     - psu_slice, kohatu_psu
     - scratch checkout: benches, coverage and mutants on the RTL with 17 skid select copies: pass at both levels (15 of 15 and 16 of 16 bench items)
     - 
     - 
     - 
     - 
     - 
     - 
     - r108_two_round_eco.rst
   * - T110
     - psu_slice
     - scratch trial: skid select copies, freeze width 197.760 um, two fixed BUFx6f repeaters a feedthrough bit packed at the band's west end; global-route report stage, four threads
     - -102.0 (global route, ideal clocks)
     - -2,141.7
     - 
     - 334 (142 of 195 boxes at the band's west end)
     - not run
     - 
     - r108_two_round_eco.rst
   * - T112
     - psu_slice
     - scratch trial, taken into the flow (commit 344536e): T110 with the entry repeaters in a staircase 2 to 50 um from the edge; routing stage (seven threads; router 23,078 ... 0 in seven iterations; as routed -136.5 ps and -81.1 ps) and ECO in two rounds (eight threads, 95 minutes); figures on the final extraction
     - -91.4
     - -943.9
     - -26.3
     - 66 (report stage); routing stage not recorded
     - 0
     - 48.8% utilization after placement
     - r108_two_round_eco.rst
   * - R113
     - kohatu_psu
     - synthesis to views on R108's slice and R80's tracker (make handoff, eight threads); first global route 731 tracks (726 on M6 in the strip), none after the repair; router 0; ECO 110 cells and 243 nets
     - -85.2 (ECO's extraction)
     - -5,641.0
     - -8.1
     - 731, then 0
     - 0
     - 
     - r108_two_round_eco.rst
   * - S115
     - kohatu_psu
     - full sign-off run on R113 (-j 7): SIGNOFF OPEN, 23 passed; open ir ('tool:' 4.044%/3.760%), parasitics and port buffers ('tool:' 2,672), slack (setup -85.3 ps in 260, hold -9.3 ps in 10), electrical (102 slew pins, one net), levels, goals (133,128 um2); clocks 29.2/49.8 ps pass; 258.3 mW
     - -85.3
     - -5,558
     - -9.3
     - 
     - 0
     - 812.3 (top cells)
     - r108_two_round_eco.rst
   * - F116
     - all
     - flat timing on R113, R108 and R80: func SS setup -143.8 ps (409; boundary -108.4), FF hold -17.5 ps (927); shift +543.8 / -9.3 ps (40); bus plan written from it
     - -143.8
     - -11,292.9
     - -17.5
     - 
     - 
     - 
     - r108_two_round_eco.rst
   * - P117
     - all
     - port-register skew across the levels on R113, R108 and R80 at SS: 19 of 38 interfaces over 60 ps, worst 132.1 ps at the slices' scan interfaces
     - 
     - 
     - 
     - 
     - 
     - 
     - r108_two_round_eco.rst
   * - I118
     - kohatu_psu
     - own drop check on R113 with S115's power and S114 and S84: VDD 0.780%, VSS 0.830%; IR split passes (worst 1.051% at u_tracker); abutted-port check 2,672 of 2,672
     - 
     - 
     - 
     - 
     - 
     - 
     - r108_two_round_eco.rst
   * - SC120
     - kohatu_psu
     - scan shift simulation on the final netlists of R113, R108 and R80 (three processes): all eight chains pass
     - 
     - 
     - 
     - 
     - 
     - 
     - r108_two_round_eco.rst
   * - C119
     - all
     - CI on a clean clone of 5e8219e with an empty HOME: 14 of 14 passed (about 18 minutes)
     - 
     - 
     - 
     - 
     - 
     - 
     - r108_two_round_eco.rst
   * - S122
     - psu_slice
     - full sign-off run on T112 in its checkout (-j 12): SIGNOFF FAIL, 23 passed; failed clocks (port skew 56.0 ps at 202 store port registers), electrical (79 slew pins); open slack: setup -91.4 ps (132, -0.90 ns), in_ready output setup -33.3 ps, hold -25.1 ps (508, -4.07 ns); every feedthrough path met; drop 0.226%/0.218%, DRC, LVS, routing pass; 42.9 mW
     - -91.4
     - -899
     - -25.1
     - 
     - 0
     - 5,858.9 (cells as routed)
     - r108_two_round_eco.rst
   * - C121
     - all
     - CI on a clean clone of 344536e with an empty HOME: 14 of 14 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - r108_two_round_eco.rst
   * - R123
     - psu_slice
     - synthesis to views on a new machine (make psu_slice-handoff, ten threads, about 100 minutes); every ECO figure equal to T112's
     - -91.4 (S126)
     - -899
     - -25.1 (S126)
     - 58 after the repair; router 0
     - 0
     - 5,858.9 (cells as routed)
     - r123_rebuild_and_port_clocks.rst
   * - R124
     - psu_tracker
     - synthesis to views (four threads, about 60 minutes); ECO figures equal to R80's
     - +5.0 (S127)
     - 0
     - +1.1 (S127)
     - none; router 0
     - 0
     - 
     - r123_rebuild_and_port_clocks.rst
   * - R125
     - kohatu_psu
     - synthesis to views on R123 and R124 (eight threads, about 25 minutes); no overflow; router 0; ECO 24 buffers in 18 nets, -2.7 ps and +0.3 ps on its extraction, +10.7 ps after the repair
     - +10.6 (S129)
     - 0
     - -0.4 (S129)
     - 0
     - 0
     - 777.8 (top cells)
     - r123_rebuild_and_port_clocks.rst
   * - S126
     - psu_slice
     - full sign-off run on R123 (-j 4, 21 minutes): SIGNOFF OPEN, 24 passed; open slack, clocks, electrical; every figure equal to S122's
     - -91.4
     - -899
     - -25.1
     - 
     - 0
     - 
     - r123_rebuild_and_port_clocks.rst
   * - S127
     - psu_tracker
     - full sign-off run on R124 (-j 4): SIGNOFF PASS psu_tracker, 28 passed
     - +5.0
     - 0
     - +1.1
     - 
     - 0
     - 
     - r123_rebuild_and_port_clocks.rst
   * - T128
     - psu_slice
     - scratch trials of the tree on R123's placement: a to g through the tree stage (none moved the store port gates), h (trunk twins, platform clock wire figure) through the routing stage and one extraction: hold -9.5 ps at global route (R123 -82.7), latest port leaf +49.8 ps as routed (R123 +123.8); taken into the flow
     - -117.9 (global route)
     - -11,017
     - -9.5 (global route)
     - 45 after the repair; router 0
     - not run
     - 
     - r123_rebuild_and_port_clocks.rst
   * - S129
     - kohatu_psu
     - full sign-off run on R125 (-j 8, 40 minutes): SIGNOFF FAIL, 23 passed; failed slack and goals on two stale pending rows (removed); open ir, parasitics (tool:), electrical (1 slew pin at SS, 32 at FF), levels; die area 132,770 um2 passes; 262.9 mW
     - +10.6
     - 0
     - -0.4
     - 
     - 0
     - 
     - r123_rebuild_and_port_clocks.rst
   * - F130
     - all
     - flat timing on R125, R123 and R124: func -91.4 ps setup (boundary -31.8), -31.6 ps hold; shift +564.7 and -8.1 ps; bus plan 3 of 22 negative
     - -91.4
     - -3,449
     - -31.6
     - 
     - 
     - 
     - r123_rebuild_and_port_clocks.rst
   * - P131
     - all
     - port-register skew on R125, R123 and R124 at SS: 21 of 38 over 60 ps, worst 126.0 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - r123_rebuild_and_port_clocks.rst
   * - SC132
     - all
     - scan shift on R125, R123 and R124 (two processes): all eight chains pass
     - 
     - 
     - 
     - 
     - 
     - 
     - r123_rebuild_and_port_clocks.rst
   * - C133
     - all
     - CI on a clean clone of 431ac54 with an empty HOME: 14 of 14 passed (about 19 minutes)
     - 
     - 
     - 
     - 
     - 
     - 
     - r123_rebuild_and_port_clocks.rst
   * - R134
     - psu_slice
     - tree stage to views on the twinned trunk (make psu_slice-handoff, ten threads, about 130 minutes beside four other threads); ECO rounds -115.2/-16.2 and -59.1/-13.1 ps on their extractions, +2.3/-11.3 ps after round 2's repair
     - -105.3 (S138)
     - -3,685
     - -16.4 (S138)
     - 45 after the repair; router 0
     - 0
     - 5,726.8 (cells as routed)
     - r134_twinned_trunk_signoff.rst
   * - R135
     - psu_tracker
     - tree stage again (four threads): the same database, so routing and every later stage stayed up to date; S127 stands
     - +5.0 (S127)
     - 0
     - +1.1 (S127)
     - none; router 0
     - 0
     - 
     - r134_twinned_trunk_signoff.rst
   * - B136
     - psu_slice, kohatu_psu
     - scratch checkout: benches, coverage and mutants on the RTL whose put multiplexer selects by 17 read-pending copies: pass at both levels (15 of 15 and 16 of 16 bench items)
     - 
     - 
     - 
     - 
     - 
     - 
     - r134_twinned_trunk_signoff.rst
   * - T137
     - psu_slice
     - scratch checkout, B136's RTL, make psu_slice-handoff at four threads from synthesis: global route after repair -16.0 ps (TNS -0.17 ns), hold -34.2 ps; extracted before the ECO -45.8 ps, hold -32.9 ps
     - -45.8 (routed, before the ECO)
     - -1,217
     - -32.9
     - 37 after the repair; router 0
     - 0
     - 
     - r134_twinned_trunk_signoff.rst
   * - S138
     - psu_slice
     - full sign-off run on R134 (-j 4, 24 minutes): SIGNOFF FAIL, 24 passed; failed only the stale port-skew pending row (port skew 42.7 ps, met); open slack, electrical
     - -105.3
     - -3,685
     - -16.4
     - 
     - 0
     - 5,726.8
     - r134_twinned_trunk_signoff.rst
   * - R139
     - kohatu_psu
     - floorplan to views on R134 and R124 (eight threads, about 40 minutes with one restart of the ECO); ECO 32 cells, 55 nets, +14.4/-13.9 ps on its extraction; nets within 20% of the slew limits repaired
     - +14.1 (S140)
     - 0
     - -13.8 (S140)
     - 0
     - 0
     - 
     - r134_twinned_trunk_signoff.rst
   * - S140
     - kohatu_psu
     - full sign-off run on R139 (-j 6, 53 minutes): SIGNOFF FAIL, 24 passed; failed only the stale slew pending row (slew met at every corner); open ir and parasitics ('tool:'), slack (hold), levels
     - +14.1
     - 0
     - -13.8
     - 
     - 0
     - 785.7 (top cells)
     - r134_twinned_trunk_signoff.rst
   * - F141
     - all
     - flat timing on R139, R134 and R124 (two threads each run): func setup -105.3 ps (boundary -40.8 ps), hold -24.9 ps (952); shift +560.6 ps, -3.0 ps (2)
     - -105.3
     - -14,253
     - -24.9
     - 
     - 
     - 
     - r134_twinned_trunk_signoff.rst
   * - P142
     - all
     - port-register skew on R139, R134 and R124 at SS: 10 of 38 over 60 ps, worst 114.3 ps (u_slice3's update port against the tracker)
     - 
     - 
     - 
     - 
     - 
     - 
     - r134_twinned_trunk_signoff.rst
   * - SC143
     - all
     - scan shift on R139, R134 and R124 (two processes): all eight chains pass
     - 
     - 
     - 
     - 
     - 
     - 
     - r134_twinned_trunk_signoff.rst
   * - T146
     - psu_slice
     - scratch checkout: R134's ECO with critical nets first (15%) in each fresh global route, four threads; round 1's fresh global route read -51.7 ps and hold -22.4 ps (R134: -15.1 and -17.9); stopped, not taken
     - -51.7 (estimate)
     - -221
     - -22.4
     - 
     - 
     - 
     - r134_twinned_trunk_signoff.rst
   * - C147
     - all
     - CI on a clean clone of 6c728ef with an empty HOME: 14 of 14 passed (about 17 minutes)
     - 
     - 
     - 
     - 
     - 
     - 
     - r134_twinned_trunk_signoff.rst
   * - R148
     - psu_tracker
     - synthesis to views on a new machine, four threads (ECO stage run three times while the ECO script was fixed; the same final database)
     - +5.2 (ECO, extracted)
     - 0.0
     - +1.1
     - 0
     - 0
     - 
     - r148_rebuild_incremental_eco.rst
   * - R149
     - psu_slice
     - synthesis to views on a new machine, ten threads; ECO of two rounds routing only the changed nets (round 1's router stopped at 182, round 2's at 0); final extraction +0.1 ps and -7.1 ps
     - +0.1
     - 0.0
     - -7.1
     - 50
     - 0
     - 
     - r148_rebuild_incremental_eco.rst
   * - C150
     - all
     - CI on a clean clone of a87f578 with an empty HOME on the new machine: 14 of 14 passed (about 15 minutes)
     - 
     - 
     - 
     - 
     - 
     - 
     - r148_rebuild_incremental_eco.rst
   * - T151
     - psu_slice
     - scratch checkout: R149's ECO with a second repair on each round's fresh global route; stopped twice on GRT-0232 in global_route -end_incremental (also with -allow_congestion), not taken
     - -39.3 (fresh global route, before its repair)
     - -218
     - -18.2
     - 64
     - 
     - 
     - r148_rebuild_incremental_eco.rst
   * - S152
     - psu_tracker
     - sign-off on R148: SIGNOFF PASS psu_tracker, 28 passed
     - +5.0
     - 0
     - +1.1
     - 
     - pass
     - 4,654.6
     - r148_rebuild_incremental_eco.rst
   * - R153
     - kohatu_psu
     - floorplan to views on R149's slice and R148's tracker, eight threads; ECO extraction +20.9 ps and +2.5 ps, final +21.7 ps and +2.3 ps
     - +21.7
     - 0.0
     - +2.3
     - 0
     - 0
     - 
     - r148_rebuild_incremental_eco.rst
   * - S154
     - psu_slice
     - sign-off on R149: FAIL only on the stale output-setup row (removed); setup -0.9 ps (1), hold -7.7 ps (38), 13 slew pins at SS; port skew 41.2 ps; 25 passed
     - -0.9
     - -0.9
     - -7.7
     - 
     - pass
     - 5,704
     - r148_rebuild_incremental_eco.rst
   * - S155
     - kohatu_psu
     - sign-off on R153: FAIL on the stale hold row (removed) and one slew pin at SS (325.0 ps); setup +21.3 ps, hold +2.3 ps; 'tool:' rows as before; 24 passed
     - +21.3
     - 0
     - +2.3
     - 
     - pass
     - 784.4
     - r148_rebuild_incremental_eco.rst
   * - F156
     - all
     - flat timing on R153, R149 and R148: func setup -60.2 ps (18, all at the boundary), hold -22.2 ps (742); shift +573.1 ps, -3.5 ps (2)
     - -60.2
     - -432.2
     - -22.2
     - 
     - 
     - 
     - r148_rebuild_incremental_eco.rst
   * - P157
     - all
     - port-register skew on R153, R149 and R148 at SS: 7 of 38 over 60 ps, worst 111.3 ps (all at u_slice2 and u_slice3)
     - 
     - 
     - 
     - 
     - 
     - 
     - r148_rebuild_incremental_eco.rst
   * - SC158
     - all
     - scan shift on R153, R149 and R148 (three processes): all eight chains pass
     - 
     - 
     - 
     - 
     - 
     - 
     - r148_rebuild_incremental_eco.rst
   * - C160
     - all
     - CI on a clean clone of 211a37e with an empty HOME: 14 of 14 passed (about 16 minutes)
     - 
     - 
     - 
     - 
     - 
     - 
     - r148_rebuild_incremental_eco.rst
   * - T159
     - kohatu_psu
     - scratch checkout: the top from its tree stage with the same clock offset (-75) for all four slices, five threads; final +8.0 ps and +2.2 ps; port-register skew 0 of 38 (56.0 ps), flat func setup -42.1 ps, hold -34.0 ps; not taken
     - +8.0
     - 0.0
     - +2.2
     - 0
     - 0
     - 
     - r148_rebuild_incremental_eco.rst
   * - C161
     - all
     - CI on a clean clone of 3c00632 with an empty HOME: 14 of 14 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - r148_rebuild_incremental_eco.rst
   * - R162
     - psu_slice
     - synthesis to views on a new machine, ten threads, with the derived SRAM derates; two ECO rounds
     - -2.9 (final report)
     - -7.4
     - -3.6
     - 0
     - 0
     - 5,779.7
     - r162_increment_rank_relayout.rst
   * - R163
     - psu_tracker
     - synthesis to views, five threads, with the tracker's new rank and three-entry bank queues (a first try on the two-entry form was stopped after its tree stage at -66.7 ps placed)
     - +0.4 (final report)
     - 0.0
     - +4.5
     - 0
     - 0
     - 4,986.7
     - r162_increment_rank_relayout.rst
   * - B164
     - psu_tracker, kohatu_psu
     - benches, coverage and mutants on the changed RTL: tracker 26 and 18 of 30 and 20 caught, top pass; lone-slice stream 1000 and 1000 per 1000 cycles at seeds 1 to 8 (982 to 990 before the mend)
     - 
     - 
     - 
     - 
     - 
     - 
     - r162_increment_rank_relayout.rst
   * - S165
     - psu_slice
     - sign-off on R162: SIGNOFF OPEN psu_slice, 25 passed; open slack and electrical
     - -2.1
     - -5.1
     - -3.5
     - 
     - pass
     - 5,779.7
     - r162_increment_rank_relayout.rst
   * - S166
     - psu_tracker
     - sign-off on R163: SIGNOFF FAIL psu_tracker, 27 passed; failed ir (VDD 0.491%)
     - +0.4
     - 0
     - +4.3
     - 
     - pass
     - 4,986.7
     - r162_increment_rank_relayout.rst
   * - R167
     - kohatu_psu
     - synthesis to views on R162 and R163, eight threads
     - -4.1 (final report)
     - -7.1
     - -0.4
     - 0
     - 0
     - 
     - r162_increment_rank_relayout.rst
   * - S168
     - kohatu_psu
     - sign-off on R167: no verdict at the landing (the deck still running); slack and electrical failed (setup -4.1 ps, hold -0.4 ps, and a stale slew row since removed)
     - -4.1
     - -7.1
     - -0.4
     - 
     - 
     - 
     - r162_increment_rank_relayout.rst
   * - F169
     - all
     - flat timing on R167, R162 and R163: func setup -42.0 ps (22, all at the boundary), hold -11.8 ps (311); shift +577.6 ps, -4.6 ps (16)
     - -42.0
     - -312.2
     - -11.8
     - 
     - 
     - 
     - r162_increment_rank_relayout.rst
   * - P170
     - all
     - port-register skew on R167, R162 and R163: 14 of 38 interfaces over 60 ps, worst 101.0 ps at u_slice3's update port
     - 
     - 
     - 
     - 
     - 
     - 
     - r162_increment_rank_relayout.rst
   * - SC171
     - all
     - scan shift simulation on R167, R162 and R163: not finished at the landing
     - 
     - 
     - 
     - 
     - 
     - 
     - r162_increment_rank_relayout.rst
   * - C172
     - all
     - CI on a clean clone of eb1f85f with an empty HOME: 14 of 14 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - r162_increment_rank_relayout.rst
   * - S173
     - kohatu_psu
     - sign-off on R167: SIGNOFF FAIL kohatu_psu, 23 passed; failed goals (die 134,060 um2 against 133,000); slack and electrical open as in S168
     - -4.1
     - -7.1
     - -0.4
     - 
     - pass
     - 787.7
     - r173_tracker_grid_and_width.rst
   * - SC174
     - kohatu_psu
     - scan shift simulation on R167, R162 and R163, three processes: stopped unfinished
     - 
     - 
     - 
     - 
     - 
     - 
     - r173_tracker_grid_and_width.rst
   * - R175
     - psu_tracker
     - pdn stage to final with the mended grid at 145.344 um, ten threads (scratch checkout); stopped in its views
     - -31.6 (final report)
     - -236.5
     - +5.1
     - 0
     - 0
     - 
     - r173_tracker_grid_and_width.rst
   * - C176
     - all
     - CI on a clean clone of 42b6f69 with an empty HOME: 14 of 14 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - r173_tracker_grid_and_width.rst
   * - R177
     - psu_tracker
     - R175's ECO again in two rounds: stopped in its first round
     - 
     - 
     - 
     - 
     - 
     - 
     - r173_tracker_grid_and_width.rst
   * - R178
     - psu_tracker
     - floorplan to views at the freeze width of 139.776 um, twelve threads (scratch checkout); ECO in two rounds
     - -8.5 (final report)
     - -29.5
     - +10.0
     - 0
     - 0
     - 
     - r173_tracker_grid_and_width.rst
   * - S179
     - psu_tracker
     - sign-off on R178: SIGNOFF FAIL psu_tracker, 25 passed; failed slack (setup -8.5 ps), clocks (slew 156.7 ps at one pin, port skew 59.6 ps) and ir (a pending row with nothing under it, removed)
     - -8.5
     - -29.5
     - +10.0
     - 
     - pass
     - 5,004.1
     - r173_tracker_grid_and_width.rst
   * - C180
     - all
     - CI on a clean clone of e1dbef9 with an empty HOME, at a low priority beside S179: stopped unfinished in its flow step, replaced by C182
     - 
     - 
     - 
     - 
     - 
     - 
     - r173_tracker_grid_and_width.rst
   * - R181
     - kohatu_psu
     - synthesis to views on R162 and R178, ten threads: floorplan 577.152 x 230.040 um; later stages not finished at the landing
     - 
     - 
     - 
     - 
     - 
     - 
     - r173_tracker_grid_and_width.rst
   * - C182
     - all
     - CI on a clean clone of e7126b1 with an empty HOME: 14 of 14 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - r173_tracker_grid_and_width.rst
