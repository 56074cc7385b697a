S173 to R178: the top's sign-off, the tracker's grid at the bank edges, and the tracker at its freeze width
==========================================================================================================

This pass kept the build folder of the pass before (R162, R163 and R167).
It finished the top's sign-off on R167, found the cause of the tracker's
static-drop miss and of a die-area miss at the top, and laid the tracker out
again with both mended.

S173: the top on R167
---------------------

``signoff run signoff/kohatu_psu.toml -j 8 --record`` on R167 (R162's slice,
R163's tracker), at a lower priority than the tracker's runs beside it, so
its deck took 7,292 s and LVS 2,969 s:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.3406e+05 (at most 1.33e+05)
   SIGNOFF FAIL kohatu_psu (not signed off): 23 passed; failed: goals; open: ir, parasitics, slack, electrical, levels

Slack as in S168 (setup -4.1 ps at SS at 2 endpoints in the egress, hold
-0.4 ps at FF at one scan path), the 'tool:' rows as before (ir 3.519% and
3.746% at ``u_tracker``'s pins with each partition's current at one node,
2,672 nets without parasitics and ports without a buffer), and DRC, LVS,
routing, clocks, crossings (8 of 8), gate-level simulation, benches,
coverage and mutants pass. 262.8 mW at TT. The figures that ``--record``
wrote to runs/signoff.csv were discarded from the work tree before they were
committed, so signoff.csv still holds S155's top figures.

The die is 582.720 x 230.040 um: R163's tracker, whose width follows its
cell area at the starting 54% utilization, was 145.344 um wide, 5.568 um
more than at RTL freeze, because of the cells added since freeze (2,254
synthesized, the deeper bank queues and the increment rank among them). The slice is held at its freeze width for
the same goal; the tracker now is too (``freeze_die_width``), which gives
the top 577.152 x 230.040 um, 132,768 um2.

The scan shift simulation SC174 (R167's netlists, three processes) was
stopped unfinished when the tracker was to be laid out again.

The tracker's static drop
-------------------------

S166 read 0.491% on VDD at three clock-tree leaf buffers (BUFx24) at the
east ends of the rows beside bank 4. On R163's database the VDD M2 rails
there end at x = 93.042 um and their nearest via to an M5 strap is at
90.672 um: the grid script sets a pair of M5 straps just inside each halo
edge, but pdngen left out the pair's VDD strap (92.914 to 93.034 um)
without a message, while it kept the VSS strap. With the pair's offset
moved west in steps of 0.048 um (pdngen with ``-skip_trim``, on R163's
floorplan), the VDD strap stood once its edge was 0.104 um inside the rails'
end, and was left out at 0.056 um.

The pair is now placed from the rows' end on the site grid, its outer edge
0.12 um inside it. The floorplan check gained a target, ``rail_ends``: every
end of an M2 rail within 2.0 um of a via to the straps above, and no rail
without one.

============================== ================================ ==========================
Database                       VDD                              VSS
============================== ================================ ==========================
R163 placed (before)           2.37 um, 132 ends beyond 2.0 um  0.46 um
pdn stage with the mend        0.65 um                          0.46 um
R162 slice (unchanged)         1.63 um                          1.50 um
============================== ================================ ==========================

The check fails on R163 (``FAIL rail_ends: VDD 445 rails, worst end 2.37 um
from a via at (93.04, 72.09), 132 ends beyond 2.0 um``), and CI shows it
refusing a case with a rail fed 17 um from its end and one that no via
joins (C176). At the top, where the floorplan check sets no such target,
the same measure reads 23.1 um at one rail pair (409.43, 229.77) and about
4 um at the core's east edge; the top's drop is judged by the own drop
check, and this was not read further.

R175: the mended grid at the old width
--------------------------------------

``make psu_tracker-abstract NUM_THREADS=10`` in a scratch checkout from the
pdn stage (the synthesized netlist and floorplan of R163, by key):

=============================== ==============
Figure                          R175
=============================== ==============
placement setup, hold           +3.3, -9.2
after the tree's repair         +2.5, +7.9
global route setup              -48.2
after the routing repair        -12.0, +1.3
router                          0 violations
extracted before the ECO        -16.6, +4.9
ECO round 1, on old wires       +5.0, +4.9
final extraction                -31.6, +5.1
=============================== ==============

The ECO's electrical repair put a slew buffer (``load_slew7887``, BUFx16f)
on the reset tree, driving 91 loads, and timed its new nets without
parasitics (EST-0027). Routed and extracted, the paths from ``rst_n`` into
``u_fire.pending`` took 250 ps through that net and its OA211 gates
(-31.6 ps at 9 endpoints). The tracker's ECO now runs two rounds, as the
slice's does, the second on the extraction of the first. R177 started that
second ECO on R175's routed database and was stopped in its first round
once S173 had shown the die-area miss.

R178: the tracker at its freeze width
-------------------------------------

``make psu_tracker-abstract psu_tracker-gds NUM_THREADS=12`` in the scratch
checkout from the floorplan stage, with the grid mend, the freeze width, two
ECO rounds and, from the ECO stage on, hold among its repairs.

=============================== ==============
Figure                          R178
=============================== ==============
floorplan utilization           57.4%
placement utilization           57.8%
placement setup, hold           +10.3, -9.5
after the tree's repair         -5.1, -13.6
global route setup              -48.3
after the routing repair        -21.5, -3.4
router                          0 violations
extracted before the ECO        -32.1, -5.6
ECO round 1, on old wires       +5.0, +10.0
round 1 extracted               -15.0, +9.0
ECO round 2, on old wires       +5.3, +10.0
final extraction                -8.5, +10.0
=============================== ==============

The first start of the ECO stage stopped in its setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'g_bank\[7\].u_bank.queue_need\[1\]\[1\]$_DFFE_PP_/QN' and net '_00637_'
   at grid (127965, 60135): found route to 1 pins, expected 4

The tracker's setup repair in the ECO now sizes, swaps and clones but
inserts no buffer, and the stage ran again from the routed database: round
1 changed 122 cells and swapped 39 (262 nets routed again), round 2 changed
3 and swapped 8 (8 nets), each reroute ending with 0 violations. Each round's
reroute lost 13 to 20 ps against its estimate on the old wires.

The floorplan check passes ``rail_ends`` on R178's placement (worst VDD end
0.82 um from a via) and fails its utilization (57.8% against the starting
54% +- 2), which signoff/pending lists.

S179: the tracker on R178
-------------------------

``signoff run signoff/psu_tracker.toml -j 12 --record``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 173 s
           fail setup/func/SS: -0.008538 ns (at least 0), g_ack[1].u_ack.arrived$_DFF_P_/QN to g_port[1].u_port.head_id[3]$_DFF_P_/D; 7 of 12664 endpoints miss, by 0.02949 ns in all
   FAIL  clocks       5 of 10 items passed, 498 s
           fail port_skew/func/SS/clk: 0.059633 ns (at most 0.044445), g_port[3].u_port.data[107]$_DFFE_PP_/CLK at 0.314, mean 0.2544; 35 of 2497 port registers over
           fail slew/func/TT: 156.68 ps (at most 60), g_bank[2].u_bank.execute_delta[1]$_DFF_P_/CLK; 1 of 5683 pins over
   FAIL  ir           2 of 3 items passed, 658 s
           fail pending/drop/VDD: nothing fails under the pending row psu_tracker:ir:drop/VDD: remove the row
   SIGNOFF FAIL psu_tracker (not signed off): 25 passed; failed: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop passes at worst 0.243% (1.70 mV), and its pending row was
removed. Hold +10.0 ps at FF, DRC (36 windows), LVS, routing, electrical,
benches, coverage and mutants pass; 85.4 mW at TT. The setup miss is a path
of 22 cells from an acknowledgment's arrival flag through the combining
stage's rank and the bank's room into a port's head register. The register
with 156.7 ps of clock slew hangs on the level-5 net
``clknet_5_4__leaf_clk``, beside eleven leaf buffers, whose driver stands
about 50 um away; the 35 port registers over the skew limit were not read
further. All three are pending. The tracker at the freeze width closes less
easily than at 145.344 um (R175 before its ECO: -16.6 ps against -32.1 ps).

Open at the end of this pass
----------------------------

- The top on R178 (``make kohatu_psu-handoff``), its sign-off, flat timing,
  the port-register skew check, the bus plan and the scan shift simulation.
  R181 (``make kohatu_psu-handoff NUM_THREADS=10``, started before this
  landing) gave the top's floorplan 577.152 x 230.040 um (132,768 um2); its
  later stages had not finished at the landing.
- The tracker's setup, clock slew and port skew misses above.

C176 and C182
-------------

CI on clean clones with an empty HOME: C176 on 42b6f69 and C182 on e7126b1,
14 of 14 each. Both show the floorplan check refusing the rail-end case
(``rail_ends refused its bad input: FAIL rail_ends: VDD 2 rails, worst end
16.96 um from a via at (19.12, 1.35), 1 ends beyond 2.0 um, no via on
(1.08..19.12, 2.43)``). C180 on e1dbef9 was stopped in its flow step and
replaced by C182.
