B01: a lone slice at 780 puts per 1000 cycles
=============================================

The top bench's ``single_slice`` run sends a full line on one store port every
cycle and requires one put per cycle, as the specification's throughput
section states for a lone busy slice.

::

   BENCH FAIL cycle 852: one slice sent 390 puts in 500 cycles

The trace repeats every nine cycles. ``upd_taken`` is low for two of them,
so released puts run out and ``out_valid`` falls. The output buffer then
fills to five, its registered room test falls, and under the read-first rule
the next put passes through the staging memory, which holds the line builder
for two cycles and drops ``in_ready``. No increments are sent in those cycles,
so two taken pulses are missing again nine cycles later.

A put waits in the output buffer from edge 5 until its grant at about edge 10,
and the room test cannot count a grant of the same cycle, so the buffer needs
six entries. The update port's credits were raised from six to eight at the
same time, so that one more cycle in the update loop does not stall the port.

.. list-table::
   :header-rows: 1

   * - RTL
     - Lone slice (puts per 1000 cycles)
     - After a credit stall
     - After a signal request
   * - commit 2ee357e (5 entries, 6 credits)
     - 780
     - 780
     - 776
   * - commit 956196f (6 entries, 8 credits)
     - 1000
     - 1000
     - 1000

The slice grew by one 592-flop entry. All twelve top bench runs pass on
commit 956196f.
