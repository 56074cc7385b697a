P08: tracker timing after the first placement
=============================================

The tracker RTL of commit 3a9618f placed at -17.2 ps after timing repair
(-84.8 ps before it) in a run of the flow's floorplan, power grid and
placement scripts under a scratch output folder. Timed unplaced, one net
stood out: an inverter driven by each bank's ``execute_valid`` fed 54 loads,
52 of them the write-mask pins of the count bank, and took 1.6 ns.

::

   -1568.6  g_bank[4].execute_valid -> execute_match[1]   (unplaced, before)
   -1198.6  execute_valid -> bank macro wmask, 416 endpoints

The RTL change (commit 8983932) keeps the function and every protocol rule.
The count and slot fields have their own write-mask registers, written only
when the update can change them. The zero test compares the bypassed count
with the negated delta, which is ready before the bypass. The port and
acknowledgment buffers take ``upd_valid`` and ``ack_valid`` straight into a
flop and keep their fill as a thermometer code. The heads of the ports, the
acknowledgment buffers and the disarm buffer are registered, and
``sig_grant`` reaches only flops and two clock-gate enables.

.. list-table::
   :header-rows: 1

   * - RTL
     - Unplaced WNS (ps)
     - Placed, before repair (ps)
     - Placed, after repair (ps)
     - Cells after placement
   * - commit 3a9618f
     - -1568.6
     - -84.8
     - -17.2
     - 31,236
   * - commit 8983932
     - +116.9
     - +23.4
     - +27.7
     - 30,925

The worst placed path is now in the combining stage
(``g_ack[0].head_id`` to ``u_combine.b_need``, 14 logic cells). Hold is -9.4 ps
before the clock tree, left to hold repair. Both benches pass unchanged and
both Murphi models report no error on commit 8983932. The committed flow has
not yet re-placed this RTL in ``build/psu_tracker``, so P06 is still the
tracker run of the flow's own build folder.
