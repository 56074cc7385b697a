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
=============================== ==============

The floorplan check passes ``rail_ends`` on R178's placement and fails its
utilization (57.8% against the starting 54% +- 2), which signoff/pending
lists.
