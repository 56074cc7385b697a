R80 to R83: rebuild, repair after global route, and the slice's clock tree
=========================================================================

The machine was replaced again with its build folder, so both partitions were
built again from committed files (commit e8051ee, then the flow changes named
below), each stage keyed on its inputs' content. The tracker ran on four
threads (R80), the slice on eight to the tree and ten from routing on.

R80 and S84: the tracker
------------------------

R80 built ``psu_tracker`` from synthesis to its views (four threads; its
route stage was stopped once by mistake and ran again from the tree
database). Every figure repeats R75's: after the repair following global
route -4.1 ps and -0.7 ps, router 13,917 violations to 0; ECO on the
extraction -7.8 ps and +1.1 ps before its repair, +5.2 ps and +1.1 ps after
it, 28 cells, 74 nets routed again.

S84 (``signoff run signoff/psu_tracker.toml -j 4 --record``, 21 minutes
beside the slice's ECO) says **SIGNOFF PASS psu_tracker: 28 passed**, with
S78's figures: setup +5.0 ps at SS, hold +1.1 ps at FF, 84.5 mW at TT.

The slice to its tree
---------------------

Synthesis, floorplan, grid, placement and tree came out as in R76 and R77:
after the tree's repair -4.3 ps of setup (TNS -8.6 ps) and -10.5 ps of hold
on placement parasitics; global route -411.8 ps and -63.7 ps with 101 tracks
of overflow. The same tree database is the start of R81 to R83.

R81 and R82: the repair routed incrementally
--------------------------------------------

R77 had shown that the full repair on the global route's parasitics
(electrical, setup, hold) leaves far less setup than the electrical repair
alone, but that its fresh global route loses hold. R81 and R82 routed the
repair's changes incrementally instead (``global_route -start_incremental``,
legalization, ``global_route -end_incremental``), so that nets the repair did
not touch, the clock among them, would keep their first route.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, TNS
     - Hold WNS, TNS
     - Overflow
   * - global route
     - -411.8 ps, -26.0 ns
     - -63.7 ps, -5.2 ns
     - 101
   * - repair (239 buffers on 111 nets; 193 cells resized; 966 hold buffers)
     - -51.9 ps
     - -9.6 ps
     - 
   * - legalized (35.6 um at most), incremental route of 12,578 nets
     - -137.7 ps, -4.8 ns
     - -56.4 ps, -16.9 ns
     - 131
   * - second repair (303 cells resized, 19 buffers; 649 hold buffers, to
       -30.5 ps at ``u_intake.port_beat[508]`` D)
     - -76.4 ps
     - -30.5 ps
     - 
   * - legalized (42.3 um at most), incremental route of 3,433 nets
     - -300.2 ps, -11.7 ns
     - -47.8 ps, -7.3 ns
     - 640

The incremental route rerouted 12,578 nets, not only those of the moved
cells, and again dropped the clock root's non-default rule to relieve
congestion (GRT-0273 on ``clknet_0_clk``). R81 stopped in its second hold
repair on an input buffer whose every load was a kept HB delay cell
(RSZ-3009 at ``input370/Y``); R82 freed those cells during the repair, as the
tree stage does, and ran both passes. Neither converges: each repair's cells
are legalized up to 42 um away and the route that follows is worse, so R82
was stopped before detailed routing and the mode was taken out of the flow.

R83: the full repair and a fresh global route, as the slice's setting
---------------------------------------------------------------------

The slice's routing settings now name the full repair with a fresh global
route (``route_repair 1``), which R77 ran by an override. R83 repeats R77's
figures exactly: after the repair and the fresh global route -101.3 ps of
setup (TNS -6.1 ns) and -49.1 ps of hold (TNS -12.7 ns); the router started
with 31,259 and 9,175 violations as R77's did.

Why hold falls after the fresh global route
-------------------------------------------

A scratch session read R83's database after its fresh global route (routed
globally once more with the stage's settings: -107.1 ps and -41.3 ps) and
listed every hold endpoint at FF: 568, of which ``u_crossbar.match_lane``
126, ``u_intake.port_beat`` 101, ``u_output.g_ring`` 91,
``u_builder.closed_data`` 55, ``u_crossbar.merged_data`` 37 and
``u_intake.skid_beat`` 36. Of the 40 worst, 31 are scan connections (QN to
SI) with 740 to 770 ps of setup slack, so buffers could repair them; the
others end at D pins, some with 186 to 330 ps of setup slack.

The worst path (-41.3 ps, ``u_intake.port_beat[526]`` to ``[520]``) launches
from a flop under ``clkbuf_leaf_1_clk`` (GCLK at 173.6 ps at FF) and
captures under ``clkbuf_leaf_2_clk`` (240.0 ps). The two leaf nets are alike
(21 pins; 116 um and 68 um of global route on M4 and M5; 60.8 fF and
52.7 fF). The difference is upstream: ``clkbuf_2_1__f_clk``, a BUFx24 of the
tree's second level, drives 13 loads spread over 102 by 51 um
(x 7.4 to 109.0 um, y 56.0 to 107.3 um) through 386 um of global route
(140 um on M4, 147 um on M5, 99 um on M6; 59.1 fF of wire against the
placement estimate's 46.7 fF), and ``clkbuf_leaf_2_clk`` stands at its far
west corner (8, 58 um), next to the store pins. There its input arrives at
141.0 ps at FF (222.5 ps at SS) with 184 ps of slew at SS, against 110.9 ps
and 77 ps at ``clkbuf_leaf_1_clk``, whose level-2 net spans 83 by 22 um.

So the tree's second level has an unbuffered net of some 400 um whose far
load the placement estimate reads too early, and the port-clock balance and
the hold repair, both struck before routing, inherit that error. The fix
belongs in the tree stage: repeaters on long tree nets (the tree builder's
distance between buffers) or a smaller cluster span at the upper levels, so
that no tree net's far end depends on how the router detours it. It needs a
new tree, route and ECO, about four hours of this machine, and was not tried
in this pass.

T85, a trial of the first way (scratch checkout, tree stage only, one thread):
the tree builder's distance between buffers set to 50 um on the slice's
tree, then the tree stage's own repair and, in a scratch session, one global
route with the stage's settings, against R83's tree database read the same
way:

.. list-table::
   :header-rows: 1

   * - Figure
     - R83's tree
     - Trial, 50 um between tree buffers
   * - after the tree stage's repair (placement parasitics): setup, hold,
       hold TNS
     - -4.3 ps, -10.5 ps, -1.6 ns
     - -34.5 ps, -17.8 ps, -0.6 ns
   * - leaf buffer outputs at FF, placement parasitics: earliest to latest
     - 104.8 to 133.9 ps (29.1 ps)
     - 93.8 to 131.6 ps (37.8 ps)
   * - the same on global-route parasitics
     - 129.2 to 211.3 ps (82.1 ps)
     - 104.8 to 163.1 ps (58.3 ps)
   * - global route: setup, hold (TNS), hold endpoints
     - -290.7 ps, -47.7 ps (-8.6 ns), 843
     - -250.4 ps, -42.6 ps (-7.2 ns), 739

Repeaters on the tree's long nets narrow the leaves' spread on the routed
estimate by a third and leave hold 5 ps better, but the spread on
global-route parasitics is still twice that on placement parasitics: the
tree is balanced on a wire model (M5's resistance) that its routed nets do
not keep. The trial was not taken further in this pass.

S87: R83 as routed, before its ECO
----------------------------------

``signoff run signoff/psu_slice.toml -j 4 --record`` (25 minutes) in a
second checkout of commit 202c576 whose ``flow/psu_slice/eco.tcl`` was
deleted, so that the final stage and the views took R83's routed database.
It is the first sign-off of a layout with the grant's picks::

   SIGNOFF FAIL psu_slice (not signed off): 23 passed; failed: electrical; open: slack, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - S62 (R60, RTL at freeze)
     - S87 (R83, grant's picks)
   * - Setup at SS
     - -230.8 ps, 557 endpoints, -41.88 ns (the grant's cone)
     - -138.6 ps, 410 endpoints, -11.56 ns; TT and FF met
   * - Output setup at SS, TT, FF
     - -70.4 ps (``out_next_valid``), -19.9 ps, met
     - -69.2 ps (65, ``ft_in[516]`` to ``ft_out[516]``), -30.2 ps (6),
       -3.1 ps (2)
   * - Hold at FF, TT, SS
     - -22.4 ps (537), -16.8 ps, -11.3 ps
     - -35.9 ps (900, -8.32 ns), -28.9 ps (278), -19.2 ps (81); the same in
       shift
   * - Slew pins over 320 ps at SS, TT, FF
     - 440 (worst 898 ps), 273, 267
     - 386 (worst 581 ps at ``_26314_/A``), 80, 77
   * - Capacitance
     - 1 pin
     - none (its pending row is removed)
   * - Port skew at SS
     - 49.9 ps, 1 of 1,408 port registers
     - 49.2 ps, 15 of 1,407 (worst ``u_update.queue_entry[4][1]`` at
       233.2 ps against the mean 282.4 ps)
   * - Clock slew at TT
     - 46.4 ps
     - 41.9 ps
   * - Static drop, worst rail
     - 0.249%
     - 0.257%
   * - Power at TT
     - 39.8 mW
     - 40.6 mW

The worst setup path no longer runs through the grant. It starts at
``u_builder.closed_valid`` (clocked at 307.9 ps through a free leaf) and
ends at the clock gate enable of ``u_intake.u_skid_gate.u_icg_clone45``,
whose clock comes from ``clkbuf_leaf_8_clk`` at 128.0 ps into the next
cycle: the enable passes an OR2x4 and an AO32x2 (198 ps at 3.4 fF after a
36.8 fF net) and then ten BUFx3 in series (``wire7561`` to ``wire7551``,
about 37 ps each), which the electrical repair strung along the enable net
to the skid buffer's gate clones. A buffer tree for gate enables, like the
one that ``scan_en`` gets, would take that chain to two or three levels.
The hold misses are those read above on global-route parasitics.

R83's ECO
---------

The ECO stage now reroutes only the nets of new, resized or moved cells,
and reroutes a cell's nets as well where the router stops on one of its pins
without an access point (DRT-1231); the slice's earlier setting, every wire
of the block removed and routed again from its guides, is gone. Its repair
on the extraction is R77's: -138.6 ps and -35.9 ps before it, -31.7 ps
(TNS -0.21 ns) and -21.8 ps (TNS -3.03 ns) after it, with 113 buffers on
108 nets for slew, 1,040 cells resized (583 of them to another threshold
flavour) and 1,020 hold buffers (RSZ-0066 at ``u_intake.port_beat[425]`` D,
a store input whose setup leaves no room).

* First ECO: 1,684 cells new or resized, 3,112 nets routed again. The router
  read 64,844, 21,052, 16,450, 12,484, 11,059, 10,197 and 9,824 violations
  in its first seven iterations (about ten minutes each on ten threads) and
  was stopped. Shorts and spacing on every layer from M2 to M6, not only
  around the new cells.
* The kit's L, R and SL cells share their layout and differ only in their
  implant layers, so a cell swapped to another flavour needs neither a new
  place nor new wires. The second ECO locks such cells (328 of them kept
  their place) and keeps their nets' wires: 1,356 cells new or resized,
  2,537 nets routed again. The router read 27,006, 6,426, 4,843, 2,712,
  2,208, 1,876, 1,615, 1,378, 1,317, 1,232, 986, 754, 619, 489 and 393
  violations in its first fifteen iterations (about 80 minutes on twelve
  threads). It was
  still routing when this record was written, so there is no sign-off of
  the slice after its ECO in this pass. No DRT-1231 stop occurred.

The ECO is large because the routed tree's late leaves call for a thousand
hold buffers; the tree fix above would shrink it.
