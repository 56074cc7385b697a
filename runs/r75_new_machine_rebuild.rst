R75 to S78: every level built again on a new machine
====================================================

The machine that ran R68's ECO was shut down with its build folder, so every
level was built again from committed files (commit fecb65e), each stage keyed
on its inputs' content as before.

R75 and S78: the tracker on the current flow
--------------------------------------------

R75 built ``psu_tracker`` from synthesis to its views on four threads. Its
last signed-off layout (R50) was built with the flow of commit e30529f; the
flow has changed since in the tree stage (the kept port hold cells are freed
while hold repair runs, and the port-clock balance keys its leaf drivers as
lists), so R75 is the first tracker on the current flow.

* synthesis 31,415 cells as before; placement +6.3 ps of setup and -10.6 ps
  of hold after repair, 53.9%, SLVT 8.7%;
* after the tree's repair +2.8 ps and +7.2 ps; global route -65.6 ps and
  -5.4 ps, after the repair -4.1 ps and -0.7 ps, no overflow;
* router: 13,917, 2,615, 2,040, 89, 6, 4, 4, 0 violations (the route stage
  took 93 minutes on four threads beside the slice's stages);
* ECO on the extraction: -7.8 ps and +1.1 ps before its repair, +5.2 ps and
  +1.1 ps after it, 28 cells new or resized, 74 nets routed again (315, 49,
  20, 0 violations); utilization 56.1% as routed.

S78, its full sign-off run (``signoff run signoff/psu_tracker.toml -j 8
--record``, 16 minutes), says **SIGNOFF PASS psu_tracker: 28 passed**; not
applicable: frozen, antenna, rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - S52 (R50)
     - S78 (R75)
   * - Setup WNS at SS
     - +5.6 ps
     - +5.0 ps (``g_port[3].u_port.head_id[9]`` to
       ``g_ack[1].u_ack.head_count[2]``)
   * - Hold WNS at FF
     - +3.8 ps
     - +1.1 ps (``g_bank[4].u_bank.result_data[4]`` to ``result_2_data[4]``)
   * - Output setup at SS, output hold at FF
     - 
     - +51.5 ps, +27.3 ps
   * - Clock slew at TT
     - 56.8 ps
     - 55.8 ps
   * - Port skew at SS
     - 31.0 ps
     - 30.3 ps, 0 of 2,490 port registers over 44.4 ps
   * - Worst slew at SS
     - 279.5 ps, none over
     - 305.5 ps at ``u_fire.u_next_gate.u_icg/ENA``, none over
   * - Static drop VDD, VSS
     - 0.224%, 0.220%
     - 0.224%, 0.221%
   * - Power at TT
     - 84.5 mW
     - 84.5 mW
   * - Deck
     - passes its 36 judged windows
     - passes its 36 judged windows (258 rules); 21,004 markers in 14 rules
       that the tool does not judge, as before

The hold margin is thinner than R50's (+1.1 ps against +3.8 ps): the flow
gives the tracker no hold margin of its own, and the top's flat timing will
judge its ports again.

R76 and R77: the slice with and without timing repair after global route
------------------------------------------------------------------------

R76 built ``psu_slice`` again from synthesis with R68's flow and settings
(eight threads to the tree, then five). Every figure to the fresh global
route came out as R68's: 28,746 cells, the tree's repair at -4.3 ps of setup
and -10.5 ps of hold (132 hold buffers, RSZ-0066), global route at -411.8 ps
and -63.7 ps with 101 tracks of overflow, and after the electrical repair and
the fresh global route -577.1 ps and -99.1 ps with 66. It was stopped early
in its detailed route, since R68 had already shown where it leads (an ECO of
1,801 cells and a reroute of every net that had not converged after 16
iterations), to give its cores to R77 and to the tracker's sign-off.

R77 ran the same tree database through the routing stage's full repair
(``ROUTE_REPAIR=1``, six threads, in a second checkout of the same commit):
electrical, setup and hold repair on the first global route's parasitics,
then legalization and a fresh global route. It asks whether the repair that
R68's ECO did on the extraction can be done before detailed routing, where
it costs no reroute of the routed nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - R76 (electrical repair only, as R68)
     - R77 (electrical, setup and hold repair)
   * - Global route: setup, hold
     - -411.8 ps, -63.7 ps; 101 tracks of overflow
     - the same
   * - The repair
     - slew and capacitance only
     - 239 buffers on 111 nets; setup to -51.9 ps (9 endpoints, worst
       ``ft_out[606]``; 16 buffers, 193 cells resized, 130 of them to
       another Vt); hold to -9.6 ps with 966 hold buffers (RSZ-0066);
       32,868 cells
   * - After the fresh global route: setup, hold
     - -577.1 ps (TNS -16.9 ns), -99.1 ps (TNS -6.9 ns); 66 tracks
     - -101.3 ps (TNS -6.1 ns), -49.1 ps (TNS -12.7 ns); 100 tracks
   * - Detailed route
     - stopped
     - 31,259, 9,175, 7,596, 626, 113, 27 violations in its first six
       iterations, still running when this record was written

The setup repair on global-route parasitics holds up through the fresh
global route far better than the electrical repair alone (-101.3 ps against
-577.1 ps), so the grant's RTL and a setup repair before detailed routing
together leave the ECO a few endpoints rather than a cone. Hold does not:
the repair's -9.6 ps became -49.1 ps, with more than twice the total, after
the fresh global route, which also left 100 tracks of overflow against R76's
66.

A scratch session (openroad, four threads) read R77's database after its
fresh global route, routed it globally once more with the stage's settings
and reported hold at FF: -41.3 ps, TNS -4.9 ns, 568 endpoints, led by
``u_crossbar.match_lane`` (126), ``u_intake.port_beat`` (101),
``u_output.g_ring`` (91) and ``u_builder.closed_data`` (55). The worst paths
are flop-to-flop scan connections (QN to SI) between registers under
different clock leaves. The cause is the clock tree on global-route
parasitics, not the data paths::

   launch  clkbuf_2_0__f_clk   91.8  clkbuf_leaf_1_clk  +51.6  (20 loads, 52.6 fF)
           u_intake.u_port_gate.u_icg_clone23/GCLK  173.6
   capture clkbuf_2_1__f_clk  100.3  clkbuf_leaf_2_clk +108.8  (20 loads, 58.6 fF)
           u_intake.u_port_gate.u_icg_clone32/GCLK  240.0
   u_intake.port_beat[526] QN -> u_intake.port_beat[520] SI: -41.3 ps

The router also dropped the clock root's non-default rule to relieve
congestion (GRT-0273 on ``clk``). One BUFx8 leaf reads twice the delay of
its neighbour with a similar load, so its net is routed long or on a
resistive layer once the repair's 1,221 new cells crowd the rows; every
flop under it captures late, and hold repair on the first global route's
parasitics cannot see that. The next step is to route the clock nets ahead
of the signal nets and keep their rule, or to repair hold only on the
clock as the fresh global route leaves it; neither was tried here.

R77's detailed route reached 0 violations after nine iterations (31,259,
9,175, 7,596, 626, 113, 27, 14, 14, 0), in about three hours on six threads.
Its ECO stage (eight threads) read -138.6 ps of setup (TNS -13.1 ns) and
-35.9 ps of hold (TNS -8.4 ns) on the extraction before its repair (R68:
-528.8 ps and -89.0 ps), and -31.7 ps and -21.8 ps (TNS -3.0 ns) after it,
with 1,684 cells new or resized and 3,112 nets to route again; as set for
the slice, it removed every wire (29,264) and the router's first iteration
left 62,360 violations. The stage was still routing when this record was
written and has no result; the slice has no sign-off run on this machine.
The hold that the ECO could not repair is the clock leaf's, above.
