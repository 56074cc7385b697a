E59, R60 and R61: one hold cell for each store input, and the grant's cone
===========================================================================

R46 to R54 (record r46_slice_port_edges) showed that the slice's store
inputs cost two or three hold buffers each, some 2,000 to 2,700 in all, and
that those buffers crowded the west pin edge and overflowed global route.
These runs replace them with one sized delay cell for each store register
(``flow/port_hold.tcl``), and then move the gates behind the grant input.

E59: the sizing on R46's tree
-----------------------------

A scratch session read R46's tree database (``5_0_tree.odb``), placed one
cell of the kit's HB family in front of the D pin of each register behind
``in_beat``, ``in_valid`` and ``in_signal``, and grew each cell while its
hold slack at FF was under 15 ps and its setup slack at SS over 35 ps.
Delays of the candidates, measured with 1.5 fF of load and 20 ps of input
slew (LVT, FF and SS): BUFx2 14.0 and 25.7 ps, HB1xp67 16.9 and 31.4,
HB2xp67 24.0 and 46.9, HB3xp67 30.7 and 64.2, HB4xp67 37.9 and 83.2. An HB
cell costs a little more setup for its hold delay than a chain of BUFx2
(ratio 2.1 against 1.8) but is one cell and one net in place of three.

* before: store hold worst -44.6 ps, median -27.9 ps (655 of 658 below the
  margin);
* after: 655 cells, hold worst -3.6 ps, median +4.4 ps, 58 still negative;
  setup worst -19.2 ps, median +25.6 ps.

R60: slice from synthesis with the cells (commit e912f91)
---------------------------------------------------------

Also in this run: ``out_valid`` and ``out_next_valid`` held within 10 um of
the east edge through global placement, and a port buffer for each scan
input at the stitch (S26: ``scan_in[0]`` met its first flop straight from
the pin). Three attempts of the tree stage failed on the new step before it
ran through: EST-0104 twice (the parasitics were not estimated again after
the last round's sizes, then after ``global_connect``), and 1,316 supply
pins left open, because ``global_connect`` passes over a dont_touch
instance (commits cadd7fc to e912f91).

.. list-table::
   :header-rows: 1

   * - Figure
     - R54
     - R60
   * - Placement setup after repair
     - -7.2 ps
     - +3.2 ps
   * - Store hold before the cells, after the tree
     - 
     - worst -51.4 ps, median -30.2 ps
   * - Store hold after the cells
     - 
     - worst -9.3 ps, median +3.4 ps (131 negative), setup +12.9 ps or better;
       13 HB1, 70 HB2, 378 HB3, 197 HB4
   * - Hold buffers from the tree's repair
     - 2,734
     - 1,217
   * - After the tree's repair: setup, hold
     - -119.4 ps (TNS -12.8 ns), -8.1 ps
     - -50.9 ps (TNS -2.3 ns), -6.8 ps
   * - First global route: overflow, wire
     - 1,701 tracks
     - 107 tracks, 666,131 um (R46: 10,217 and 761,355 um)
   * - Global route: setup, hold
     - -368.9 ps, -122.4 ps
     - -349.2 ps (TNS -28.3 ns), -52.8 ps
   * - After the electrical repair and a fresh global route
     - -241.6 ps, -63.4 ps
     - -218.2 ps (TNS -38.7 ns), -22.6 ps; 101 tracks

The store hold that remains after the cells sits at late store registers:
``u_intake.port_beat[623]`` had its clock 46.6 ps after the reference at FF
with an HB4 in front of it; the port-clock balance delays early leaves only.

What global route showed (``groute_setup.txt``): the worst path ran from
``u_crossbar.merged_same_header`` into ``u_builder.closed_data[469]``, and
the next nineteen from ``out_grant`` into the output buffer's select copies
at -196.5 ps. On the grant path an OR3x1 took 251.2 ps, at the end of a
wire from a BUFx10 at (47.6, 96.7) um to (127.3, 44.3) um: the grant ran
from its pin at (195.3, 68.8) um west to the read-pointer multiplexer at
(46.3, 100.7) um and back east to the decoder in front of the copies, and
the head gate's enable multiplexer stood at (46.3, 104.8) um, 150 um from
the pin and as far from the 38 gate clones that it drives (x 138 to 195 um).

R61: grant cone and the full repair after global route (commit cb5851f)
-----------------------------------------------------------------------

R61 is R60 with the gates that the grant reaches first moved, after global
placement, to the centre of their loads, and the buffers that global
placement put behind its port buffer moved to the pin (18 cells,
``move_port_cones``), and with the full repair after global route (setup and
hold as well as slew and capacitance), which R25 had dropped because its
fresh global route overflowed by 1,044 tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - R60
     - R61
   * - Placement setup before and after repair
     - -137.2 ps, +3.2 ps
     - -157.7 ps, -14.1 ps (``out_grant``)
   * - After the tree's repair: setup, hold
     - -50.9 ps (TNS -2.3 ns), -6.8 ps
     - -46.6 ps (TNS -3.2 ns), -6.9 ps
   * - Global route: setup, hold, overflow
     - -349.2 ps, -52.8 ps, 107
     - -325.5 ps (TNS -35.1 ns), -35.1 ps, 103
   * - After the repair and a fresh global route
     - -218.2 ps, -22.6 ps, 101 (electrical repair)
     - -239.1 ps (TNS -31.6 ns), -23.3 ps, 109 (full repair: setup
       repair stopped at -146.2 ps on the old route, 76 hold buffers)

R61 was stopped in its detailed route, since global route showed no gain. Moving the first gates took the
grant paths from -196.5 ps to no better at global route: the multiplexer's loads are spread over the output buffer, and
the cone behind them is several gates deep. A trial that drew the whole cone
(70 cells) onto the lines between the pin and its registers read -171.0 ps
at placement before repair against R61's -157.7 ps, since the cone's
registers stand all over the output buffer, and was dropped.

Why the grant misses (measured on R25's routed slice and R49's top): the
grant reaches ``u_slice0`` and ``u_slice1`` from the egress through the
eastern slice's return feedthrough, ``ft_ret_in`` to ``ft_ret_out`` in
197.2 ps at SS (its budget 240), and arrives at the 420 ps of its budget,
leaving the slice 443.9 ps less setup for a cone that selects the output
buffer's next state and fans out to 17 select copies of the read pointer
and 41 head gate clones across the output buffer. With the planned
egress share of 140 ps measured lower, a budget derived from the measured
delays would give the slice about 100 ps more, not the 200 to 240 ps that
global route reads. Two ways remain, neither taken here: RTL in which the grant only selects,
at each register, between next states decoded ahead for both outcomes (the
same function, but a change after the RTL freeze), or a station on the
grant within the spare edges, a change of architecture with the design
review that the specification asks of one.

R60 routed, and its ECO
-----------------------

R60 went on through detailed route with the flow of commit e912f91 (router
26,998, 9,159, 8,359, 505, 29, 4, 3, 3, 0 violations, 39 min at eight
threads). Extracted, before any ECO: setup -227.6 ps (TNS -42.7 ns), hold
-22.4 ps, and 443 pins over the slew limit, worst 898 ps at ``_27177_/A``.

The slice then got an ECO stage (``flow/psu_slice/eco.tcl``: electrical,
setup and hold, nets within 10% of the limits). On extracted parasitics its
repair took setup to -101.2 ps (TNS -10.4 ns) and hold to -5.1 ps, with 849
cells new or resized. Routing the change did not finish:

* incremental, 1,623 nets: the router stopped on DRT-1231 (no access point
  at ``u_output.g_ring[4].entry_header[35]$_DFF_P_/SE``, a flop the ECO had
  not touched);
* with the nets of the cells that abut a changed one in its row as well
  (2,322 more): DRT-1231 again, at ``u_builder.open_data[491]$_DFFE_PP_/SE``;
* every net again from its guides (33,310 wires removed, commit 545da0a):
  30,156, 11,035, 9,792, 1,962, 840, 406, 247, 163, 133, 118, 94, 36, 36,
  9, 9, 9 and then 3 violations from the 16th iteration on; at the 32nd the
  kernel stopped the process for memory (21 GB) while the slice's and the
  top's sign-off runs and flat timing ran beside it.

So the slice of this pass is R60 without its ECO, and S62 judged that.

S62: R60's full sign-off run
----------------------------

``signoff run signoff/psu_slice.toml --record`` (-j 5, 22 minutes, beside
S64 and flat timing) on R60 as routed, before its ECO::

   SIGNOFF FAIL psu_slice (not signed off): 23 passed; failed: ir, slack, clocks, electrical

ir and the clock slew failed only on their pending rows, which stood for R25
with nothing failing under them any more, and so did the port buffers and the
output setup at FF; those rows are gone.

.. list-table::
   :header-rows: 1

   * - Check
     - S26 (R25)
     - S62 (R60)
   * - ir
     - FAIL: 0.815% and 0.884% against 0.4%
     - pass: 0.210% (VDD) and 0.249% (VSS), with the M5 pairs at 1.8 um
   * - clocks
     - slew 87.1 ps at TT over 246 pins
     - slew 46.4 ps (pass); port skew 49.9 ps at SS against 44.4 ps at one
       of 1,408 port registers (``u_crossbar.merged_data[133]``, clocked
       early)
   * - slack, setup
     - -244.9 ps at SS, store inputs
     - -230.8 ps at SS (557 endpoints, -41.9 ns), TT -132.0, FF -81.9 ps,
       the grant into the select copies; store inputs met
   * - slack, output setup
     - -155.8 ps at SS, ``out_valid``
     - -70.4 ps at SS, ``out_next_valid``; TT -19.9 ps at a feedthrough;
       FF met
   * - slack, hold
     - -43.3 ps at FF, store inputs
     - -22.4 ps at FF (537 endpoints), flop-to-flop scan connections; store
       inputs met
   * - electrical
     - ``scan_en`` tree 684 ps; ``scan_in[0]`` without a port buffer
     - 440 pins over 320 ps at SS, worst 898 ps, on nets from logic west of
       the west SRAM into the pin channel beside it; one capacitance pin
       (46.55 fF against 46.08); the ``scan_en`` tree and every port buffer
       pass
   * - power at TT
     - 40.0 mW
     - 39.8 mW
   * - drc, lvs, routing, grid, gatesim, equiv, rtl, mutants, bench, coverage
     - pass
     - pass

S62 and S64 both ran with ``--record``, side by side, and the run that
finished last wrote its own figures over the other's; S64's power, besides,
left out the four slices, whose own run was being written at the time. The
figures file was therefore left as S36 and S53 wrote it, and the next runs
must record again.
