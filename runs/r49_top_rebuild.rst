R49, S53 and F56: the top on the signed-off tracker, its full sign-off run and flat timing
==========================================================================================

R49 rebuilt ``kohatu_psu`` from its floorplan on the tracker of R50 (signed
off in S52) and the slice of R25 (flow of commit 3da6515, seven threads),
with this pass's changes at the top:

* the reset stations of ``u_slice0`` and ``u_slice1`` moved beside the others
  in the top region after global placement (E45);
* the grid of I48: one more M7 pair between each two over every partition,
  and the partition grid's halo 0.2 um inside the placement halo;
* the strip beside the tracker a soft placement blockage, like the channels;
* BUFx6f for the free flops' leaf buffers, clock gates split by half
  perimeter (the top has none), scan_en's tree repaired in the tree stage.

Its first attempt had no blockage in the strip: the global placer put 445
cells between 60 and 100 um in the strip beside the tracker (22 in E45's
trial), and global route overflowed by 3,068 and then 2,833 tracks, nearly
all on M6 at the tracker's north-west corner. Rebuilding that database's
grid with the old script gave 2,918, so the grid was not the cause. The
router's first iteration stood at 13,490 violations at 60% when it was
stopped. With the strip kept free (0 cells there), R49:

.. list-table::
   :header-rows: 1

   * - Figure
     - R37
     - R49
   * - Global-route overflow, before and after the electrical repair
     - 0 and 0
     - 0 and 0
   * - Router violations by iteration
     - 3,974 ... 0
     - 4,394, 1,269, 821, 80, 14, 14, 0 (28 min)
   * - Partition clock balance, sums of SS late and FF early (ps)
     - top 865.2, partitions 834.8 to 873.6
     - top 868.0, slices 877.2 to 888.1, tracker 873.9 (the target); four
       delay buffers in front of the top's tree and three before each slice
       pin
   * - ECO
     - 27 buffers, 35 resized, 143 nets
     - 17 cells new or resized, 42 nets; router 1,207, 85, 66, 7, 7, 0 (19
       min)
   * - Setup and hold, extracted (flow's report)
     - -271.4 and -33.0 ps
     - -229.7 and -56.8 ps

S53, the top's full sign-off run on R49 (``--record``, -j 8, 36 min)::

   SIGNOFF FAIL kohatu_psu (not signed off): 23 passed; failed: clocks; open: ir, parasitics, slack, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - S39 (R37)
     - S53 (R49)
   * - drc
     - FAIL: 1,496 M4.W.3 markers at the tracker's macro-grid vias
     - PASS; 11 of its 279 judged windows (of 1,392) hold 987 of those vias'
       cuts
   * - clocks
     - port skew 131.5 ps at SS at a reset station, slew 60.6 ps at TT
     - every item passes (port skew at SS, TT, FF; slew at TT); the check
       fails only on its pending row, with nothing failing under it, which
       is gone since this record's commit
   * - slack, setup at SS
     - -272.0 ps, 775 endpoints, TNS -39.7 ns
     - -229.6 ps, 360 endpoints, TNS -14.8 ns (st2_beat[194] into u_slice2)
   * - slack, hold at FF
     - -34.5 ps, 393 endpoints
     - -56.7 ps, 814 endpoints (st1_beat[570] into u_slice1)
   * - slack, output setup at SS
     - -28.6 ps, ``scan_out[0]`` from a reset station
     - -9.8 ps, ``scan_out[0]`` from ``u_slice0/scan_out[3]``
   * - electrical
     - two slew pins (339.3, 324.8 ps)
     - two slew pins (326.6, 325.1 ps); port buffers 'tool:'
   * - ir (lumped, 'tool:')
     - 6.09% and 5.79%
     - 4.081% and 3.927%
   * - levels
     - both partitions OPEN
     - psu_tracker PASS (S52), psu_slice OPEN (S36)

The via count comes from the layer 45 shapes of 0.216 by 0.024 um in the
windows' GDS that S53 wrote. The hold at the store inputs is worse than
S39's: the slices' registers now come 9 to 20 ps (SS-plus-FF sum, placement
parasitics) after the top's, within the balance's tolerance of 20 ps, where
in R37 the top's stood after theirs, and the store nets take no buffer at
the top.

Own checks on R49: the top's drop with each partition's current spread
along its M6 pins (``scripts/check_top_ir.sh``, S53's power) passes at
0.792% on VDD and 0.727% on VSS (R37: 1.580% and 1.280%), worst at the
tracker's pins; the IR split (``--top-pins``) passes, worst 1.293% on VDD
and 1.468% on VSS at ``u_slice2`` (R37: 1.813% and 1.973%).

F56, flat timing (``scripts/flat_timing.sh``, two threads) on the routed
netlists and SPEF of R49, R25 (slice) and R50 (tracker):

.. list-table::
   :header-rows: 1

   * - Mode and check
     - F40 (R37)
     - F56 (R49)
   * - ``func`` setup at SS
     - -371.3 ps, 1,043 endpoints
     - -207.2 ps, 934 endpoints, TNS -53,637.5 ps
   * - ``func`` hold at FF
     - -64.7 ps, 2,943 endpoints
     - -58.7 ps, 2,841 endpoints
   * - ``shift`` setup at SS
     - +549.8 ps
     - +559.3 ps
   * - ``shift`` hold at FF
     - -19.7 ps, 79 endpoints
     - -13.5 ps, 37 endpoints

The port-register skew check (``scripts/check_port_skew.sh``) measured 38
interfaces and failed 27 against 60 ps (F40: 32), worst 83.8 ps at
``u_slice0``'s store port (F40: 203.7 ps at a reset interface), where the
spread lies among the R25 slice's own port registers (521 to 605 ps). The
bus plan (``doc/bus_plan.rst``) was written again from R49 and F56: its worst
segments are put stream 1 (-207.2 ps, through ``u_slice3``'s feedthrough),
the entries and feedthroughs of store ports 2 and 3 (-139.1 and -137.0 ps)
and put stream 0 (-129.4 ps); update port 1 is now +50.7 ps (F40: -3.2 ps).
The abutted-port check (``scripts/check_abutted_ports.sh``) passed all 2,672
store and acknowledgment ports of R49.

R49 read the slice's scan report (``build/psu_slice/reports/scan_chains.txt``)
as R46's tree stage had last written it: its chain lengths and parities equal
R25's (1,994, 1,994, 1,994, 1,993), which is what the stitching uses, but the
first and last flop names that the top's scan report prints for the slice
chains are R46's, not those of R25's netlist. The top's chains 0 to 3 now
hold no flop of the top's own, since the reset stations moved beside the
tracker's chains: 7,975 flops each, then 2,722, 1,708, 1,708 and 56.

The scan shift simulation (``scripts/scan_shift.sh``, six processes, 28
minutes) passed all eight chains on the routed netlists of R49, R25 (slice)
and R50 (tracker): chains 0 to 3 of 7,975 flops deliver the pattern
inverted, as their odd length gives, and chains 4 to 7 true.
