R108 to P117: the two-round slice ECO as one stage, the top on it, and a slice floorplan trial
==============================================================================================

The build folder of the last pass survived, so this pass started from R94's
slice, R80's tracker and R99's top (commit 53d59de). Runs in scratch
checkouts are named as such.

R108: the slice's ECO stage in two rounds
-----------------------------------------

``make psu_slice-eco NUM_THREADS=11`` ran the ECO stage of commit cdd5e41 on
R83's routed slice, both rounds in one stage (85 minutes). The first round
repeated R94 (-138.6 ps and -35.9 ps on the extraction, -31.7 ps and
-21.8 ps after the repair, -79.6 ps and -14.6 ps on the fresh global route,
router 32,254 ... 18, 0 in nine iterations) and the second repeated T105
(-154.5 ps and -12.9 ps on the first round's extraction, -49.7 ps and
-6.1 ps after the repair, -70.2 ps and -19.5 ps on its fresh global route,
router 33,228, 10,076, 8,138, 627, 108, 49, 11, 11 and 0). The database it
wrote has the same MD5 as T105's in its scratch checkout, so the stage
reproduces the trial exactly at a fixed thread count. The tracker's ECO
stage ran again as well (R109, four threads, 23 minutes, since commit
cdd5e41 changed the ECO stage's files) and its result left the tracker's
final, GDS and view stages up to date.

S114: the slice after two rounds
--------------------------------

``signoff run signoff/psu_slice.toml -j 4 --record`` on R108::

   SIGNOFF FAIL psu_slice (not signed off): 24 passed; failed: clocks; open: slack, electrical

Every figure is S106's on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - S97 (R94, one round)
     - S114 (R108, two rounds)
   * - Setup at SS
     - -154.5 ps, 351 endpoints, -10.23 ns
     - -143.8 ps, 140 endpoints, -2.98 ns (``u_intake.skid_valid`` to
       ``u_crossbar.match_lane[0][119]``)
   * - Output setup at SS, TT, FF
     - -76.3 ps (84), -40.2 ps (13), -19.1 ps (1)
     - -46.5 ps (53, ``ft_in[325]`` to ``ft_out[325]``), -22.7 ps (1),
       -9.3 ps (1)
   * - Hold at FF, TT
     - -12.9 ps (155), -9.5 ps (12)
     - -12.4 ps (121), -5.0 ps (6), the same in ``shift``
   * - Slew pins at SS, TT, FF
     - 116, 66, 60
     - 62 (worst 543.7 ps at ``_30783_/A1``), 38, 33
   * - Capacitance
     - 1 pin, 24.65 fF
     - 1 pin, ``_35889_/Y`` 23.28 fF against 23.04 fF
   * - Port skew
     - 48.8 ps at 6 registers, SS only
     - 74.1 ps at SS, 66.9 ps at TT, 63.1 ps at FF
       (``u_builder.closed_data[198]`` clocked 74 ps after the mean)
   * - Static drop, DRC, LVS, routing, benches
     - pass
     - pass (0.246% and 0.230%; clock slew 47.6 ps at TT; 41.7 mW)

A scratch session listed the failing setup endpoints of T105 by start and
end point at SS (5% derates, the flow's SDC): 93 start at
``u_intake.skid_valid`` (worst -143.8 ps), whose single register selects all
656 bits of the beat multiplexer through a placement buffer tree of four
levels (0.6 ns from its output to the last buffer); 52 are the feedthrough's
pin-to-pin paths (worst -46.5 ps); 47 are store inputs into
``u_intake.port_beat`` (worst -48.9 ps: an HB2xp67 hold cell 29 um from its
register, 152 ps of slew; 9 of the 658 hold cells stand more than 10 um from
their register).

The feedthrough's worst bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 325 enters at (0, 32.8) um, meets a BUFx2 from the repair at
(5.6, 30.4), the band's BUFx2 at (124.6, 26.1) and leaves at
(198.3, 32.8)::

   ft_in[325] (in)                    4.5   720.7
   wire11173/Y (BUFx2, 31.4 fF)      59.7   780.5   slew 210.2
   _43515_/A                         89.7   870.2   slew 321.8
   _43515_/Y (BUFx2, 22.5 fF)        90.8   961.0   slew 156.0
   ft_out[325] (out)                 41.7  1002.8
   slack                                     -46.5

Its detour to the band is only 7 um: the two BUFx2 driving 119 um and 74 um
cost the time, not the band's distance. Bits higher up got BUFx12f from the
repair.

B111, T110 and T112: skid select copies, fixed feedthrough repeaters and the freeze width
-----------------------------------------------------------------------------------------

A scratch checkout (commit 53d59de with the edits below) took the three
causes above and the top's die-area goal into one slice run:

* RTL: the intake's beat multiplexer selects by 17 copies of the skid
  select, one for each lane and one for the header (``select_copy``, kept
  apart by synthesis). Synthesis: 28,898 cells (28,749 before).
* Floorplan: the slice is held at the freeze width of 197.760 um
  (``freeze_die_width``; the utilization would have made it 198.912 um).
* Floorplan and global placement: each feedthrough bit gets two BUFx6f
  repeaters in the band, an entry repeater and a middle one at half the
  width, in place of the one BUFx2 from synthesis. The placer places them in
  the band's region, and a level script then fixes them in the band's rows
  in the order of their pins' heights and keeps them from the resizer; they
  and their nets are kept through global placement, whose timing-driven
  repair replaced a middle repeater with its own buffer and then stopped
  with RSZ-3006 on a kept pin.

B111: ``signoff run --only lock,design,bench,coverage,mutants`` on the new
RTL at the slice (``-j 3``) and the top (``-j 2``): benches 15 of 15 and
16 of 16, coverage, mutants pass (latencies 10 and 10 cycles).

T110, judged by the global-route report stage (four threads): overflow
334 tracks, 142 of the 195 congested boxes at the band's west end (x 0 to
20 um, y 10 to 30 um), where all 659 entry repeaters stood packed within
6 um of the edge and every bit's wire turned down into the band there; the
skid select no longer appears among the worst paths (-102.0 ps at
``u_staging.read_pending`` to the output ring's entries). The next run puts
the entry repeaters in a staircase from 2 um to 50 um inside the edge, the
higher the pin the further east (``feedthrough_entry_spread``), so that the
bits turn down over that width without crossing.

T112, the staircase, to the routing stage and its ECO:

.. list-table::
   :header-rows: 1

   * - Step
     - R83 / R108
     - T112
   * - utilization after placement (check_floorplan, band repeaters left
       out)
     - 49.5%
     - 48.8%
   * - global-route report: overflow
     - not run on R83
     - 66 (the west end clear; 44 boxes in the channel between the tag and
       data SRAMs, slice logic)
   * - routing stage, global route: setup, hold
     - -411.8 ps (TNS -26.0 ns), -63.7 ps
     - -280.9 ps (TNS -118.0 ns), -40.6 ps
   * - after its repair and the fresh global route
     - -101.3 ps (TNS -6.1 ns), -49.1 ps (TNS -12.7 ns), overflow 100
     - -121.9 ps (TNS -13.1 ns), -82.7 ps (TNS -30.9 ns)
   * - router
     - 31,259 ... 0 in nine iterations
     - 23,078, 7,211, 5,791, 446, 35, 8, 0 in seven
   * - extracted as routed: setup, hold
     - -138.6 ps (TNS -13.10 ns), -35.9 ps (TNS -8.36 ns)
     - -136.5 ps (TNS -14.93 ns), -81.1 ps (TNS -23.32 ns)
   * - first ECO round, after its repair
     - -31.7 ps, -21.8 ps
     - -41.1 ps (TNS -0.04 ns), -36.9 ps (TNS -7.10 ns)
   * - first ECO round, on its fresh global route
     - -79.6 ps (TNS -6.78 ns), -14.6 ps
     - -63.0 ps (TNS -3.14 ns), -58.1 ps (TNS -6.07 ns)

The global route of T112 is led by one net family, ``u_staging.queue_empty``
through an OR3x4 to the write enables of the output ring's entries (1,615
endpoints below -50 ps), whose buffers stand in the congested channel
between the SRAMs. The routing stage's hold repair first stopped with
RSZ-3009 on a store input's port buffer whose only load is a kept hold cell
(as in T91 and R81); the routing stage now frees those cells during its hold
repair, as the tree stage and the ECO do. T112's hold misses on its routed
database are the store path (310 store inputs into ``u_intake.port_beat``,
201 ``u_intake.skid_beat`` to ``u_crossbar.match_lane``), larger than
R83's, with the intake's clock gates placed differently.

The flow takes T112's edits (commit 344536e), since setup and the
feedthrough improved at their causes; T112's ECO had not finished when they
were committed. Its second round then read -47.7 ps and -51.4 ps on the
first round's extraction, -36.4 ps and -32.7 ps after the repair, and
routed to 0 violations in nine iterations (26,098 ... 4, 0); the ECO stage
took 95 minutes on eight threads. As routed in T112 the worst feedthrough
bit takes 209.7 ps from pin to pin at SS (+30.3 ps of slack; 40.6 ps of
input wire, 51.4 ps through the entry repeater and on, 117.8 ps through the
middle repeater and its 34.1 fF to the east pin).

The store inputs' hold misses have one cause on T112's first round: the
port register ``u_intake.port_beat[584]`` hangs on ``clkbuf_leaf_4_clk``, a
BUFx8 driving 68.1 fF in 111.8 ps at FF, and is clocked at 246.5 ps against
the reference register's 162.6 ps, so the input, whose budget lets it change
at the mean arrival, meets its hold with -32.7 ps after the port buffer and
an HB4xp67.

S122: the slice of the current flow
-----------------------------------

``signoff run signoff/psu_slice.toml -j 12 --record`` on T112 in its
scratch checkout (about 20 minutes)::

   SIGNOFF FAIL psu_slice (not signed off): 23 passed; failed: clocks, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - S114 (R108)
     - S122 (T112)
   * - Setup at SS
     - -143.8 ps, 140 endpoints, -2.98 ns (skid select)
     - -91.4 ps, 132 endpoints, -0.90 ns
       (``u_crossbar.merged_same_header`` to
       ``u_builder.closed_data[285]``)
   * - Output setup at SS
     - -46.5 ps (53 feedthrough bits)
     - -33.3 ps at ``in_ready`` alone; every feedthrough path met
   * - Hold at FF, TT
     - -12.4 ps (121), -5.0 ps (6)
     - -25.1 ps (508, -4.07 ns, store inputs), -11.7 ps (86)
   * - Slew pins at SS
     - 62
     - 79 (worst 606.6 ps at ``place3623/A``)
   * - Capacitance
     - 1 pin
     - none
   * - Port skew at SS
     - 74.1 ps at 2 registers
     - 56.0 ps at 202 registers (store port registers)
   * - Static drop, clock slew
     - 0.246% and 0.230%, 47.6 ps
     - 0.226% and 0.218%, 41.4 ps
   * - DRC, LVS, routing, benches, mutants
     - pass
     - pass
   * - Die, cells as placed, power
     - 198.528 x 109.032 um, 34,987, 41.7 mW
     - 197.760 x 109.032 um, 35,752, 42.9 mW

The slice's figures of record are S122's from here on: the flow's slice is
T112's, and the build folder now holds T112's stages (keys equal, since the
committed files are those it ran). The top in the build and S115 are on
R108's slice; the next top is built on T112's.

R113 and S115: the top on R108's slice
--------------------------------------

``make handoff NUM_THREADS=8`` built the slice's final, GDS and views from
R108 and the top from synthesis (R113, about 65 minutes). The routing
stage's first global route overflowed by 731 tracks, 726 on M6 in the strip
east of the second slice column beside the middle channel (x 425 to 450 um,
y 75 to 100 um, put-stream wires turning north); the fresh global route
after the repair had none, and the router finished with none. ECO: -85.2 ps
and -8.1 ps on the extraction, 110 cells new or resized, 4 swapped in
place, 243 nets routed again.

``signoff run signoff/kohatu_psu.toml -j 7 --record`` on R113 (about 50
minutes)::

   SIGNOFF OPEN kohatu_psu (not signed off): 23 passed; open: ir, parasitics, slack, electrical, levels, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - S100 (R99)
     - S115 (R113)
   * - Setup at SS
     - -96.0 ps, 324 endpoints, -8.84 ns
     - -85.3 ps, 260 endpoints, -5.56 ns (``st2_beat[398]`` into
       ``u_slice2``)
   * - Hold at FF
     - -5.6 ps, 15
     - -9.3 ps, 10 (``u_egress.tx_header[1]`` to ``tx_header[32]`` SI, a
       scan connection), the same in ``shift``
   * - Slew pins at SS, TT, FF
     - 4, 2, 1
     - 102, 96, 106 (worst 437.6 ps at ``_3389_/A2``)
   * - Die area
     - 133,128 um2
     - 133,128 um2
   * - 'tool:' items (tried again with signoff 1.6d)
     - ir 4.044% and 3.760%; 2,672 nets without parasitics and ports
       without a buffer
     - the same figures
   * - Power
     - 256.2 mW
     - 258.3 mW

Nearly all of the slew pins are the 93 loads of one net, ``net3970``, which
a BUFx5 (``place3977``, a placement buffer at (434.9, 127.7) um) drives
over 20 by 30 um in the egress. The ECO's electrical repair found 87
violations on the old wires and inserted 87 buffers, and reported none left;
sign-off reads this net's load pins at 437 ps. Not yet mended.

F116 and P117: across the levels
--------------------------------

``scripts/flat_timing.sh`` (two threads) on the final netlists and SPEF of
R113, R108 and R80:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - F101 (R99, R94, R80)
     - F116 (R113, R108, R80)
   * - ``func`` SS setup
     - -154.5 ps (boundary -139.3 ps)
     - -143.8 ps (409 endpoints; boundary -108.4 ps)
   * - ``func`` FF hold
     - -26.1 ps (1,198)
     - -17.5 ps (927)
   * - ``shift`` SS setup, FF hold
     - +546.6 ps, -4.0 ps
     - +543.8 ps, -9.3 ps (40)

At the boundary, the feedthrough segments improved most (store ports 2 and
3 through ``u_slice0`` and ``u_slice1``: -25.2 and -24.5 ps against
-139.1 and -139.3 ps); put stream 1 through ``u_slice3`` stays the worst
(-108.4 ps), update port 0 is -50.3 ps (F101: -7.0 ps) and update port 1
-16.9 ps (-105.5 ps). The bus plan (doc/bus_plan.rst) is written from R113
and F116.

``scripts/check_port_skew.sh`` (two threads, SS): 19 of 38 interfaces over
60 ps (P102: 16), worst 132.1 ps at each slice's scan interface, whose 8
registers are clocked from 460.6 to 592.7 ps in ``u_slice0``; the put
streams 62.8 to 92.9 ps.

Own checks on R113
------------------

``scripts/check_abutted_ports.sh`` on R113, R108 and R80: 2,672 checked,
none failed. ``scripts/check_top_ir.sh`` on R113 with S115's power table
and the S114 and S84 reports: VDD 0.780%, VSS 0.830% against 1.6%, worst at
``u_tracker``'s pins (R99 the same); ``scripts/check_ir_split.py
--top-pins`` passes, worst 1.051% (VSS at ``u_tracker``), slices at most
0.788%. ``SCAN_JOBS=3 scripts/scan_shift.sh kohatu_psu`` on the final
netlists of R113, R108 and R80: all eight chains pass (7,975 flops four
times, 2,722, 1,708, 1,708 and 56; 129 bits each), ``SCAN PASS``.
``IR_TOP_PINS=... scripts/check_implementation.sh`` on the final databases:
9 of 9 pass (utilization and SLVT share at each level, IR split, latency,
unknowns after reset).

CI on a clean clone of commit 5e8219e with an empty HOME (C119): 14 of 14
passed in about 18 minutes.

What was not run
----------------

The top was not built on T112's slice, nor were flat timing, port skew or
scan shift run on it. CI ran on a clean clone of commit 344536e with an
empty HOME (C121): 14 of 14 passed.
