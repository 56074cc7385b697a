P02 to P04: slice ports registered at the pins
==============================================

The slice's port budgets leave little time inside the partition, because a
store for ``u_slice2`` and ``u_slice3`` first crosses the feedthrough of the
slice west of it. Store inputs arrive 680 ps after the mean clock arrival,
``out_grant`` at 420 ps and ``upd_taken`` at 600 ps, and the put and update
outputs must leave by 225 ps.

In P02 and P03 (RTL of commit 2ee357e, flow settings changing between them)
the paths that missed started at these inputs or ended at these outputs, with
logic between the pin and the flop: ``in_valid`` fed the ready and skid logic
and the input stage's clock-gate enable, and the head of the output buffer was
multiplexed between the staging memory and the ring before the pins.

The fix was in the RTL (commit 956196f). Every late input now goes straight
into a flop, ready is computed without ``in_valid``, every output leaves from a
flop, and ``out_grant`` selects between next states computed from registers.
The output buffer grew from five to six entries in the same change, for the
reason in b01_lone_slice_rate.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells placed
   * - P02
     - -79.8
     - -500.6
     - -10.1
     - not recorded
   * - P03
     - -15.1
     - -15.1
     - -9.8
     - not recorded
   * - P04
     - +0.1
     - 0.0
     - -6.7
     - 32,287 (SLVT 6.6%)

P04's placed utilization is 49.3% against the specification's 48%. The hold
misses are at the SRAM inputs, which need about 50 ps of hold each; hold is
repaired after the clock tree, which is not built yet.
