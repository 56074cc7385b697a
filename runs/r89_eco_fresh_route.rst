R89 to S97: the ECO's route, trees for gate enables, and the top on the current flow
=====================================================================================

The build folder of the last pass survived, so this pass started from R80's
tracker and R83's routed slice (commit 6aef1c3). Runs in scratch checkouts
are named as such; each used the committed flow with the edits given.

R89: the tracker's ECO with the current ECO stage
-------------------------------------------------

Commit 4cbc9d3 changed the ECO stage (cells swapped between threshold
flavours keep their place and wires), so the tracker's ECO stage ran again
on R80's routed database (four threads, 19 minutes). Its repair is R80's
(-7.8 ps and +1.1 ps on the extraction, +5.2 ps and +1.1 ps after it), now
"0 cells new or resized, 28 swapped to another flavour in place, 0 nets
routed again". The router still began with 271 violations and ran its
whole course (14.5 minutes, 0 violations at the end), and the database it
wrote has the same SHA-256 as R80's, whose ECO had routed the 74 nets of
those cells again. The tracker's final database, views and S84's
**SIGNOFF PASS** therefore stand for the current flow.

Why the ECO's route is a full route
-----------------------------------

R89 shows that the detailed router does not keep the wires that the ECO
stage leaves in place: with no wire destroyed, its track assignment took
every net's guides (22,204 vertical and 34,718 horizontal wires on the
tracker) and its first iteration found 271 violations. The router routes
every net again from its guides, so what the ECO stage controls is the
guides, not the wires. On the incremental global route the guides are those
of the routing stage with the ECO's cells squeezed in.

R90: the slice's ECO on incremental guides
------------------------------------------

R90 ran the slice's ECO stage of commit 6aef1c3 on R83 (eleven threads). Its
repair repeats R83's ECO: -138.6 ps and -35.9 ps on the extraction, -31.7 ps
(TNS -0.21 ns) and -21.8 ps (TNS -3.03 ns) after it; 1,356 cells new or
resized, 328 swapped in place, 2,537 nets routed again. The router read
27,006, 6,426, 4,843, 2,712, 2,208, 1,876, 1,615, 1,378, 1,317, 1,232, 986,
754, 619, 489, 393, 316 and 314 violations, and 2,331 in its eighteenth
iteration (about six minutes each), where it was stopped.

R94: the ECO's result routed globally afresh
--------------------------------------------

Since the router routes every net anyway, the slice's ECO settings now ask
for a fresh global route with the routing stage's settings after the ECO's
legalization (``eco_fresh_route``, commit d54cded), and every signal net
gives up its wires. R94 ran it on R83 (twelve threads): the repair as R90's,
then on the fresh global route's parasitics -79.6 ps of setup (TNS -6.78 ns)
and -14.6 ps of hold (TNS -0.78 ns), with 146 tracks of overflow (R83: 100).
The router read 32,254, 10,066, 8,207, 748, 148, 21, 18, 18 and 0 violations
(R83's route stage: 31,259, 9,175, 7,596, 626, 113, 27, 14, 14 and 0), about
35 minutes on twelve threads. On the extraction of the result (final stage):
-154.5 ps of setup (TNS -11.60 ns) and -12.9 ps of hold (TNS -0.45 ns), with
117 pins over the slew or capacitance limits in the flow's own report.

S97: the slice after its ECO
----------------------------

``signoff run signoff/psu_slice.toml -j 4 --record`` on R94 (24 minutes)::

   SIGNOFF FAIL psu_slice (not signed off): 24 passed; failed: electrical; open: slack, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - S87 (R83 as routed)
     - S97 (R94, after the ECO)
   * - Setup at SS
     - -138.6 ps, 410 endpoints, -11.56 ns
     - -154.5 ps, 351 endpoints, -10.23 ns (``u_output.room`` to
       ``u_output.g_ring[1].entry_header[12]``); TT -5.0 ps at one store
       input; FF met
   * - Output setup at SS, TT, FF
     - -69.2 ps (65), -30.2 ps (6), -3.1 ps (2)
     - -76.3 ps (84, ``ft_in[618]`` to ``ft_out[618]``), -40.2 ps (13),
       -19.1 ps (1)
   * - Hold at FF, TT, SS
     - -35.9 ps (900, -8.32 ns), -28.9 ps (278), -19.2 ps (81)
     - -12.9 ps (155, -0.45 ns), -9.5 ps (12), -3.5 ps (6); the same in
       shift
   * - Slew pins over 320 ps at SS, TT, FF
     - 386 (worst 581 ps), 80, 77
     - 116 (worst 705.4 ps at ``_24899_/B``), 66, 60
   * - Capacitance
     - none
     - 1 pin, ``_35756_/Y`` 24.65 fF against 23.04 fF
   * - Port skew at SS
     - 49.2 ps, 15 of 1,407
     - 48.8 ps, 6 of 1,407 (``u_update.queue_entry[4][1]`` at 230.0 ps
       against the mean 278.8 ps)
   * - Static drop, DRC, LVS, routing
     - pass
     - pass

The ECO took hold from -35.9 ps to -12.9 ps and the slew pins from 386 to
116, but not setup. Its repair read -31.7 ps on the old wires' extraction;
the fresh global route then put some nets on longer routes than the ones the
repair had sized their drivers for. The worst path has a BUFx2
(``place5144``) driving 12 loads and 70.6 fF at 463 ps of slew into a NOR2
(341 ps), and the slew list is led by the same kind of net.

T98: a second ECO round
-----------------------

A scratch session ran the ECO stage's repair once more on R94's result (its
own extraction; five threads, incremental guides): -154.5 ps and -12.9 ps
before it, -49.7 ps (TNS -0.49 ns) and -6.1 ps (TNS -0.07 ns) after it, with
660 cells new or resized, 177 swapped in place and 1,112 nets routed again.
On the incremental guides the router's first iteration read 25,237
violations on every layer from M2 to M6 (shorts 10,314, end-of-line keep-out
7,541) after 16 minutes, as R90's first did with twice the change, and the
session was stopped when memory ran short beside the top's runs. A second
round is therefore the next step for the slice, routed afresh like the
first, and was not put in the flow in this pass.

The feedthrough
---------------

The feedthrough's pin-to-pin paths lead the slice's output setup (S97:
-76.3 ps against 240 ps pin to pin, 84 bits) and, through the slices' views,
the top's setup. A scratch session listed each bit's cells on R94's final
database: the feedthrough band spans y 1.08 to 26.73 um along the south
side, while each bit's pins stand at its store slot's height on both edges
(y 0 to 109 um). Bit 618 enters at (0, 60.9) um, meets a BUFx2 from the
repair at (13.4, 56.4), the band's BUFx2 at (107.4, 25.9) and a BUFx6f at
(107.7, 26.5), and leaves at (198.3, 60.9): some 70 um of detour down to the
band and back, driven by two or three buffers of which the band's own is a
BUFx2. Bit 424 has one BUFx2 at (122.8, 26.2) for its whole course. The
upper bits thus pay for the band's distance from their pins, which the
architecture's band (specification, Floorplan) did not count. Where the
pins stand is tied to the abutment (a slice's ``ft_out`` meets the next
slice's ``in_beat`` at the same height), so the fix moves the band to the
pins (repeaters in line at each bit's height) or the pins to the band, and
changes the slice's and the top's floorplans; it was not attempted in this
pass.

T91 and T93: trees for the clock gates' enables
-----------------------------------------------

S87's worst setup path (-138.6 ps) reached the skid buffer's gate clones
through ten BUFx3 in series that the electrical repair had strung along the
shared enable net. Two trials in a scratch checkout, tree stage and one
global route with the repair after it (four threads), against R83:

* Enable trees: after the gate clones are made, the clones' enable pins of
  each gate with more than 12 clones leave the enable net for a trunk buffer
  beside its driver, which feeds one buffer for each group of up to 12
  clones, split by place as the scan_en tree is. Twelve gates got one
  (11 with 46 to 61 clones, one with 14).
* T91: enable trees and the tree builder's distance between buffers at 50 um
  (T85's setting).
* T93: enable trees alone.

.. list-table::
   :header-rows: 1

   * - Step
     - R83
     - T91
     - T93
   * - after the tree: setup, hold
     - -75.6 ps, -53.2 ps
     - -67.3 ps, -66.8 ps
     - -60.2 ps, -53.2 ps
   * - after the tree stage's repair: setup, hold
     - -4.3 ps, -10.5 ps
     - -32.8 ps, -18.0 ps (426 hold buffers, RSZ-0066 at store port
       registers)
     - -2.5 ps, -10.5 ps
   * - global route: setup, hold, overflow
     - -411.8 ps, -63.7 ps, 101
     - -398.1 ps, -74.7 ps, 78
     - -486.2 ps, -41.3 ps, 102
   * - after the repair and the fresh global route: setup, hold, overflow
     - -101.3 ps, -49.1 ps, 100
     - stopped in the hold repair (RSZ-3009 at the port buffer
       ``input473/Y``, whose only load is a kept port hold cell)
     - -144.1 ps, -58.5 ps, 92

Neither trial is better where it counts. T93's worst paths after its repair
are long data nets (``u_crossbar.merged_same_header`` to
``u_builder.closed_data[432]``, a BUFx6f of 274.6 ps on its global route)
and the output ring's gate enables at -94 ps, so the enable chain was not the
slice's only gate-enable miss, and the global route's spread decides the
figures more than the tree does. Neither setting went into the flow. The
routing stage's hold repair stops on a port buffer whose every load is a
kept hold cell (T91's RSZ-3009), as R81's did; the tree stage frees those
cells during its repair, the routing stage does not.

R92 and S95: the top on the current flow, with the slice as routed
------------------------------------------------------------------

The top's flow had changed since R63 (repeaters at the partitions' pins,
clock offsets for the partitions) and had not been routed since. R92 built
it from synthesis to its views in a second checkout of commit 6aef1c3 (two
threads), with ``make -o`` on the partitions' targets so that it read the
slice views of R83 as routed (those that S87 judged) and R80's tracker.
After the repair that follows global route: -99.2 ps and -14.9 ps, no
overflow; router 4,134 ... 6 and 0 in eight iterations (54 minutes); the
ECO repaired 21 cells and 35 nets (router 714, 101, 75, 0); on the final
extraction -63.7 ps and -24.4 ps, and 73 pins over the slew limit in the
flow's report, on the egress's put-select nets (one BUFx16f from the
repair, ``load_slew5470``, drives 81 select inputs and 62.9 fF from 30 um
north of them).

S95 (``signoff run signoff/kohatu_psu.toml -j 3 --record`` in that
checkout, 97 minutes, the deck last; the partitions' reports were S87's and
S84's)::

   SIGNOFF FAIL kohatu_psu (not signed off): 22 passed; failed: levels, goals; open: ir, parasitics, slack, electrical

Setup -62.7 ps at SS (191 endpoints, ``st2_beat[275]`` through
``u_slice0``'s feedthrough into ``u_slice2``), hold -23.6 ps at FF (309,
``st1_beat[491]``), 72 slew pins at FF; the die-area goal fails at
133,128 um2 against 133,000 um2 (the slices grew wider with the grant's
picks; pending row), and ``levels`` fails because the slice does.

R99: the top on the slice after its ECO
---------------------------------------

R99 built the top in the main checkout (commit d54cded, ten threads) on
R94's slice and R80's tracker; every partition stage was up to date. After
the repair that follows global route: -131.2 ps and -0.1 ps, with 732
tracks of overflow, 715 of them on M6 (R92 had none on the same floorplan;
not analysed). Router 5,633, 1,367, 1,158, 183, 32, 12, 12, 0 (22 minutes).
ECO: -108.1 ps and -8.5 ps on the extraction, -96.0 ps after its repair,
106 cells new or resized, 27 swapped in place, 218 nets (router 3,644 ... 0
in eight iterations). Final extraction: -96.0 ps (TNS -8.84 ns) and -8.8 ps
(TNS -0.13 ns), four slew pins. The worst setup paths are the store streams
of ``u_slice2`` and ``u_slice3`` through the feedthroughs of ``u_slice0``
and ``u_slice1`` (``st2_beat[424]``), whose arcs in R94's view are slower
than in R83's.

F101 and P102: flat timing and port-register skew on R99
--------------------------------------------------------

``scripts/flat_timing.sh`` (three threads) on the final netlists and SPEF
of R99, R94 and R80:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - At the levels' boundary (ps)
   * - ``func``, SS, setup
     - -154.5
     - -25,223.4
     - 599
     - -139.3
   * - ``func``, FF, hold
     - -26.1
     - -6,384.3
     - 1,198
     - -26.1
   * - ``shift``, SS, setup
     - +546.6
     - 0
     - 0
     - +546.6
   * - ``shift``, FF, hold
     - -4.0
     - -26.2
     - 10
     - -4.0

The worst setup path is inside the slices (``u_output.room`` to
``u_output.g_ring[1].entry_header[12]``, as in S97); the worst at the
boundary is the store stream through the feedthrough. Hold is led by the
store inputs (``st1_beat[28]`` into ``u_slice1``'s port register). The bus
plan (doc/bus_plan.rst) is written from R99 and F101: store ports 2 and 3
-139.1 and -139.3 ps at entry and through the feedthrough, put streams 0
and 1 -91.4 and -104.6 ps, update port 1 -105.5 ps (F65: -3.2 ps at F40),
update port 0 -7.0 ps, acknowledgment ports -15.2 ps; every other segment
meets.

``scripts/check_port_skew.sh`` (two threads, SS): 16 of 38 interfaces over
the 60 ps bound, worst 96.9 ps at ``u_slice3``'s put stream (its registers
at 571.4 to 635.8 ps against the egress's 538.9 to 588.5 ps). F65 had 1 of
38 at 60.5 ps. The top's partition clock offsets, new since R63
(``u_slice0`` and ``u_slice1`` -75 ps, ``u_tracker`` -45 ps on the sum of
both corners' arrivals), shift whole partitions against the top's registers
by design; whether they account for the spread was not analysed.

S100: the top's sign-off on R99
-------------------------------

``signoff run signoff/kohatu_psu.toml -j 8 --record`` (44 minutes, the deck
last; the partitions' reports S97 and S84)::

   SIGNOFF FAIL kohatu_psu (not signed off): 23 passed; failed: levels, goals; open: ir, parasitics, slack, electrical

Setup -96.0 ps at SS in func (324 endpoints, -8.84 ns, ``st2_beat[424]`` into
``u_slice2`` through ``u_slice0``'s feedthrough); TT and FF meet. Hold
-5.6 ps at FF (15 endpoints, ``st1_beat[49]`` into ``u_slice1``; S64 on R63:
-23.3 ps in 1,298). Four slew pins at SS (worst ``wire4931/A`` 373.5 ps),
two at TT, one at FF. Clocks pass (port skew 30.3 ps, clock slew 43.7 ps),
as do the deck, LVS, routing, gate-level simulation and the mutants. Power
256.2 mW at TT. The ir check reads 4.044% and 3.760% with each partition's
current at one node of each pin shape, and parasitics and port buffers
count the 2,672 abutted ports again ('tool:' rows). The die-area goal fails
(133,128 um2) and ``levels`` fails on the slice's FAIL; their pending rows
were written after S100 had started, so S100 lists them as failed.

The partition clock balance of R99 (SS plus FF sums of rising arrivals,
placement parasitics): the top's registers 919.7 ps, ``u_slice0`` and
``u_slice1`` 853.5 and 853.8 ps (66 ps ahead, set to 75), ``u_slice2`` and
``u_slice3`` 919.5 and 922.3 ps, ``u_tracker`` 872.9 ps (47 ps ahead, set to
45), with five delay buffers in front of the top's register tree. Hold at
the store ports of ``u_slice0`` and ``u_slice1`` went from -23.3 ps (S64) to
-5.6 ps at FF.

Scan shift on R99
-----------------

``SCAN_JOBS=3 scripts/scan_shift.sh kohatu_psu`` on the final netlists of
R99, R94 and R80: all eight chains pass (7,975 flops four times, 2,722,
1,708 twice and 56), 129 bits checked in each, about 55 minutes beside the
sign-off and CI runs.

Own drop check and IR split on R99
----------------------------------

``scripts/check_top_ir.sh`` on R99's final database with S100's power table
and the partitions' S97 and S84 reports, each partition's current spread
along its M6 pins: VDD 0.780%, VSS 0.830% against 1.6%, worst at
``u_tracker``'s pins (R63: 0.792% and 0.727%). ``scripts/check_ir_split.py
--top-pins`` on that output with S100, S97 and S84: passes, worst 1.004% on
VDD and 1.051% on VSS at ``u_tracker``; the slices at most 0.859%
(``u_slice2``, VDD) and 0.786% (``u_slice0``, VSS).

``scripts/check_abutted_ports.sh`` on R99 with R94 and R80: 2,672 ports
checked, 0 failed (726 reach cells of the top, 53 unconnected or supply), as
on R37; it stands in for the 'tool:' rows on parasitics and port buffers.

T105 and S106: the second ECO round routed afresh
-------------------------------------------------

A scratch session (second checkout of commit d54cded, eight threads) ran the
ECO stage's repair once more on R94's result with its own extraction, now
with the fresh global route (the slice's setting) instead of T98's
incremental guides. The repair is T98's (-154.5 ps and -12.9 ps before it,
-49.7 ps and -6.1 ps after it; 660 cells new or resized, 177 swapped in
place). On the fresh global route's parasitics -70.2 ps (TNS -1.51 ns) and
-19.5 ps, with 114 tracks of overflow. The router read 33,228, 10,076,
8,138, 627, 108, 49, 11, 11 and 0 violations (about 55 minutes beside other
runs). The final stage's extraction: -143.8 ps (TNS -3.78 ns) and -12.4 ps
(TNS -0.31 ns), 62 pins over the electrical limits in the flow's report
(R94: -154.5 ps, -11.60 ns, -12.9 ps, 117).

S106 (``signoff run signoff/psu_slice.toml -j 12`` in that checkout, not
recorded to runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Figure
     - S97 (R94, one round)
     - S106 (T105, two rounds)
   * - Setup at SS
     - -154.5 ps, 351 endpoints, -10.23 ns
     - -143.8 ps, 140 endpoints, -2.98 ns (``u_intake.skid_valid`` to
       ``u_crossbar.match_lane[0][119]``, through a chain of buffers that
       fan the skid's valid out to the crossbar, and a hold buffer)
   * - Output setup at SS, TT, FF
     - -76.3 ps (84), -40.2 ps (13), -19.1 ps (1)
     - -46.5 ps (53), -22.7 ps (1), -9.3 ps (1)
   * - Hold at FF, TT, SS
     - -12.9 ps (155), -9.5 ps (12), -3.5 ps (6)
     - -12.4 ps (121), -5.0 ps (6), met
   * - Slew pins over 320 ps at SS, TT, FF
     - 116 (worst 705.4 ps), 66, 60
     - 62 (worst 543.7 ps at ``_30783_/A1``), 38, 33
   * - Capacitance
     - 1 pin, 24.65 fF against 23.04 fF
     - 1 pin, ``_35889_/Y`` 23.28 fF
   * - Port skew at SS
     - 48.8 ps, 6 of 1,407
     - 74.1 ps, 2 of 1,407 (``u_builder.closed_data[198]`` at 347.3 ps
       against the mean 273.2 ps); TT 66.9 ps and FF 63.1 ps, one register
       each
   * - Static drop, DRC, LVS, routing, parasitics
     - pass
     - pass

S106's verdict::

   SIGNOFF FAIL psu_slice (not signed off): 23 passed; failed: clocks, electrical, record; open: slack

``record`` compared the figures with that checkout's runs/signoff.csv, which
held S87's; the port-skew items fail at every corner, with one or two
registers whose clock leaf the second round's route made late, a new miss
that the first round did not have at TT and FF.

Each round's fresh route lengthens some nets that its repair read as
short, so the worst path moves rather than closes, but every total falls:
setup TNS by 71%, the failing setup endpoints from 351 to 140, the slew pins
by half; port skew grows, at two registers. The slice's ECO settings now ask for two rounds, each routed afresh
(``eco_rounds``), which repeats R94 and T105 as one stage; that stage has
not yet run as a whole, and R94 ran on twelve threads and T105 on eight, so
its figures may differ somewhat.
