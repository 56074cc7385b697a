C01: first CI run on a clean clone
==================================

``make ci`` was run on a clean clone of commit 38d30b8 with an empty home
folder, four flow threads and three cores for each level's sign-off run. It
took 20 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - flow: psu_slice through placement, psu_tracker synthesis
     - passed
     - 1051 s with the top's synthesis
   * - flow: kohatu_psu synthesis
     - failed: the partitions' wrappers name kit macros that the top's
       synthesis script did not declare
     -
   * - psu_slice bench and mutants (top bench, slice where it stands)
     - passed, 5 survivors
     - 154 s and 259 s
   * - psu_tracker bench and mutants
     - passed, 9 survivors
     - 37 s and 446 s
   * - kohatu_psu bench
     - passed
     - 167 s
   * - kohatu_psu mutants
     - failed: 25 of 30 and 13 of 20 caught, against 26 and 14
     - 1019 s
   * - psu_slice and psu_tracker early checks
     - passed (partial by design)
     - 91 s and 55 s
   * - kohatu_psu early check
     - failed: no synthesized netlist
     -
   * - floorplan target check on the placed slice, and its failing case
     - passed, and the failing case failed as it must
     - 4 s

Figures from this run: egress 1000 puts per 1000 cycles, store latency 10
cycles, signal latency 10 cycles, lone slice 1000, tracker 5931 updates per
1000 cycles and 1693 to one signal, slice utilization 49.7%.

The top's synthesis script now reads the kit macros' Liberty before the
partitions' RTL. The surviving top-level mutants get stronger checks in the
top bench.
