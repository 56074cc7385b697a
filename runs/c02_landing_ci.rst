C02: CI on the landing commit
=============================

``make ci`` ran on a clean clone of commit 3eb7b38 (the tracker's timing
change and the stronger top bench). The flow step was stopped by a signal from
outside the run while the slice's power grid was being built, so the flow,
early and floorplan steps were run again on a second clean clone of the same
commit (C02b). Together the two runs cover every step of ``scripts/ci.sh``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - psu_slice bench and mutants
     - passed, 5 survivors
     - 194 s and 401 s
   * - psu_tracker bench
     - passed
     - 49 s
   * - psu_tracker mutants
     - 23 of 30 and control passed: the timing change moved the draw;
       listed in signoff/pending, verdict open
     - 367 s
   * - kohatu_psu bench and mutants
     - passed: 27 of 30 and 15 of 20 caught
     - 174 s and 969 s
   * - C02b: flow, psu_slice through placement, psu_tracker and kohatu_psu synthesis
     - passed; slice placed at +2.6 ps setup WNS (-44.9 before repair), hold
       -7.3 ps, utilization 49.6%, 32,327 cells, SLVT 5.5%
     - 1,394 s on a loaded machine
   * - C02b: early checks at every level
     - passed (partial by design)
     - 197 s, 60 s, 60 s
   * - C02b: floorplan target check and its failing case
     - 15 of 15 targets, and the failing case fails
     - 4 s

The tracker's surviving mutants (result bypass register bit, the
acknowledgment buffer's reset, a node of the pending search tree, the fire
token, the bank room count, the combining stage's second group and the fresh
fire slot) need checks in the tracker bench. They are the first work of the
next round.

C03: CI on the flow changes of commit 2c003d2
---------------------------------------------

The flow changes of commit 2c003d2 (typical timing views, the ``scan_en``
bisection tree, the 320 ps transition limit, the tracker bank columns) were
run through ``bash .ci/run`` on a clean clone with an empty HOME before they
were committed. All 9 steps passed (``ci: 9 passed, 0 failed``). The flow
step took 1,642 s on a loaded machine and the early checks 109, 61 and 63 s.
The tracker's mutants stood at 23 of 30 as in C02 (open row), and the slice's
and the top's mutants passed (487 s and 1,103 s).
