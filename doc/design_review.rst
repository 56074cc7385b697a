Kohatu-PSU design review
========================

The architecture was reviewed before design work began, by working concrete
cases through it and recomputing its budgets. Rows R1 to R12 are the faults
found there. Rows S1 to S6 were found in a later reading of the revised
architecture, and rows M1, M2 and B2, B3 come from the Murphi models of the
tracker's protocol and changed the design. Every fix is part of the
Kohatu-PSU design specification, and the benches and runs named are those
listed in its section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A put was counted when it left its slice's staging queue, and arms rode
       the put stream to one shared arm port. A second arm for an armed signal
       waited at that port while a counted put sat unsent behind it, so the
       count never reached zero and every slice stopped (put, arm, put, arm,
       put on one signal, or two slices on one signal).
     - high
     - Increments and arms share each slice's update port in stream order.
       A put is released only after its increment is taken, and a held arm
       stalls only its slice, before any later put is counted.
     - Top bench, runs ``signal_loop`` and ``held_arm``, ending with every
       signal written. Murphi message model (every signal written).
   * - R2
     - Two beats to one line with different signal IDs merged into one put
       with a single tag, so the other signal's write could leave before its
       stores were acknowledged.
     - high
     - A put closes on a beat whose header differs in any field.
     - Top bench, run ``same_line``, with the write order checked against
       the acknowledgments.
   * - R3
     - An arm reached the tracker by a path separate from the increments, so
       it could read a count whose increment still waited behind a busy bank
       and fire before its put was sent.
     - high
     - Arms pass through the same bank queues in arrival order, behind every
       increment already taken.
     - Murphi bank pipeline model. Tracker bench, run ``bank_load``.
   * - R4
     - Signal ID bits [3:1] chose the bank and one half was written per
       access, so signals 0 to 3 reached only two banks and the tracker gave
       2,000 updates per 1,000 cycles instead of 4,000.
     - medium
     - Bits [2:0] choose the bank, and both halves are updated in one access.
       The updates of one signal in one cycle are combined (the merge into
       queued updates that was planned here was removed, see B2, B3).
     - Tracker bench, runs ``workload`` (consecutive IDs) and ``ack_bank``
       (IDs that share a bank).
   * - R5
     - A core reset alone with puts in flight left the credit counter wrong
       and let stale acknowledgments retire new puts, so a signal fired early.
       Acknowledgments could also arrive while the counts were being cleared.
     - high
     - The link's credit and acknowledgment state is reset with ``rst_n``,
       the credit counter resets to zero, and every ready stays low through
       the count sweep.
     - Top bench, run ``core_reset``. Tracker bench, run ``reset``.
   * - R6
     - The acknowledgment ports could not be stalled, so acknowledgments to
       different signals in one bank overflowed its queue. With link credits
       at zero, fires backed up into the count pipeline.
     - high
     - Each acknowledgment port has a ready. Each armed slot has a
       pending-fire bit, drained as the egress takes signal writes.
     - Tracker bench, run ``ack_bank``. Top bench, run ``credits``.
   * - R7
     - A two-stage synchronizer on ``hresetn`` held the register block in
       reset through the first address phase after release, so that transfer
       was lost with an OKAY response.
     - high
     - ``hresetn`` is used directly as a synchronous reset in the ``hclk``
       domain.
     - Top bench, run ``fabric_reset``.
   * - R8
     - The feedthrough's 659 wires did not fit beside the slice's own data in
       an 80 um slice whose SRAMs block M1 to M4 (1,308 wires against about
       1,320 routable tracks).
     - high
     - Each slice keeps a feedthrough band of about 26 um, sized from the
       track count, and the outline is derived with it.
     - Floorplan target check (band height) on the placed slice. Slice
       global route (``make psu_slice-groute``), with its congestion report:
       8 tracks of overflow at placement (run G10), none in the band. After
       the first clock tree and its 5,606 hold buffers the overflow rose to
       2,820, at the west and east pin edges, not in the band (run R13).
       Without the hold margin the tree took 2,361 buffers, global route
       overflowed by 193 tracks and the router finished with no violation
       after 13 iterations (run R25).
   * - R9
     - Egress buffers for each slice, sized to the credit round trip, cost
       7,800 to 10,400 flip-flops and took the top to 15,000 to 20,000 cells
       against 12,000.
     - high
     - The egress pulls puts from each slice's output buffer with a registered
       grant, so the top holds no buffer per slice.
     - ``signoff`` size check of the top. Top bench, runs ``workload`` and
       ``single_slice``.
   * - R10
     - One feed point for each bump at a 50 um pitch gave 1.7% to 2.9% of
       drop at the top, above its share, while a partition needs less than
       its share.
     - high
     - The limit is shared as 0.4% in a partition and 1.6% at the top, and
       each bump is modelled as the M9 strap segments under its pad.
     - ``signoff`` ir check at each level. The tracker read 1.23% on VDD
       and 0.87% on VSS against its 0.4% (run S15). With M5 pairs every 2.7
       um, a pair inside each halo edge and straps of its own over each bank
       it reads 0.215% and 0.201% (runs I21 and S24). The slice, still on the first grid, reads 0.815% and 0.884% (run S26).
       At the top (runs S29 and S39) the ir check reads 6.09% and 5.79%
       against 1.6%, at the tracker's M6 pins: the check draws a hardened
       block's whole current at the midpoints of its pin shapes. The
       project's own solver (``scripts/check_top_ir.sh``) reproduces that
       figure within 0.02% and reads 1.580% and 1.280% on R37 with each
       partition's current spread along its M6 pins, within the top's 1.6%;
       the top's rows stand pending with a reason that starts with 'tool:'.
       Partition plus top at each partition's pins stays within 2% a rail
       (``scripts/check_ir_split.py --top-pins``), but the slice is over its
       own 0.4% share.
   * - R11
     - The staging SRAMs have pins on one edge only, and a row of three left
       a pin edge against a neighbour. Each input also needs about 50 ps of
       hold, roughly five buffers.
     - medium
     - The SRAMs are mirrored in alternation with a logic channel of about
       15 um at every pin edge. The SRAM clock pins hang on the register
       tree, and the sizes count the hold buffers.
     - Floorplan target check (macro orientation, keep-outs). The first
       slice trees (run T11) showed the SRAM inputs failing hold by up to
       154 ps when an SRAM clock pin hung on a leaf net 125 ps of wire away,
       and by 95 ps with a buffer of its own driven from the leaf's parent.
       Hold repair of the whole slice then took 5,606 buffers, and the
       worst setup paths ran through three of them in front of the store
       port registers. Without the 10 ps margin the tree took 2,361 (run
       T17, and R25 through routing).
   * - R12
     - A size limit at twice the planned size let the size check, which
       allows 1.5 times the limit, pass three times the planned size.
     - medium
     - The limit is set so that 1.5 times it is twice the planned size
       (28,000, 25,400 and 16,000 cells).
     - ``signoff`` size check at each level. The tracker passed with 31,415
       synthesized cells (runs S15 and S24), and the slice with 28,456 (run
       S26). The top synthesizes 4,068 cells of its own.
   * - S1
     - A register station with two entries on the update port accepted a
       put's increment behind an arm that the tracker held. The slice took
       the increment as counted and released the put, which was sent and
       acknowledged before the tracker counted it. The acknowledgment was
       discarded as an underflow, the count later stuck at one, and the
       signal was never written.
     - high
     - The update port is credit based, with eight credits, and the taken
       pulse comes from the tracker's combining stage. A put is released only
       on its own increment's taken pulse, and the output buffer has six
       entries to cover the round trip.
     - Top bench, runs ``held_arm`` and ``single_slice``.
   * - S2
     - Pending-fire bits keep no order, so two requests for one signal (set
       1, then set 2) made while the egress had no credit could leave in
       reverse order.
     - high
     - A signal stays armed until the egress has taken its write, and its
       next arm waits at its port. Order between different signals is free,
       as the interface states.
     - Top bench, run ``credits``. Tracker bench, run ``arm_zero``.
   * - S3
     - Credits returned by the link in the cycles just after reset reached a
       counter still held in reset by the synchronizer and were lost for
       good.
     - high
     - The link returns its first credit only after it has seen
       ``ack0_ready`` high, and ``ack0_ready`` rises only after the core has
       left reset and the sweep has ended.
     - Top bench, run ``credits_early``, with credits returned from the
       first allowed cycle and every credit used.
   * - S4
     - Two slices armed one signal a cycle apart. Both entered the bank queue
       before the armed bit was written, and the second learned that the
       signal was armed only after leaving its port.
     - high
     - An arm waits at its port while its check passes through the bank
       queue, and the bank answers accepted or refused. A refused arm is
       retried, and nothing behind it on that port is taken.
     - Murphi bank pipeline and message models. Top bench, run
       ``signal_loop``.
   * - S5
     - With one slice abstract for both columns, a straight feedthrough and
       matching pin heights were impossible while ``in_*`` and ``ft_in`` sat
       at different heights.
     - medium
     - ``in_*`` is interleaved with ``ft_in`` on the west edge and ``ft_out``
       with ``out_*`` on the east edge, over one common span, with room in
       the slice to fan into the band.
     - Floorplan target check (pin sides and matched heights). Top global
       route, once the top is placed.
   * - S6
     - After one stall a lone busy slice stayed at half rate, because every
       put then passed the single-port staging queue with both a write and a
       read.
     - medium
     - Reads go first until the queue is empty, and then the bypass resumes.
     - Top bench, run ``single_slice`` (rate after a credit stall).
   * - M1
     - An increment waited in one port's buffer while another port's arm for
       the same signal entered the combining stage. Taken as having reached
       the tracker, the put was not seen by the arm, so the write could leave
       before that put was acknowledged.
     - high
     - A put reaches the tracker when its increment enters the combining
       stage, where the taken pulse is raised. An arm covers the increments
       that entered before it or in the same cycle, applied first.
     - Tracker bench, runs ``bank_load``, ``arm_zero`` and ``random``. Top
       bench, run ``signal_loop``.
   * - M2
     - A refused arm waited for a disarm that had passed while its check was
       in flight, and its port stalled for good.
     - high
     - A refused arm retries after any disarm seen since it was issued,
       including one in the cycle of issue.
     - Tracker bench, runs ``arm_zero`` and ``random``.
   * - B2, B3
     - A merge into a queued entry summed an acknowledgment that took an
       armed count to zero with a later increment, so the zero and the fire
       were lost. A merge could also let an increment pass an arm check queued
       behind the entry.
     - high
     - Nothing is merged into a queued entry. Only the updates of one signal
       in one cycle are combined.
     - Tracker bench, runs ``ack_bank``, ``arm_zero`` and ``random``, with
       ``workload`` showing the rate without the merge.
