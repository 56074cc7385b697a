Kohatu-PSU interface
====================

Kohatu-PSU takes four streams of warp stores on its west edge, merges them
into 64-byte puts and sends the puts, followed by the signal writes that
depend on them, on the link's transmit port at its east edge. The link
acknowledges puts on two acknowledgment ports. Software sees a small register
block on an AHB-Lite slave port.

All core-side ports are sampled on the rising edge of ``clk``. A transfer on a
valid/ready port happens at a rising edge where both ``valid`` and ``ready``
are high. Cycle counts are counted in ``clk`` cycles from that edge.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, must be held low for at least five ``clk``
       cycles
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``st0_valid`` .. ``st3_valid``
     - in
     - 1
     - ``clk``
     - store port i holds a beat. ``stI_valid`` may fall, and the beat change,
       before the beat is accepted.
   * - ``st0_ready`` .. ``st3_ready``
     - out
     - 1
     - ``clk``
     - store port i accepts the beat (registered, independent of
       ``stI_valid``)
   * - ``st0_signal`` .. ``st3_signal``
     - in
     - 1
     - ``clk``
     - the beat is a signal request, not stores
   * - ``st0_beat`` .. ``st3_beat``
     - in
     - 656
     - ``clk``
     - beat, see `Store beat`_
   * - ``tx_valid``
     - out
     - 1
     - ``clk``
     - a put or a signal write is on the transmit port (registered)
   * - ``tx_data``
     - out
     - 512
     - ``clk``
     - line data, word w at bits ``[32w+31:32w]``
   * - ``tx_mask``
     - out
     - 64
     - ``clk``
     - byte enables, byte b of word w at bit ``4w+b``
   * - ``tx_header``
     - out
     - 72
     - ``clk``
     - see `Transmit header`_
   * - ``tx_credit``
     - in
     - 1
     - ``clk``
     - one credit returned per cycle in which it is high
   * - ``ack0_valid``, ``ack1_valid``
     - in
     - 1
     - ``clk``
     - acknowledgment port j holds an acknowledgment
   * - ``ack0_ready``, ``ack1_ready``
     - out
     - 1
     - ``clk``
     - acknowledgment port j takes it (registered)
   * - ``ack0_data``, ``ack1_data``
     - in
     - 16
     - ``clk``
     - ``{count[4:0], signal_id[10:0]}``
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs, ``hrdata`` 0 outside a read data phase
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     -
     - scan chains (Kohatu-PSU design specification, section Scan)

Store beat
----------

A beat carries 16 lanes and a header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[37l+31:37l]``
     - lane l data, 32 bits (l = 0 to 15)
   * - ``[37l+35:37l+32]``
     - lane l word index within the line (0 to 15)
   * - ``[37l+36]``
     - lane l valid
   * - ``[602:592]``
     - signal ID
   * - ``[643:603]``
     - line address (address of the 64-byte line, byte address bits 46:6)
   * - ``[655:644]``
     - remote PE

The header is ``beat[655:592] = {remote_pe[11:0], line_address[40:0],
signal_id[10:0]}``. A lane writes all four bytes of its word. The data and
word index of a lane whose valid bit is low are ignored.

With ``stI_signal`` high the beat is a signal request for the signal ID in
its header. Only the fields below and the header are read. Every other bit,
including the lanes' valid bits and word indices, is ignored.

.. list-table::
   :header-rows: 1

   * - Lane bits
     - Field
   * - lane 0 data
     - value[31:0]
   * - lane 1 data
     - value[63:32]
   * - lane 2 data ``[3:0]``
     - operation (0 set, 1 add, other codes carried unchanged)
   * - lane 2 data ``[6:4]``
     - word offset of the 8-byte signal word within the line

The signal word's 8-byte address is ``{line_address, offset[2:0]}`` (44 bits).

Merging stores into puts
------------------------

Each slice keeps at most one open put. An accepted store beat with at least
one valid lane merges into the open put when the open put has the same header
(remote PE, line address and signal ID). Otherwise the open put closes and the
beat opens a new put. A store beat with no valid lane is accepted and
discarded.

Two lanes of one beat that name the same word: the higher-numbered lane wins.
A later beat overwrites the words that it writes in the open put and leaves the
others. The put's mask has four bits set for every word written.

The open put closes when:

* a store beat arrives whose header differs in any field,
* a signal request arrives on the same port (the put closes, then the request
  follows it),
* its mask becomes all ones (it closes with that beat),
* the port has been idle for ``IDLE_CYCLES`` cycles (``IDLE_CYCLES`` 0 acts
  as 1).

The idle time is counted exactly. Let g be the number of cycles between two
accepted store beats of one header on one port, not counting the cycles of
acceptance. Every cycle in between counts, whether ``stI_valid`` or
``stI_ready`` was low or a beat without a valid lane was accepted. The second
beat joins the put of the first when g is less than ``IDLE_CYCLES``, and
opens a new put when g is ``IDLE_CYCLES`` or more. A write of ``IDLE_CYCLES``
reaches the slices some cycles after its AHB-Lite transfer (see
`Registers`_), and a beat that meets the change may be judged by either
value.

One put therefore never holds the stores of two signals, and never holds
stores from two sides of a signal request.

Puts from one store port leave the transmit port in the order in which they
closed. The order of puts from different ports is free.

Transmit header
---------------

``tx_header = {kind[1:0], remote_pe[11:0], byte_address[46:0], tag[10:0]}``,
with ``kind`` at ``[71:70]``, ``remote_pe`` at ``[69:58]``, ``byte_address``
at ``[57:11]`` and ``tag`` at ``[10:0]``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Transfer
     - Byte address
     - Tag
     - Data and mask
   * - 2'b01
     - put
     - ``{line_address, 6'b0}``
     - signal ID
     - merged line and its byte mask, bytes outside the mask 0
   * - 2'b10
     - signal write
     - ``{signal_address[43:0], 3'b0}``
     - ``{7'b0, operation[3:0]}``
     - ``tx_data[63:0]`` = value, rest 0, and ``tx_mask`` = ``64'hff``

Kinds 2'b00 and 2'b11 are never sent. Outside a core reset, ``tx_data``,
``tx_mask`` and ``tx_header`` are 0 in every cycle with ``tx_valid`` low.

Signals
-------

A signal request on signal S is written to the transmit port only after every
put to S that reached the tracker before the request has been acknowledged.
A put reaches the tracker when its increment enters the tracker's combining
stage, and the request covers the increments that entered before its arm or
in the same cycle. Seen from the ports:

* every put to S from the same store port that closed before the request is
  covered,
* a put to S from another port is covered if the put left the transmit port
  before the request was accepted on its store port,
* any other put to S from another port may or may not be covered, depending
  on whether its increment reached the combining stage first.

A put to S counted after the request was accepted, but before the count
returned to zero, delays the write too. The order of a signal write against
puts to the same signal that are not covered is free.

Each signal has a pending count. A put increments the count of the signal in
its header when the put's increment is taken by the tracker, which is before
the put can leave the block. An acknowledgment ``{count, signal_id}`` subtracts
``count`` from that signal's count. ``count`` 0 is legal and changes nothing.
The count has 16 bits. The link must not hold more than 65,000 puts of one
signal sent and unacknowledged at once, which a link that returns each credit
only after the transfer has been acknowledged meets with its pool of at most
255 credits.

A signal S is armed from the moment its request is accepted by the tracker
until a few cycles after its signal write has been taken by the transmit port.
While S is armed, a second request for S waits at its store port's update
path, which stalls only that store port, and is accepted after the first
write has been taken. Two writes of one signal therefore leave in the order
in which their requests were accepted. The order of writes to different
signals is free.

Up to 256 signals can be armed at once. A request that finds all 256 armed-table
slots in use waits in the same way until a slot is freed. A slot can be given
to a new request two cycles after the grant of its signal write.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes of one beat to one word
     - The higher lane's data is kept.
   * - Beats to one line with different signal IDs (or PEs)
     - They form separate puts, each tagged with its own signal ID.
   * - A signal request with an open put on its port
     - The put closes and is counted before the request is accepted.
   * - A staging write and a staging read in one cycle
     - Cannot happen. The staging memory is single-port and serves one of
       them, and the slice stalls its input when needed, never dropping or
       reordering a put.
   * - Increments from several ports and acknowledgments to one signal in one cycle
     - All are applied as one combined sum in that cycle, so the count never
       sees a partial sum below zero that the full sum would not give.
   * - An increment and an arm of one signal enter the tracker in one cycle
     - The increment is applied first, and the arm covers it.
   * - A request for a signal that is already armed
     - It waits until the earlier write has been taken. Only its port stalls.
   * - A request with the armed table full
     - It waits until a slot is freed. Only its port stalls.
   * - A request that finds the count at zero
     - The signal write is issued at once, with no acknowledgment needed.
   * - A put to S that the request for S does not cover
     - The put and the signal write leave in either order.
   * - An acknowledgment that would take a count below zero
     - The count stays at zero and ``STATUS.UNDERFLOW`` is set. The signal ID
       is kept in ``UNDERFLOW_ID`` if the flag was clear. An armed signal
       whose count this leaves at zero is written.
   * - Underflows of several signals found in the same cycle
     - In different banks, the signal ID with the lowest bits [2:0] is kept.
       A bank finds one underflow per cycle, and the first found is kept.
   * - A new underflow in the cycle in which a clear reaches the core
     - The flag stays set and ``UNDERFLOW_ID`` takes the new signal ID.
   * - Link credits at zero
     - Nothing is sent. Puts and signal writes wait, the store ports stall
       once the slices' queues fill, and counts are still updated.
   * - Signal writes and puts ready in one cycle
     - The signal write goes first. Puts are served round robin among the
       slices.

Transmit port and credits
-------------------------

The block sends one transfer in each cycle in which ``tx_valid`` is high, and
only with a credit in hand. The credit counter is zero after ``rst_n``. A
cycle c with ``tx_credit`` high adds one credit, which can be spent on a
transfer with ``tx_valid`` high in cycle c+3 at the earliest. The counter has
8 bits and wraps above 255, so the link must never have more than 255
credits outstanding.

The link is reset with ``rst_n``. After ``rst_n`` is released the link must not
return its first credit before it has sampled ``ack0_ready`` high, which is after
the block's count sweep, so no credit is returned to a counter that is still
held in reset.

Acknowledgment ports
--------------------

``ackJ_data = {count[4:0], signal_id[10:0]}``. The link holds an acknowledgment
while ``ackJ_ready`` is low. Both ports can deliver an acknowledgment in every
cycle. ``ackJ_ready`` is low while the core is in reset and during the count
sweep that follows, and when the tracker's queues are full. It rises in the
same cycle as the tracker's ``sts_ready``.

Reset
-----

``rst_n`` resets the core, which is the slices, the tracker and the egress.
``rst_n`` must be held low for at least five ``clk`` cycles. It passes the
two-stage ``psu_reset_sync``, a reset station for each partition at the top
and, in each slice, one more register. Counting the edges at which
``rst_n`` is sampled low (or high, for the release) from 1, the tracker, the
egress, the core side of the register crossings and the slices' ``in_ready``
registers act on the reset at edge 4, and the rest of each slice at edge 5.
The core therefore enters and leaves reset at most five ``clk`` edges after
``rst_n`` changes, and ``stI_ready``, ``ackJ_ready`` and ``tx_valid`` are low
from edge 4 on.

After the release the tracker clears all 2,048 counts in 128 cycles.
``ackJ_ready`` rises at release edge 131, and ``stI_ready`` two edges later,
once the sweep's end has passed the core's status register and the slices'
ready registers. Puts, requests and counts held at the time of a core reset
are discarded. The link's credit and acknowledgment state is reset with
``rst_n`` as well.

``hresetn`` resets the register block only. It is used directly as a
synchronous reset in the ``hclk`` domain. An address phase is sampled at the
first ``hclk`` edge at which ``hresetn`` is sampled high. From the first edge
at which ``hresetn`` is sampled low, ``hreadyout`` is high and ``hrdata`` is
0 until the reset ends.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Register side
   * - ``rst_n`` alone, mid-traffic
     - Traffic in flight is dropped, and the readies are low until the sweep
       ends. The core's copy of ``IDLE_CYCLES`` returns to 8, and the
       register side sends its value again once ``STATUS.CORE_READY`` has
       risen. An ``UNDERFLOW`` clear in progress completes, and clears the
       flag only if it reaches the core after the reset.
     - Registers keep their values and respond. ``CORE_READY``,
       ``UNDERFLOW`` and ``BUSY`` read 0 within the status lag, and
       ``UNDERFLOW_ID`` reads 0. ``COPY_BUSY`` reads 1 from the rise of
       ``CORE_READY`` until the copy has reached the core.
   * - ``hresetn`` alone, mid-traffic
     - Traffic continues, and the core keeps its copy of ``IDLE_CYCLES``
       until the register side sends the reset value 8. That copy starts
       four ``hclk`` cycles after the release at the earliest, or when the
       core becomes ready. An
       ``UNDERFLOW`` clear in progress may or may not reach the core, and no
       clear reaches it that was not written.
     - Registers return to their reset values. ``STATUS`` reads the core's
       current state, and ``UNDERFLOW_ID`` is captured again while
       ``UNDERFLOW`` is set. ``COPY_BUSY`` reads 1 from the release until the
       reset value has reached the core.

No copy or clear starts in the first four ``hclk`` cycles after ``hresetn``,
because an acknowledge from a handshake that the reset cut short can still
arrive then. A write to ``IDLE_CYCLES`` or ``CLEAR`` in those cycles is
accepted and acted on afterwards. A write to ``IDLE_CYCLES`` can see wait
states while such an acknowledge is outstanding.

Registers
---------

The register block decodes ``haddr[7:2]`` and ignores ``haddr[1:0]`` and
``haddr[31:8]``, so the map repeats every 256 bytes. A transfer starts when
``hsel``, ``htrans[1]`` (NONSEQ or SEQ) and ``hready`` are high. Every
transfer is answered with ``hresp`` OKAY and zero wait states, except that a
write to ``IDLE_CYCLES`` while an earlier copy to the core is in flight is
held with ``hreadyout`` low until that copy is done. Only 32-bit transfers
(``hsize`` 2) write a register, and narrower writes are ignored. A read of any
size returns the whole word. Unmapped addresses read 0 and ignore writes.
Bits outside the fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5053_5501
     - block identifier and version
   * - 0x04
     - ``IDLE_CYCLES``
     - RW
     - 8
     - ``[7:0]`` idle cycles before a slice closes its open put
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - see `STATUS fields`_
   * - 0x0C
     - ``UNDERFLOW_ID``
     - RO
     - 0
     - ``[10:0]`` signal ID of the first underflow since ``UNDERFLOW`` was last
       cleared, 0 while ``UNDERFLOW`` reads 0
   * - 0x10
     - ``CLEAR``
     - WO
     - 0
     - writing 1 to bit 1 clears ``UNDERFLOW``, reads 0

.. _STATUS fields:

.. list-table:: STATUS fields
   :header-rows: 1

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``CORE_READY``
     - core out of reset and sweep done
   * - 1
     - ``UNDERFLOW``
     - an acknowledgment would have taken a count below zero (sticky)
   * - 2
     - ``BUSY``
     - a slice holds a beat in its pipeline, an open or queued put, a put not
       yet granted, or an update not yet taken
   * - 3
     - ``COPY_BUSY``
     - an ``IDLE_CYCLES`` copy to the core is wanted or in flight

``CORE_READY``, ``UNDERFLOW`` and ``BUSY`` each pass a register in the core
and a two-stage synchronizer, so they lag the core by up to two ``clk``
cycles and three ``hclk`` cycles. ``UNDERFLOW_ID`` is captured one ``hclk``
cycle after ``UNDERFLOW`` first reads 1. A read in the ``hclk`` cycle in which
``UNDERFLOW`` first reads 1 returns 0, and later reads return the ID.
A cleared ``UNDERFLOW`` reads 1 until the clear has reached the core and the
result has come back. The clear crosses as a four-phase handshake, because a
toggle cleared by ``hresetn`` alone would look like a new clear to the core.
A ``CLEAR`` written while an earlier clear is in progress is carried out after
it.

Latency
-------

Without contention (credits in hand, no other traffic):

* a store beat that closes its put (full mask) leaves as a put at most 14
  cycles after the beat was accepted,
* a signal write leaves at most 13 cycles after the acknowledgment that takes
  its count to zero was accepted.

Latency is counted from the cycle in which the beat or acknowledgment was
accepted to the cycle in which ``tx_valid`` is high with the result.

Partition ports
---------------

Slice (``psu_slice``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the top's core reset from its reset station, registered
       once more inside
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``cfg_run``
     - in
     - 1
     - high once the tracker's sweep has ended, ``in_ready`` low while it is low
   * - ``cfg_idle_cycles``
     - in
     - 8
     - core copy of ``IDLE_CYCLES``
   * - ``sts_busy``
     - out
     - 1
     - a beat in the pipeline, an open put, a put not yet granted, or an
       update not yet taken (registered)
   * - ``in_valid``, ``in_ready``, ``in_signal``, ``in_beat``
     - in, out, in, in
     - 1, 1, 1, 656
     - own store stream, ``in_ready`` registered and independent of
       ``in_valid``
   * - ``ft_in``, ``ft_out``
     - in, out
     - 658, 658
     - feedthrough, ``ft_out = ft_in`` through buffers only
   * - ``ft_ret_in``, ``ft_ret_out``
     - in, out
     - 1, 1
     - feedthrough return, ``ft_ret_out = ft_ret_in``
   * - ``out_valid``, ``out_next_valid``
     - out
     - 1, 1
     - a released put is at the head, and a second released put is behind it
       (registered)
   * - ``out_data``, ``out_mask``, ``out_header``
     - out
     - 512, 64, 72
     - the head put in transmit format (registered)
   * - ``out_grant``
     - in
     - 1
     - the head is taken at the end of this cycle
   * - ``upd_valid``, ``upd_kind``, ``upd_data``
     - out
     - 1, 2, 36
     - update port beat (registered)
   * - ``upd_taken``
     - in
     - 1
     - the tracker has taken the oldest update beat not yet taken

A feedthrough carries a store stream as ``{valid, signal, beat[655:0]}`` and
a put stream as ``{8'b0, out_next_valid, out_valid, out_header, out_mask,
out_data}``. Its return carries ``in_ready`` or ``out_grant``.

Tracker (``psu_tracker``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, in, out
     - 1, 1, 1, 4, 4
     - as for the slice, with ``rst_n`` used directly
   * - ``upd_valid``, ``upd_kind``, ``upd_data``
     - in
     - 4, 8, 144
     - update ports, port k at bit k, ``[2k+1:2k]`` and ``[36k+35:36k]``
   * - ``upd_taken``
     - out
     - 4
     - taken pulses, one per beat, in beat order (registered)
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - in, out, in
     - 2, 2, 32
     - acknowledgment ports, port j at bit j and ``[16j+15:16j]``, ``ack_ready``
       registered
   * - ``sig_valid``, ``sig_next_valid``, ``sig_data``, ``sig_header``
     - out
     - 1, 1, 64, 72
     - signal-write stream, the value and the header in transmit format,
       same rules as the slice's put stream (registered)
   * - ``sig_grant``
     - in
     - 1
     - the head signal write is taken at the end of this cycle
   * - ``sts_ready``
     - out
     - 1
     - the count sweep has ended (registered)
   * - ``sts_underflow``, ``sts_underflow_id``
     - out
     - 1, 11
     - sticky underflow flag and the first signal ID (registered)
   * - ``cfg_underflow_clear``
     - in
     - 1
     - one-cycle pulse that clears the underflow flag

Update port
~~~~~~~~~~~

The update port carries increments and arms from a slice to the tracker in the
slice's stream order. It is credit based: a slice holds 8 credits after reset,
spends one for each beat it sends, and gets one back with each ``upd_taken``
pulse. The tracker has an 8-beat buffer for each port. Beats of one arm are
sent in order with no other beat between them.

.. list-table::
   :header-rows: 1

   * - ``upd_kind``
     - Beat
     - ``upd_data``
   * - 2'b00
     - increment
     - ``[10:0]`` signal ID, rest 0
   * - 2'b01
     - arm, first beat
     - payload bits ``[35:0]``
   * - 2'b10
     - arm, second and third beats
     - payload bits ``[71:36]``, ``[107:72]``
   * - 2'b11
     - arm, last beat
     - payload bits ``[143:108]``

The arm payload is ``{9'b0, value[63:0], operation[3:0], signal_address[43:0],
remote_pe[11:0], signal_id[10:0]}``.

An increment is taken when it enters the tracker's combining stage, so an
acknowledgment of the same put is always applied after it. When the tracker
can take an increment at once, its ``upd_taken`` pulse comes two cycles after
the cycle in which ``upd_valid`` carried it. The slice's output buffer is
sized for that delay, and a later pulse is legal but lowers that slice's put
rate. The tracker ranks increments ahead of acknowledgments, arms and
disarms, and lets one of those into a bank only where it leaves room for the
next cycle's increment, so a lone slice keeps one put per cycle while the link
acknowledges its puts. An acknowledgment, arm or disarm that has waited seven
cycles goes ahead of the increments, so every source is served within a
bounded time, and a slice that streams into one bank can lose a cycle for
each acknowledgment, arm or disarm of another signal in that bank. The
tracker takes acknowledgments alone at one per cycle to one signal or to one
bank. An arm is
taken only when the tracker has accepted it, and its four pulses then come
in four consecutive cycles, so nothing behind an arm that waits is taken.

A slice sends a put's increment when the put closes and sends an arm when a
signal request reaches its line builder. A put is released to the egress
(counted in ``out_valid``) only after its increment has been taken.

A beat sent without a credit, and a continuation beat (``upd_kind`` 2'b10 or
2'b11) with no first beat ahead of it, are outside this contract, and the
tracker drops them.

Put and signal-write streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice (``out_*``) and the tracker (``sig_*``) present their head entry with
``valid`` and the presence of a second entry with ``next_valid``, both from
registers. The egress asserts the grant from a register. In a cycle with the
grant high the egress captures the head, and the source drops it at the end of
that cycle. The egress grants in cycle c+1 only if ``valid`` was high in cycle c
with no grant in c, or ``next_valid`` was high in c with a grant in c. A source
never withdraws an entry that it has presented, and neither source checks for
a grant outside this rule.
