C04: CI with coverage and the own checks
========================================

``bash .ci/run`` ran on a clean clone of commit 769f552 with an empty HOME,
beside a routing run and a sign-off run on the same machine. All 14 steps
passed (``ci: 14 passed, 0 failed``) in about 35 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice through placement, tracker and top synthesis
     - passed
     - 1,658 s
   * - benches, coverage and mutants, slice
     - coverage 4 of 4 items, mutants 2 of 2
     - 808 s
   * - benches, coverage and mutants, tracker
     - coverage 3 of 3, mutants 2 of 2
     - 392 s
   * - benches, coverage and mutants, top
     - coverage 7 of 7, mutants 2 of 2
     - 1,483 s
   * - early checks at the three levels
     - passed (partial by design)
     - 95, 65 and 62 s
   * - floorplan target check and its failing case
     - passed
     - 4 s
   * - slice utilization and SLVT share on the placed slice
     - 49.8%, passed
     - 2 s
   * - bench latencies
     - store 10, signal 10 cycles
     - 122 s
   * - unknowns after reset
     - 50 control signals known over 437 cycles
     - 42 s
   * - own checks on their bad inputs
     - each refused its input with its own verdict
     - 57 s

The bad inputs and the verdicts they drew:

::

   FAIL utilization/psu_slice: 76.7 % is above the 70 % ceiling
   FAIL slvt/psu_tracker: 57.1 % of the cells are SLVT, above 32 %
   FAIL ir_split: VSS drops 2.070 % in kohatu_psu and psu_slice, above 2.0 %
   FAIL latency: store_latency_cycles is 15, above 14, no FIGURE signal_latency_cycles
   FAIL xprop: 18 control signals were X or Z
   port skew FAIL: 4 interfaces measured, 1 failed, ... worst spread 137.5 ps

C05 repeated the same CI on commit 8575555, which adds the tracker's sign-off
record, the pending rows, the bus plan table and run records. All 14 steps
passed again in about 31 minutes.

C06 repeated it on commit a6dfc23, after the flow's changes to the top's
clock, the strip, the routing knobs and the floorplan check's scan tracer.
All 14 steps passed in about 31 minutes.
