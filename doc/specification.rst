Kohatu-PSU design specification
===============================

Kohatu-PSU merges warp-wide remote stores into 64-byte puts and sends them,
followed by the signal writes that depend on them, to the link of one
scale-up port group. Four coalescing slices take the SM groups' store streams
at the west edge. The tracker counts, for each signal, the puts that are not
yet acknowledged, and writes the signal once its count has returned to zero.
The egress arbitrates puts and signal writes onto the link's transmit port at
the east edge, and a register block on the AHB-Lite fabric clock holds the
software controls and status.

The block is built in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as a top level,
``kohatu_psu``, with two hardened partitions. ``psu_slice`` is one abstract
placed four times (``u_slice0`` to ``u_slice3``), and ``psu_tracker`` is placed
once (``u_tracker``). The egress, the register block, the reset synchronizer
and the repeaters of the long buses belong to the top. Ports, formats and the
outcome of every case where requests meet are given in the Kohatu-PSU
interface.

Pipeline edges in this specification are counted from 1 at the edge that
accepts a beat or an acknowledgment. A result loaded at edge n is seen at the
ports n cycles after acceptance, as the Kohatu-PSU interface counts latency.

Coalescing slice
----------------

A slice takes its store stream on ``in_*`` and presents its closed puts to
the egress on ``out_*``.

==== ==========================================================================
Edge Stage
==== ==========================================================================
1    port register, loaded from the pins
2    match register of the crossbar, with the lane-to-word match and the
     last-writer select (the highest lane wins) one-hot for each word
3    merged register of the crossbar, with the merged line and word mask from
     the word multiplexers and the line builder's flags (same header, full
     mask, any valid lane)
4    line builder, where the beat merges into the open put or closes it, and
     a closed put enters the closed register and its increment the update
     port
5    bypass into the output buffer, or staging write
6    head register of the output buffer (a put from the staging queue enters
     the buffer one edge after its read)
8    ``out_valid``, after the increment's taken pulse (registered at edge 7)
==== ==========================================================================

The store port leaves little of the cycle, so the pins go straight into the
port register, which loads at every edge with ``in_ready`` high, valid beat or
not. One skid entry behind it holds a beat that meets a stall of the crossbar.
``in_ready`` comes from a flop of its own and is computed without
``in_valid``. It is raised only when the beat that may be accepted now and the
one that may be accepted next would both find a place if the crossbar stalled,
and only while ``cfg_run`` is high.

The idle time that closes a put is counted at the port, where every cycle
without an accepted store beat counts, including cycles with ``in_ready``
low. A beat that follows an expired idle time carries a close bit through the
crossbar, and a put with no beat behind it is closed by the line builder once
the beats accepted before the expiry have been merged. The exact rule is that
of the Kohatu-PSU interface (section Merging stores into puts), together with
the other rules for closing a put.

A signal request takes the same path to edge 3, where lanes 0 to 2 land on
words 0 to 2. At edge 4 it closes the open put and loads the slice's arm
register. The put's increment goes out on the update port first and the arm
follows it, so increments and arms reach the tracker in stream order. Signal
requests never enter the staging queue. A second signal request waits at the
line builder while the arm register still holds the previous arm.

The crossbar width is a parameter of ``psu_slice``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Planned
     - Accepted
     - Built
     - Effect
   * - ``LANES_PER_CYCLE``
     - 16
     - 8 to 16
     - 16
     - Below 16 a beat takes two passes in the crossbar, the slice accepts one
       beat every two cycles, and the store path is longer.

At 8 lanes the slice alone registers ``out_valid`` 9 cycles after acceptance,
with the taken pulse two cycles after ``upd_valid``, the store latency at the
top is 12 cycles, and four busy slices give 500 puts per 1,000 cycles, half the egress target (top bench, runs ``latency`` and
``workload``, with the slice built at 8 lanes).

Staging queue and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staging queue holds up to 64 closed puts in three single-port
``psu_sram_64x256`` memories. Two of them hold the line data (words 0 to 7 and
8 to 15), and the third holds the 16-bit word mask and the 64-bit header as
the line builder left them. The byte mask and the transmit header are formed
by wiring at the output. The memories share one address and serve either one
write or one read per cycle. Words that no lane wrote are zero from the
crossbar on, so the bytes outside the mask are zero in ``out_data``.

The output buffer at the east edge holds six puts in flip-flops
(``OUT_ENTRIES``), a head register that drives ``out_*`` and a ring of five
entries. Every put enters the ring, from the bypass or from a staging read,
and the head loads only from the ring. Room counts the puts in the buffer and
a staging read in flight, and it is registered. Each cycle the slice chooses
as follows.

.. list-table::
   :header-rows: 1

   * - Output buffer
     - Staging queue
     - Action
   * - has room
     - not empty
     - The head of the queue is read. A newly closed put waits.
   * - has room
     - empty, a read in flight
     - A newly closed put waits.
   * - has room
     - empty, nothing in flight
     - A newly closed put takes the bypass.
   * - no room
     - not full
     - A newly closed put is written into the queue.
   * - no room
     - full
     - A newly closed put waits.

A put that waits holds the line builder, and the slice lowers ``in_ready``.
Reads take priority until the queue and its reads in flight are empty, so puts
leave in the order in which they closed. The read-first rule also matters for
rate. After a stall, a lone busy slice drains its queue at one read per cycle
while its input waits, and then, after one cycle without a put, returns to
one put per cycle on the bypass.
If closed puts kept entering the queue instead, every put would need both a
write and a read of a single-port memory, and the slice would stay at half
rate.

A put in the output buffer is presented (``out_valid``) only once it is
released. The slice registers the taken pulses of its increment beats and
releases puts in close order, one for each such pulse, so a put is released
on the taken pulse of its own increment. Without contention a put enters the
ring at edge 5, is released at edge 8, granted at edge 9 and gone at edge 10,
so it holds an entry for five cycles. The registered room adds a sixth, and
six entries carry a lone slice at one put per cycle. That sizing assumes the
tracker's answer two cycles after ``upd_valid``, which the Kohatu-PSU
interface states (section Update port). A station on the update path would
need more entries.

``sts_busy`` is high while any stage holds a beat, an open or closed put, a
put not yet granted, or an update not yet taken.

Update port
~~~~~~~~~~~

Each slice has an update port to the tracker, 40 wires along the middle
channel, with no station on the way. Its beats and credits are given in the
Kohatu-PSU interface (section Update port). Increments and arm markers wait
in an event queue of eight entries, and an arm is sent from the arm register
as four beats in order, each when a credit is in hand. An increment that finds the queue empty
and a credit in hand is loaded into the ``upd_valid`` register at edge 4,
together with the closed put.

The taken pulse comes from the tracker's combining stage, not from a buffer on
the way, because a station or buffer that accepted an increment is not the
tracker counting it. A two-entry station could accept a put's increment behind
an arm that the tracker holds. The slice would then release the put, the link
could acknowledge it before the tracker counted it, the acknowledgment would
be discarded as an underflow, and the count would later stick at one.

A beat's credit is spent at the edge that loads ``upd_valid`` (edge 4). The
beat enters the tracker's port buffer at edge 5 and its combining stage at
edge 6, where ``upd_taken`` is registered. The slice registers the pulse at
edge 7 and returns the credit to its counter at edge 8, so the credit can be
spent again at edge 9. Five credits therefore carry one beat per cycle. The
eight credits also let a whole arm and four beats behind it wait in the
tracker's port buffer, whose eight entries match the credits, so a beat never
finds the buffer full.

An arm waits at its port while its check passes through the bank queue of its
signal, behind every increment already taken, and the bank answers accepted
or refused. The check is refused while the signal is armed (see Arms and
signal writes). A refused arm stays at its port and nothing behind it is
taken, which stalls only that slice. It frees its slot and is issued again
after a disarm. A disarm seen at any time since the arm was issued counts,
including one in the cycle of issue, because that disarm may have reached the
bank after the check.

Tracker
-------

The tracker keeps a pending count for each of the 2,048 signals. Two 32-bit
entries share a 64-bit word, and the words are spread over eight two-port
``psu_rf_128x64`` banks, so eight consecutive signal IDs fall in eight banks.

=============== ===================
Signal ID bits  Selects
=============== ===================
[2:0]           bank
[3]             half of the word
[10:4]          row
=============== ===================

.. list-table::
   :header-rows: 1

   * - Word bits
     - Field
     - Use
   * - [15:0], [47:32]
     - count
     - puts counted and not yet acknowledged
   * - [16], [48]
     - armed
     - a request holds a slot for this signal
   * - [17], [49]
     - fired
     - the request's write has been decided
   * - [25:18], [57:50]
     - slot
     - armed-table slot, valid while armed
   * - [31:26], [62:58]
     - slot map
     - signal ID bits [5:0] and [10:6] of one slot, rows 0 to 31 only
   * - [63]
     - spare
     - written 0

The count has 16 bits. A signal's count is the number of its puts counted
and not yet acknowledged. At most 71 counted puts wait in a slice (64 in the
staging queue, six in the output buffer and one in the closed register), 285
in the block with the transmit register, and a link that returns each credit
only after the transfer has been acknowledged holds at most 255 more. A count
therefore stays at or below 540. The add takes the low nine bits at once and
prepares the upper seven one up and one down, so a count that did pass 65,535
would carry out of those seven bits and be handled as an underflow.

Counting
~~~~~~~~

Each cycle the combining stage takes at most one beat from each update port,
one acknowledgment from each acknowledgment port and one disarm. Sources that
name the same signal form one group, whose sum is applied at once. An
increment adds one and an acknowledgment subtracts its count. An arm travels
with the group of its signal, so the increments of the same cycle are applied
first and the arm covers them. An arm and a disarm of one signal never share a
group. The disarm goes, and the arm waits a cycle and then sees the disarm.

An increment is taken when its group is accepted, and its taken pulse is
registered at that edge. A bank accepts at most two groups a cycle (entries A
and B) as its queue room allows. The groups of one bank are ranked in three
classes:

#. acknowledgments, arms and disarms whose source has been turned away in
   seven cycles running
#. groups led by an increment
#. the other acknowledgments, arms and disarms

Within a class, the source that has waited longer comes first, and of two
that began to wait in the same cycle the lower source index. A 21-bit age
matrix keeps that order. At most one group that no increment leads enters a
bank in a cycle, and the others behind it in the rank take no room. In the
third class such a group enters only where a free entry is left after it
and the increments ahead of it. The bank reads past a head that waits for
its fire token only when the entry behind it is a plain count update, so a
bank that holds two groups needing tokens can stand still for a cycle when
the token arbiter turns its head away. The free entry keeps the room for the
increment that a slice sends in that cycle. The first class enters wherever
the room allows, which bounds the wait of every other source whatever the
increments and their acknowledgments do. The age order keeps two sources that
reach the first class together from serving one of them again and again.
Seven cycles lie above the waits of acknowledgments at the rated load, so the
first class does not take an increment's room there (the top bench's
``lone_slice_acks`` and ``single_slice`` give 1,000 puts in every window at
seeds 1 to 200). A source that is not accepted waits.

A slice sends its beats in consecutive cycles and its port takes one per
cycle, so an increment turned away delays every later beat of that port for
as long as the slice keeps sending, and the slice loses rate. One bank
performs one access per cycle, so a slice that streams into one bank can lose
a cycle for each further group that the bank is asked to take. An update port
keeps the beat at the head of its buffer, and an acknowledgment stays in its
port's three-entry buffer, whose registered ``ack_ready`` falls when it is
full.

Groups are never merged into entries already queued. Merging could hide a
zero, when an acknowledgment that takes an armed count to zero is summed with
a later increment, or could let an increment pass an arm check queued behind
the entry. Only the updates of one signal in one cycle are combined, which
the Kohatu-PSU interface allows.

Each bank has a queue of three entries and its pipeline beside it. When the
queue is empty, entry A goes straight to the read. While the head waits for a
fire token, the entry behind it is read instead if it needs no token, is a
plain count update and names another signal, a test that is registered as
the queue is written so that the group fields stay off the room. The room
offered to the combining stage counts this cycle's entries A and B as
entering the queue and an entry as leaving whenever one is read, and reads 3
for an empty bank.

========== =================================================================
Stage      Action
========== =================================================================
read       the row of the queue head is read, one edge after the combining
           stage, or later for a head that waits for a fire token
read data  the word is registered, with match flags for the two results that
           the read could not see
add        both halves are updated, the new counts tested for zero and the
           fires decided, the word is written back in the same cycle, and
           the fires are registered
========== =================================================================

A read does not see the result written at the edge of the read, because the
macro returns the old word then, nor the result computed while the read data
is registered. The add takes the newer of those two results when its row
matches, and the bypass covers the whole entry, so an arm check also sees an
arm accepted just before it. The add, zero test and bypass close in one cycle
from registered read data, which lets one signal be updated every cycle. Each
field of the word has its own write mask, so an update writes only the fields
that it can change. An acknowledgment that would take a count below zero is
handled in the add stage as the Kohatu-PSU interface states (section Cases
where requests meet).

The fire logic has two set ports, so at most two entries that can fire leave
the bank queues in one cycle. An entry can fire if it has a negative sum or is
an arm check. Such a head pops only with a token that the token arbiter
granted in the cycle before, and the arbiter serves the banks in turn, starting
from the first one that it turned away. A slot-map read takes a bank's read
port for one cycle, and so does the cycle kept free for a slot-map write. The
bank's head waits in that cycle.

Arms and signal writes
~~~~~~~~~~~~~~~~~~~~~~

An accepted arm holds a slot of the armed table, one single-port
``psu_sram_256x128`` of 256 slots.

============== ====
Slot field     Bits
============== ====
value          64
remote PE      12
8-byte address 44
operation      4
============== ====

The fields use 124 of the 128 bits. An arm is issued once its four beats are
in its port buffer, a slot is free, the arm register is free and the fire
logic does not read the table in that cycle, with the ports in turn. It takes the lowest free slot, its table
word is written at once, and it waits in the arm register for the combining
stage. Four edges after the table write, the slot's map entry (its signal ID)
is written into the spare bits of bank s[2:0], row s[7:3] for slot s. The
bank's read port is taken two cycles before that write, so no count write
meets it.

In the bank the check is accepted if the entry is not armed. It sets the armed
bit and the slot, and the fired bit if the count is already zero. The port
then takes the arm's four beats in consecutive cycles. An update that takes an
armed count to zero sets the fired bit in the same write. Each move to fired
goes to the fire logic, which reads the table at once if it can and otherwise
sets the slot's pending-fire bit. A fired entry ignores later counts that
return to zero, because a put counted after the write was decided and
acknowledged before the write was taken would otherwise fire the slot a second
time.

The fire logic reads the table for a fire of this cycle, or else for the
lowest pending slot, when at most one of its two output entries and a read
in flight is in use, and when fewer than four earlier reads still wait for
their disarm to enter the combining stage. A read goes ahead of an arm's
table write. The table data loads straight into the output buffer that drives
``sig_*``, so the count pipeline never waits for the egress.

The egress takes a write on ``sig_grant``. The slot is marked free in the next
cycle, and in the cycle after that the slot's map entry is read, taking the
bank's read port. The signal ID found there becomes a disarm, which waits in a
pool of four and enters the combining stage as its seventh source. In the
bank it clears the armed and fired bits. An arm for the signal that reaches
the bank before the disarm is refused and is issued again after it, so two
writes of one signal leave in the order of their requests. Pending-fire bits
keep no order, and writes to different signals may leave in any order.

Count sweep
~~~~~~~~~~~

After the core leaves reset the tracker clears the count, armed, fired and
slot fields of rows 0 to 127 of all eight banks together, one row per cycle,
so the sweep takes 128 cycles. The slot map is not cleared, because every map
entry is written before it is read. The table's slot-busy and pending-fire
bits are reset directly. ``ack_ready`` rises with ``sts_ready``, and the store readies two
edges later, after ``cfg_run`` and the slices' ready registers.

Egress
------

The egress grants one source per cycle, and only with a credit in hand. The
tracker's signal writes come first, and the slices' puts are served round
robin, starting after the slice served last. The grant is registered and
follows the stream rule of the Kohatu-PSU interface (section Put and
signal-write streams). The grant registers have a second copy that drives the
select of the transmit multiplexer, so the copy fed back into the decision
does not carry its 650 loads. The granted head is loaded into the transmit
register at the east edge, and with no grant that register loads zero.

The credit counter has 8 bits, is reset to zero and wraps above 255. It counts
``tx_credit`` pulses and is charged from the grant registers one cycle after
the decision. The decision subtracts a grant still in flight, so the late
valids never reach the counter. A credit that arrived while the counter was
still held in reset would be lost for good, so the link returns its first
credit only after it has seen ``ack0_ready`` high. That is after the core has
left reset and the sweep has ended.

Register block
--------------

The register block decodes the AHB-Lite slave port in the ``hclk`` domain. Its
registers are listed in the Kohatu-PSU interface (section Registers). Values
cross to the core by handshake, and status returns through synchronizers, as
described under Clock domain crossings.

Latency
-------

Both bounds are the specification's limits (block implementation
specification, Targets).

.. list-table:: Store beat to put
   :header-rows: 1

   * - Edge
     - Put
     - Increment
   * - 1 to 3
     - port register and crossbar
     -
   * - 4
     - line builder closes the put
     - loaded into the ``upd_valid`` register
   * - 5
     - bypass into the output buffer's ring
     - tracker port buffer
   * - 6
     - head register
     - combining stage, ``upd_taken`` registered
   * - 7
     - held
     - taken pulse registered in the slice
   * - 8
     - released, ``out_valid`` registered
     -
   * - 9
     - grant registered
     -
   * - 10
     - transmit register
     -

The store path takes 10 edges against a bound of 14 (top bench, run
``latency``: 10 cycles). The 4 spare edges are the budget for stations on the
long ingress and egress buses.

========= ===============================================================
Edge      Acknowledgment to signal write
========= ===============================================================
1         acknowledgment port buffer
2         combining stage
3         fire token granted, the head waits in the bank queue
4         bank read
5         read data register
6         add, zero test, write and fire registered
7         armed-table read
8         tracker output register, ``sig_valid``
9         grant registered
10        transmit register
========= ===============================================================

The signal path takes 10 edges against a bound of 13 (top bench, run
``latency``: 10 cycles, and tracker bench, run ``arm_zero``: ``sig_valid`` 8
cycles after the acknowledgment). The 3 spare edges are the budget for
stations on the acknowledgment and transmit paths.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Rate
     - Derivation
     - Measured
   * - slice
     - one beat per cycle
     - Each stage takes one beat per cycle at a crossbar width of 16, and the
       bypass with a six-entry output buffer carries one put per cycle.
     - top bench, run ``single_slice``: 1,000 puts per 1,000 cycles, also
       after a credit stall and after a signal request
   * - four slices
     - one put per cycle together
     - Four slices take four beats per cycle, so they close one put per
       cycle while a put averages four beats or fewer.
     - top bench, run ``workload``: 4,000 beats per 1,000 cycles
   * - egress
     - one 64-byte put per cycle
     - 64 bytes at 1.125 GHz is 72 GB/s.
     - top bench, run ``workload``: 1,000 puts per 1,000 cycles
   * - tracker, spread signal IDs
     - four updates per cycle
     - Eight banks each take one access per cycle, which covers four update
       ports and two acknowledgment ports.
     - tracker bench, run ``workload``: 5,937 updates per 1,000 cycles
   * - tracker, one signal
     - one update per cycle
     - The count loop closes in one cycle through the bypass.
     - tracker bench, runs ``same_signal`` and ``same_signal_all``: 1,693
       and 5,067 updates per 1,000 cycles
   * - tracker, one bank
     - one access per cycle
     - Every update port and acknowledgment port aimed at one bank.
     - tracker bench, run ``ack_bank``: 1,006 updates per 1,000 cycles
   * - tracker, acknowledgments alone
     - one per cycle to one signal or to one bank
     - An acknowledgment group needs a fire token and so waits one cycle in
       the queue, and the next enters beside it. The two ports' groups of one
       signal combine.
     - tracker bench, run ``ack_bank``: one signal 1,000 (one port) and
       2,000 (both ports), 16 signals of one bank 1,000 (one port and both
       ports) per 1,000 cycles; top bench, run ``held_arm`` (``ack_stream``)
       the same
   * - egress, puts limited by acknowledgments
     - one put per cycle
     - The link returns a put's credit after its acknowledgment, so the
       tracker's acknowledgment rate sets the put rate.
     - top bench, run ``workload`` (``ack_return``): 250 puts in every
       window of 250 cycles

Memories
--------

The 21 SRAMs are the kit's macros, each instantiated through a wrapper.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Size (um)
     - Count
     - Use
   * - ``psu_sram_64x256``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 12, three in each slice
     - staging queue
   * - ``psu_rf_128x64``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 8
     - count banks
   * - ``psu_sram_256x128``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1
     - armed table

The kit ships no usable simulation model for these macros, so the project has
its own behavioural models under ``tb/models``, with the kit's pin names. A
read at a rising edge drives the row on the read data after that edge, and the
data holds until the next read. A single-port write leaves the read data
unchanged. On the two-port macro a read of a row written at the same edge
returns the old data, which the tracker never uses because the bypass
supplies that count.

All pins sit on M4 along one edge (west in R0). The Liberty views give 218 ps
from clock to read data and 50 ps of setup and of hold at each input. They
exist at one typical condition only (0.7 V, 25 C), so the same view serves
all corners, derated by the widest spread of the kit's BUFx2 (LVT) between
its corners. Over that cell's delay table SS is 1.20 to 1.52 times slower
than TT and FF 0.70 to 0.83 times as slow, so the SRAMs' delays are taken
at 0.70 (early) and 1.52 (late) of their typical values in every corner,
which gives a read of 331 ps at SS and 153 ps at FF, and their setup checks at
1.52 (76 ps). Their hold checks keep the typical 50 ps, above the 35 to 42 ps
that the FF ratio gives. Any slack at an SRAM pin is an estimate.
The 50 ps of hold needs up to about five buffers on each input, which the
sizes below count.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk``
     - 888.9 ps (1.125 GHz)
     - 10 ns
     - 25 ps
     - 8 ps
     - slices, tracker, egress
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - 60 ps
     - 8 ps
     - register block

The two clocks are asynchronous. In ``shift`` both run at 10 ns from their own
ports with ``scan_en`` held at 1. All corners are timed with 5% derates, early
and late, on cells and nets.

The core clock enters on the north edge at the channel between the slice
columns, runs down it to the middle channel, and from there to the
partitions' clock pins and to the egress. Each partition's tree starts at its
clock pin, and its insertion delay is stated as the mean clock latency of its
registers at the slow corner. It was planned at 250 ps, because a slice's
flip-flops, counted under Outline derivation, need five buffer levels at
about 20 sinks to a leaf buffer and a branching of four above the leaves, and
a level takes about 50 ps. The first slice tree gives 253.7 ps at the slow
corner and 154.3 ps at the fast one (run T11), so the stated insertion delay
of a partition is 250 ps at the slow corner, and the top balances to it.

Most flops sit behind a clock gate (7,636 of the slice's 7,975). A single
gate for a register of 600 flops, with a subtree behind it, left the gated
flops up to 300 ps away from the free ones (run T11). The flow therefore
clones every gate down to one gate for each group of at most 16 flops
whose box has a half perimeter of at most 30 um, placed among them, and
builds the tree from the clock pin to the gates and free flops only. The
bound on the box holds the clock slew at TT under the 60 ps limit: on the
slice's routed tree of R25, gates over up to 30 um of half perimeter gave at
most 46 ps, and those over 40 um gave 51 to 87 ps. A gated flop then stands one gate delay (about 50 ps at the
slow corner) behind its leaf buffer, and the free flops of each leaf go behind
one buffer that stands in for that delay. The clones share the original's
enable and test enable, and their test enables get a buffer tree of their own.

A port budget counts from the mean clock arrival at all the registers of the
level, so a port register clocked after that mean needs hold delay at its
input, and one clocked before it loses setup. After the tree is built, each
leaf driver of a port register that arrives early against the mean, on the
sum of the slow corner's late and the fast corner's early arrival, gets delay
buffers in front of it until it is within 15 ps of that mean (run E44). On
R25's tree the store registers had stood a median 17 ps after the mean of
the port registers at SS and the grant registers 34 ps before it.

The slice's port registers are left to the placer. Held at their pins
through global placement, the store and put registers with the store
inputs' hold buffers overflowed global route at the pin edges (runs R46 and
R51). Two are held within 10 um of the east edge: ``out_valid`` and
``out_next_valid``, whose registers drive only their pins, and whose
register the placer had put 176 um from its pin among the grant logic (run
S26).

The store inputs may change at the mean clock arrival, so at FF their port
registers need some 35 ps of data delay: the register's late and the
reference's early clock path (5% derates each), 8 ps of hold uncertainty and
the flop's hold time, against 14 ps from the port buffer. Timing repair gave
each input two or three BUFx2, some 2,000 in all, and those crowded the west
edge. Each store register therefore gets one delay cell of the kit's HB
family in front of its D pin once the tree is built, the smallest whose fast
delay lifts hold to 15 ps while setup at SS keeps 15 ps, and the cells are
kept from the resizer (``flow/port_hold.tcl``). On R60's tree the 658 cells
took the store inputs' hold from -51.4 ps to -9.3 ps (median +3.4 ps), with
setup at +12.9 ps or better, and the hold repair that follows placed 1,217
buffers in the whole slice (R54: 2,734). In the slice's own sign-off (S62) the
store inputs then meet setup and hold. At the top they do not: there a store
register's clock also runs through the top's tree, about 290 ps at FF
against the slice's own 165 ps, so the 5% derates take some 12 ps more, and
S64 reads -23.3 ps at the top's store ports (flat timing F65: -38.5 ps). The
margin that the cells are sized for has to cover that difference, within a
setup window that left the cells a median of 25 ps at SS.

The grant arrives 420 ps into the cycle. The output buffer decodes its next
state for both values of the grant ahead of it: the counters, the read
pointer, the put-valid registers, the one-hot read select of each of the 17
select copies and the enable of each of the head register's 17 clock gates,
one for each data word and one for the mask and header. The grant then only
picks between two settled values at each of those registers and gates. Each
pick is an instance of ``psu_slice_pick``, which synthesis maps one instance
at a time and flattens afterwards, so that no two registers share a pick and
each pick can stand beside its register. With the read pointer's multiplexer
and one-hot decoder behind the grant and one head gate (R60), the cone was
the slice's worst path: -137.2 ps at placement before repair, -196.5 ps after
global route and -230.8 ps in sign-off (S62), because the multiplexer stood
150 um from the pin and fed 17 select copies and 41 gate clones spread over
the output buffer. With the picks (R68) placement reads -26.6 ps before
repair and +5.7 ps after it. The change keeps the function. The benches,
coverage and mutants pass on it at the slice and the top; the two RTL
versions were not compared formally.

The SRAM clock pins hang on the register tree, not on a separate macro tree,
because a macro tree clocks the SRAMs early and adds to the hold repair at
their inputs. Each SRAM clock pin has a buffer of its own beside the pin, a
copy of the nearest flop's leaf buffer, driven from that leaf's parent net.
On the leaf net itself, the pin's 125 ps of wire made the SRAM later than the
flops that write it.

The top's tree is built for the top's own registers only. On one tree with
the partition pins, the tree builder clocked the top's registers 465 ps after
a slice's pin, well past the slice's registers (run T19). The partitions'
clock pins are therefore kept off the tree builder's net. Once the top's tree
is built, each partition pin gets a buffer beside it on the clock port's net,
and that net is buffered every 50 um with LVT buffers. A partition's
registers stand at its pin's latency plus its insertion delay, which its
timing view gives as the mean of the clock pin's minimum and maximum clock
tree path. Delay buffers in front of the root buffer of the top's tree, or in
front of a partition pin, then bring the two together. The top's tree speeds
up more from the slow corner to the fast one than a partition's tree does, so
the balance is struck on the sum of the slow corner's late arrival and the
fast corner's early arrival, and each corner keeps half of the difference.
Flat timing then checks the result.

Measured insertion delays, the mean of each view's minimum and maximum clock
tree path to the level's own registers (the timing views written from the
routed layouts):

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - FF
     - Run
   * - ``psu_slice``
     - 242.6 ps (R134: 249.1 ps; R60: 234.9 ps; R25: 252.8 ps)
     - 156.5 ps (R134: 161.6 ps; R60: 156.1 ps; R25: 165.0 ps)
     - R149
   * - ``psu_tracker``
     - 226.4 ps
     - 148.9 ps (R50: 148.0 ps)
     - R148 (R124 the same)
   * - ``kohatu_psu`` (``clk``, its own registers)
     - 252.1 ps (R139: 264.9 ps; R63: 249.6 ps; R49: 267.8 ps)
     - 147.1 ps (R139: 154.2 ps; R63: 146.8 ps; R49: 155.2 ps)
     - R153

These are the targets that the top's branches are balanced to: each
partition's registers stand at its pin's latency plus its insertion delay,
and the top brings its own registers and each partition pin to the latest of
those sums (SS late plus FF early) with delay buffers of about 20 ps of sum
each. The interfaces need both ends within the slack that their budgets
leave: a skew s between the registers at the two ends moves s of the cycle
from one side's budget to the other's, in setup at SS and in hold at FF. The
levels close hold with 0 ps (slice, top) and 10 ps (tracker) of margin, so
flat hold bounds the skew first; the flat check holds every interface to 60
ps (about 7% of the period) as the project's own bound, and F65 measured 1
of 38 interfaces over it, 60.5 ps at ``u_slice3``'s put stream (F56: 27 of
38, worst 83.8 ps inside R25's slice).

The partition clock offsets are derived by
``scripts/derive_partition_offsets.py`` from the port-register skew report
and the flat hold report of the layout before. An offset shifts a
partition's registers by 0.742 of it at SS (measured between the slices of
P191, whose offsets differed by 75 ps), and the mean arrival that the input
budgets count from moves by the register-weighted shifts. The script picks
the offsets with the largest worst margin over the 60 ps bound and the hold
of the abutted store and acknowledgment inputs at FF. On R187 (P191, F190)
they are ``u_slice0`` and ``u_slice1`` -110 ps, ``u_slice2`` and
``u_slice3`` -35 ps and ``u_tracker`` -50 ps, with a worst margin of
-20.7 ps (the tracker's update port skew) against -42.7 ps with the offsets
before. No whole-partition offsets meet both the bound and the store
inputs' hold: the store port registers of ``u_slice0`` and ``u_slice1``
stand late within their slice, so those slices must lead the others, and
the interfaces between them then spread beyond the bound. P208 on R202
measured 13 of 38 interfaces over 60 ps, worst 81.2 ps, as the model
predicted, and F209 flat hold -8.4 ps at those store inputs. Meeting both
needs the store port registers' own clock arrival inside the slice moved,
which is 49 ps after the slice's reference register at FF (S154).

Hold inside a partition reads a few picoseconds worse in flat timing than at
the partition alone. The tracker therefore closes hold with 10 ps of margin
beyond the uncertainty (planning estimate). The slice closes hold with no
margin, because at its pin edges the margin's 5,606 hold buffers overflowed
global route by 2,820 tracks (runs R13 and T17), and flat timing judges the
paths across its boundary. The top closes hold with no margin. Its store and
acknowledgment port nets abut the partition pins, so they take no repair
buffer, and their hold belongs to the partitions' port budgets. Across a
partition interface, the registers at both ends must be within 60 ps of each
other in flat timing.

Wide registers, such as the slice's port register, crossbar stages, output
buffer entries and arm register and the tracker's signal-write buffer, are
clocked through ``psu_clock_gate``. Its test input is
``scan_en``, so gated flops shift in ``shift``.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - ``IDLE_CYCLES`` copy
     - ``hclk`` to ``clk``
     - Toggle handshake. The value is held, and not reset, while the request
       toggles through ``psu_sync``, and the core returns the request as
       acknowledge.
   * - ``UNDERFLOW`` clear
     - ``hclk`` to ``clk``
     - Four-phase handshake through ``psu_sync``. The core turns the rising
       request into one pulse of ``cfg_underflow_clear``. A toggle would not
       do, because ``hresetn`` clearing a toggled request would look like a
       new clear to the core.
   * - ``CORE_READY``, ``UNDERFLOW``, ``BUSY``
     - ``clk`` to ``hclk``
     - Levels, each from a register in the core, through ``psu_sync``.
   * - ``UNDERFLOW_ID``
     - ``clk`` to ``hclk``
     - Held in the core while the flag is set, and captured one cycle after
       the synchronized flag is high.

Either domain can be reset alone, and a handshake cut short by one side must
not hang the other. The core's acknowledges are not reset, so they follow the
requests through a core reset. After ``hresetn`` the register side starts no
copy or clear for four ``hclk`` cycles, which is long enough for an
acknowledge still in flight to arrive. The register side copies
``IDLE_CYCLES`` again whenever the synchronized ``CORE_READY`` rises. That
includes the end of ``hresetn`` while the core runs, because the register
side then sees ``CORE_READY`` rise from its reset value.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Path
     - Enters and leaves
   * - ``rst_n``
     - ``psu_reset_sync`` (two stages), a reset station for each partition and
       one for the top's core logic, and in each slice one more register
     - at the fourth ``clk`` edge after ``rst_n`` changes, and at the fifth
       for a slice apart from its ``in_ready`` register
   * - ``hresetn``
     - used directly as a synchronous reset of the register block
     - at the next ``hclk`` edge

Every register resets synchronously or not at all, because no ASAP7 scan flop
has an asynchronous reset. A slice registers its reset pin once more, because
the reset arrives from a station in the top region over the middle channel.
Its ``in_ready`` registers also take the pin directly, so the store port
closes an edge earlier. ``hresetn`` is not synchronized, because AHB-Lite
releases it on an ``hclk`` edge and a master may start a transfer on the next
edge. After a core reset, the store and acknowledgment readies stay low
through the count sweep, the credit counter starts at zero, and the link's
credit and acknowledgment state is reset with ``rst_n`` as well. What a reset
of one domain alone does is given in the Kohatu-PSU interface (section Reset).
Each domain's reset is tested alone, in mid-traffic, and with an access in the
first cycle after it ends (top bench, runs ``core_reset`` and
``fabric_reset``, and tracker bench, run ``reset``). The top bench measures
132 cycles from the release of ``rst_n`` to ``ack0_ready`` high (run
``core_reset``).

Scan
----

Scan shifts at 100 MHz in the ``shift`` mode, with ``scan_en`` held at 1 and
both clocks running. Every flop is swapped for an ``SDFH`` of the same size
and flavour before placement, and the chains are stitched by location at the
start of the clock-tree stage. ASAP7's ``SDFH`` has only a ``QN`` output, and
the chains run from ``QN`` to the next ``SI`` with no inverter between, so
every flop inverts. A chain of N flops delivers at ``scan_out`` the bit
shifted in N shifts earlier, inverted when N is odd. Where a partition chain
is part of a top chain, the lengths add.

Each partition has four chains, ``scan_in[k]`` to ``scan_out[k]``, equal to
within one flop. The flops are split into four sectors by angle about the
scan pins, and each sector is stitched out and back through rows, so a chain
starts and ends near its pins. A buffer drives each ``scan_out`` from the
last flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
   * - ``psu_slice``
     - 4
     - 1994, 1994, 1994, 1993 (run T11)
   * - ``psu_tracker``
     - 4
     - 1361, 1361, 1361, 1360 (run T12)
   * - ``kohatu_psu``
     - 8
     - chains 0 to 3 one slice each and up to one of the top's own ``clk``
       flops (7,975 or 7,976), chain 4 the tracker's chains 0 and 1 (2,722),
       chains 5 and 6 a tracker chain with 346 and 347 of the top's own
       ``clk`` flops (1,707), chain 7 the 56 ``hclk`` flops of the register
       block (run R30)

A flop's clock domain is found by tracing its clock pin through buffers,
inverters and clock gates to ``clk`` or ``hclk``. The top's own ``clk`` flops
go behind the partition chain whose last scan output is nearest, between that
output and the chain's ``scan_out``, and outputs less than 20 um apart share
their flops so that the shorter chains take more. Every partition scan input
therefore keeps the connection that the RTL gives it, and the top's flops
change only what the ``scan_out`` ports see. No chain mixes the two domains, and no chain ends on a synchronizer's
first stage, so the value unloaded never comes straight from a flop that
sampled an asynchronous input. The test input of ``psu_clock_gate`` is
``scan_en``, so gated flops shift.

The stitching step fails on a flop left off the chains or with ``SI`` on its
own ``QN``, on a test enable not driven from ``scan_en``, on a chain that
crosses domains and on a chain that ends on a first stage. It reports each
chain's length, parity, end flops and wire. The shift simulation
(``scripts/scan_shift.sh``) runs the netlists in Icarus Verilog with the
kit's cell models, shifts a random stream for the longest chain's length plus
128 cycles, and checks every ``scan_out`` against the length and polarity in
the report. It is zero-delay, so shift timing and hold are left to the
``shift`` mode of the timing sign-off.

Floorplan
---------

The die is a rectangle of about 2.5:1, long from west to east, because the SM
fabric and the link layer sit on opposite sides. The first estimate is 460 by
185 um. It is replaced by the outline derived below and then by measured
areas after the first synthesis and global route.

.. list-table::
   :header-rows: 1

   * - Place
     - Content
   * - west column, north and south
     - ``u_slice0`` (R0) and ``u_slice1`` (MX), west edges at the die's west
       edge
   * - second column, north and south
     - ``u_slice2`` (R0) and ``u_slice3`` (MX)
   * - east of the second column
     - top region, a strip at full height that widens to the east edge above
       the tracker. It holds the egress, the transmit register (transmit pins
       on the north part of the east edge), the register block (AHB-Lite pins
       on the north edge), and the reset synchronizer (``rst_n`` on the
       north edge above the strip). The reset stations stand in the top
       region above the tracker's north-west corner. The placer put those
       of ``u_slice0`` and ``u_slice1`` in the middle channel, where the
       top's tree reached them 139 ps after the mean of its registers at
       SS on R37's placement parasitics (E45; 131.5 ps in sign-off run
       S39), so the flow moves them beside the others once global
       placement is done. Held there through global placement, they changed
       the placer's result and global route overflowed at the tracker's
       north-west corner (runs R32 and E45).
   * - south-east corner
     - ``u_tracker``, acknowledgment pins on its east edge at the die's east
       edge

Store ports 0 and 1 enter ``u_slice0`` and ``u_slice1``. Store ports 2 and 3
cross the feedthroughs of ``u_slice0`` and ``u_slice1`` into ``u_slice2`` and
``u_slice3``. The puts of ``u_slice0`` and ``u_slice1`` cross the feedthroughs
of ``u_slice2`` and ``u_slice3`` into the top region, and the grant returns on
the feedthrough's return wire. Every store or put therefore crosses one
feedthrough, and all four slices see the same latency. A feedthrough is
buffered wire with no register. M7 runs north to south in ASAP7, so no bus can
cross a partition from west to east over the top.

Slice floorplan
~~~~~~~~~~~~~~~

The three staging SRAMs stand in a row along the master north edge, mirrored
in alternation (MY, R0, MY). The first two face each other across the pin
channel and the last two stand back to back, and every pin edge faces an open logic channel of about 15 um. Gaps too narrow for a pin
channel are blocked. The feedthrough band runs along the master south side.
It holds no macro and no logic other than the feedthrough's repeaters, because
the SRAMs block M1 to M4 and the feedthrough cannot share the slice's own
tracks.

Each feedthrough bit has two repeaters (BUFx6f) fixed in the band, one near
the edge of its input pin and one at half the slice's width. The bits take
the band's rows in the order of their pins' heights, about seven to a row.
The entry repeaters stand in a staircase from 2 um to 50 um inside the west
edge, the higher the pin the further east, so that the wires from the pins
turn down into the band over that width without crossing. Packed within 6 um
of the edge, they overflowed global route by 142 tracks there (trial T110).
At SS the worst bit as routed takes 209.7 ps from pin to pin against its
240 ps: 40.6 ps on the wire to the entry repeater, 51.4 ps through it and on
to the middle one, and 117.8 ps through the middle one and its 34.1 fF to
the east pin, the longest segment at about 100 um plus the rise to its pin
(trial T112). Placed and repaired freely, the bits ended behind a BUFx2
driving 119 um and a BUFx2 driving 74 um, 282 ps from pin to pin (run
T105).

The band carries 659 wires (658 forward and one return) on the M4 and M6
tracks, at three quarters of the tracks that the M6 supply straps leave free.
The straps are planned as in the kit's standard grid, a pair of 0.288 um wires
every 5.4 um.

* M4 gives 1 / 0.048 um = 20.8 tracks per um.
* M6 gives 1 / 0.064 um = 15.6 tracks per um. The straps take 14% of them,
  leaving 13.4.
* Three quarters of 34.2 tracks per um is 25.7 wires per um, so 659 wires need
  25.6 um, and the band is 26 um tall (planning estimate, checked by the
  first global route of the slice).

The west edge carries ``in_*`` interleaved with ``ft_in`` and ``ft_ret_out``,
and the east edge ``ft_out`` and ``ft_ret_in`` interleaved with ``out_*``, over
one common span at matching heights. ``ft_out`` takes the heights of ``in_*``
and ``out_*`` those of ``ft_in``. The east pins of ``u_slice0`` therefore face
the west pins of ``u_slice2`` across the 12 um channel, and each crossing is a
straight wire, with one abstract serving both columns. Each pin takes one M4
or M6 track, so the 1,318 pins of an edge need 1,318 / 34.2 = 38.4 um. The
span starts at the master south corner and covers the band and the logic
above it, where wires fan between the pins and the band. The update port,
clock, reset, scan and configuration pins sit on the master south edge on M5,
which the band does not use.

Tracker floorplan
~~~~~~~~~~~~~~~~~

The count banks stand in four pairs mirrored back to back, pins outward toward
the count logic, in two columns of two pairs. The armed table stands at the
tracker's west side with its pins facing east. Gaps too narrow for a pin
channel are blocked. The update and signal-write pins face the top region on
the north and west edges.

Channels and top region
~~~~~~~~~~~~~~~~~~~~~~~

Channels between partitions are at most 12 um wide and hold repeaters only.
The middle channel between the slice rows carries the update ports, clocks,
resets, scan and configuration of the four slices, about 240 wires against 328
usable M4 and M6 tracks. The top region is placement area for the top's cells,
not a channel. Its strip is set by the put streams of ``u_slice3`` and of
``u_slice1`` (through ``u_slice3``), 1,318 wires that turn north to the egress
on the strip's own vertical tracks, since no horizontal layer of the top may
cross a partition. On M3, M5 and M7 at three quarters of the tracks that is
27 um, and the strip is 30 um wide. Held to a channel's 12 um, it gave 48,771
tracks of global-route overflow where those wires turn (run R22). The strip's
part beside the tracker, below the top region above it, carries those wires
only: like the channels it is a soft placement blockage, which keeps the
placer's own cells out and lets repair buffers in. Where the placer filled it
(445 cells between 60 and 100 um in R49's first placement), global route
overflowed by 2,833 tracks at the tracker's north-west corner; kept free,
none (R49). Beside the tracker the strip is therefore a channel 29.952 um
wide, which misses the 12 um limit and is listed as a miss.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Pins
     - Supply
   * - ``psu_slice``, ``psu_tracker``
     - M1 to M6
     - west and east edges on M4 and M6, north and south edges on M5
     - M1 and M2 rails, straps on M5 and M6, supply pins on M6
   * - ``kohatu_psu``
     - M1 to M7, only M7 over the partitions
     - M4 and M6 on the west and east edges, M5 on the north edge, none over
       a partition except where it meets the partition's own pin
     - grid on M8 and M9, via stacks to the partitions' M6 straps

Outline derivation
~~~~~~~~~~~~~~~~~~

All figures in this section are planning estimates. About a quarter of the
cells in a slice are flip-flops: the input register, three stage registers of
about 650 bits, the 2,592-bit output buffer and about 200 control flops, some
5,400 in all. The tracker's port buffers, bank pipeline registers and per-slot
bits come to a similar share. The slice as built holds more flip-flops than
that (a skid entry, the open and closed puts and a six-entry output buffer of
3,552 bits), so the outline is derived again from the first synthesis. A scan flop (``SDFHx1``) takes 0.36 um2, and with
the fractional sizes barred the other cells take about 0.09 um2, so a cell
takes 0.16 um2 on average. Utilization counts cell area over the core less
macros, halos of 2 um and the band.

.. list-table::
   :header-rows: 1

   * - Item
     - ``psu_slice``
     - ``psu_tracker``
   * - cells at 0.16 um2
     - 21,000 cells, 3,360 um2
     - 19,000 cells, 3,040 um2
   * - placement area
     - 3,360 / 0.48 = 7,000 um2
     - 3,040 / 0.54 = 5,630 um2
   * - macros
     - 3 x 33.25 x 46.8 = 4,668 um2
     - 8 x 8.36 x 33.6 + 16.72 x 84 = 3,652 um2
   * - halos
     - 287 um of open macro edge, 574 um2
     - 604 um of open macro edge, 1,208 um2
   * - height
     - 96 um for a die of 2.5:1, at least 46.8 + 2 + 38.4 = 87.2 um (SRAM
       row, halo, pin span)
     - 88 um, the armed table and its halos
   * - width
     - (7,000 + 4,668 + 574) / (96 - 26) = 175 um
     - 10,489 / 88 = 119 um

The die is then 2 x 96 + 12 = 204 um tall and 2 x 175 + 12 + 30 + 119 = 511
um wide. The first estimate of 460 by 185 um corresponds to 0.10 um2 a cell
with slices 87 um tall. Each 0.01 um2 on the average cell adds about 6 um to a
slice and 4 um to the tracker, so about 17 um to the die. The top region has
about 20,000 um2 for the top's 12,000 cells, so its size is set by wiring, not
by its cells.

Measured outline
~~~~~~~~~~~~~~~~

The outline at RTL freeze follows from the first synthesis of the frozen RTL
and the utilization targets above. Standard-cell area counts the scan flops
that replace the plain ones before placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Synthesized area
     - Standard-cell area with scan
     - Utilization
     - Die
   * - ``psu_slice``
     - 28,456
     - 4,373.9 um2
     - 4,955.3 um2
     - 48.0%
     - 197.760 x 109.032 um
   * - ``psu_tracker``
     - 31,415
     - 4,069.6 um2
     - 4,466.4 um2
     - 53.9%
     - 139.776 x 100.008 um
   * - ``kohatu_psu`` (own logic)
     - 4,068
     - 539.1 um2
     -
     -
     - 577.152 x 230.040 um

The slice's height is fixed at 109.032 um by its SRAM row, halo and pin span,
and its width follows from the utilization. The die is then two slice rows and
the middle channel tall, 2 x 109.032 + 11.928 = 229.992 um, or 230.040 um on
the row grid. Its width is two slice columns, the channel between them, the
strip and the tracker, 2 x 197.760 + 11.904 + 29.952 + 139.776 = 577.152 um.
The die is 2.51:1 and 132,768 um2 (0.133 mm2). Both channels are under the 12
um limit, and the strip under its 30 um, because the partition origins stay
on the 0.192 um track grid.

Cells added after freeze would widen the slice, since its width follows from
its cell area: the grant's picks (commit 3e0c569) made it 198.528 um wide and
the die 133,128 um2 (run R99), over the die-area goal of 133,000 um2. The
slice is therefore held at its freeze width of 197.760 um, and its utilization
rises with the added cells instead (48.8% after placement, leaving out the
band's repeaters, in trial T112).

The tracker's width followed its cell area in the same way: the deeper bank
queues and the increment rank (commit 5e7b5f4) made it 145.344 um wide and
the die 582.720 x 230.040 um, 134,060 um2 (R163 and the top on it, R167;
sign-off S173 failed the die-area goal). The tracker is therefore held at its
freeze width of 139.776 um as well, and its utilization rises with the added
cells: 57.4% of the free core from the synthesized netlist at the
floorplan, against the starting 54%. Its channels between bank columns are
26.48 um.

Power grid and IR drop
----------------------

The partitions have M1 and M2 rails and straps on M5 and M6, with their supply
pins on M6. The top's grid is on M8 and M9 and reaches the partitions' M6
straps through via stacks. The top is fed where the parent's bumps land, at a
50 um pitch, and each bump is modelled as the M9 strap segments under its pad
rather than one point.

In a partition every end of an M2 rail lies within 2.0 um of a via that
joins it to the M5 straps, and every rail has such a via. In the tracker the
M5 pairs stand every 2.7 um, and a pair stands 0.12 um inside the rows' end
at each macro halo and at the core's east edge, so that the clock-tree
leaves, which line those edges, draw from both sides. The floorplan check
(``scripts/check_floorplan.sh``) measures the rail ends on each partition's
placed database.

The static drop limit of 2% per rail is shared between the levels, because
their drops add. IR analysis runs at the typical corner (0.7 V).

=========== ======= =======
Level       Share   At 0.7 V
=========== ======= =======
partition   0.4%    2.8 mV
top         1.6%    11.2 mV
total       2.0%    14 mV
=========== ======= =======

The top's share is measured with each partition's current drawn along its M6
supply pins, where the partition's grid delivers it. The sign-off tool's ir
check draws a hardened block's whole current at the midpoints of its pin
shapes, each tied to one node, which reads about four times the drop at the
tracker's pins (6.09% and 5.79% in run S29 against 1.58% and 1.28% spread,
on R27). The project's own drop check (``scripts/check_top_ir.sh``)
reproduces the lumped figure within 0.02% and stands in for the top's share
until the tool spreads a block's current.

IR analysis takes 3 mW for each ``fakeram7_64x256`` and ``fakeram_256x128``
and 1.5 mW for each ``fakeregfile_128x64``. That is 9 mW in a slice, 15 mW in
the tracker and 51 mW in all 21 macros.

Threshold voltage mix
---------------------

Flip-flops, ties, taps and clock buffers are LVT, and logic is mapped on LVT,
RVT and SLVT. LVT is unrestricted, and SLVT must stay at most 32% of the cells
at each level. The share is counted on each final netlist by the project's
own check.

Partition port budgets
----------------------

A budget is the delay allowed outside a port, counted from the mean clock
arrival at the registers behind it, in the ``func`` mode. Every port has
2,000 ps in ``shift``. The top-level budgets are the specification's limits,
apart from the scan ports.

.. list-table:: Top level
   :header-rows: 1

   * - Port group
     - Budget in
     - Budget out
     - Derivation
   * - ``st0_*`` to ``st3_*``
     - 400 ps
     - 400 ps
     - specification's limit, the SM-side FIFOs abut the west edge
   * - ``tx_*``
     - 440 ps
     - 440 ps
     - specification's limit, the link layer is one partition away
   * - ``ack*``
     - 450 ps
     - 450 ps
     - specification's limit, the link layer is one partition away
   * - AHB-Lite (``h*``)
     - 900 ps
     - 900 ps
     - specification's limit, on ``hclk``
   * - ``scan_in``, ``scan_out``
     - 300 ps
     - 300 ps
     - the top's own figure, scan is timed in ``shift``

The partition budgets share one core cycle (888.9 ps less 25 ps of
uncertainty, 863.9 ps) between a partition, the top and the next partition.
They are planned with 20 ps for a crossing of a channel or of the top's edge
strip, 240 ps from pin to pin through a slice's feedthrough, and 400 ps for
the wires of about 400 um between the slices and the tracker. A port's budget
is then the sum of the delays outside it, and what is left of 863.9 ps is the
partition's own.

.. list-table:: Slice (``psu_slice``)
   :header-rows: 1

   * - Port group
     - Budget in
     - Budget out
     - Derivation
   * - ``in_valid``, ``in_signal``, ``in_beat``
     - 680 ps
     -
     - 400 at the die edge, 20 to ``u_slice0``, 240 through its
       feedthrough and 20 across the channel to ``u_slice2``. The slice keeps
       183.9 ps to its port register.
   * - ``in_ready``
     -
     - 723.9 ps
     - The slice drives it within 140 ps. 20 ps of channel bring it to
       ``ft_ret_in`` of the western slice at 160 ps.
   * - ``ft_in``
     - 420 ps
     -
     - A store stream arrives after 400 at the die edge and 20 to the slice,
       a put stream at 220 ps.
   * - ``ft_out``
     -
     - 203.9 ps
     - 420 plus 240 through the feedthrough gives 660 ps
   * - ``ft_ret_in``
     - 160 ps
     -
     - ``in_ready`` or the grant, 140 at the driver and 20 of channel
   * - ``ft_ret_out``
     -
     - 463.9 ps
     - 160 plus 240 through the feedthrough gives 400 ps
   * - ``out_valid``, ``out_next_valid``, ``out_data``, ``out_mask``, ``out_header``
     -
     - 663.9 ps
     - The slice drives them within 200 ps. 20 of channel reach ``ft_in`` of
       the eastern slice at 220, 240 through it reach the top at 460, and
       403.9 ps are left to the egress.
   * - ``out_grant``
     - 420 ps
     -
     - the grant register within 140, 20 to ``ft_ret_in`` of the eastern
       slice, 240 through it and 20 back across the channel
   * - ``upd_valid``, ``upd_kind``, ``upd_data``
     -
     - 663.9 ps
     - The slice drives them within 200 ps, and 400 ps of wire reach the
       tracker.
   * - ``upd_taken``
     - 600 ps
     -
     - 200 in the tracker and 400 of wire
   * - ``cfg_run``, ``cfg_idle_cycles``
     - 500 ps
     -
     - from registers in the top region
   * - ``sts_busy``
     -
     - 600 ps
     - to a register in the top region
   * - ``rst_n``
     - 250 ps
     -
     - from the slice's reset station, which stands with the others in the top
       region above the tracker, about 370 um from the pins of ``u_slice0``
       and ``u_slice1``. The 250 ps covers the station's clock-to-output delay
       and the buffered wire to the pin.
   * - ``scan_in``, ``scan_out``
     - 500 ps
     - 500 ps
     - scan paths in ``func``, which only need to be safe

.. list-table:: Tracker (``psu_tracker``)
   :header-rows: 1

   * - Port group
     - Budget in
     - Budget out
     - Derivation
   * - ``upd_valid``, ``upd_kind``, ``upd_data``
     - 600 ps
     -
     - 200 in the slice and 400 of wire
   * - ``upd_taken``
     -
     - 663.9 ps
     - The tracker drives it within 200 ps, and 400 ps of wire reach the
       slice.
   * - ``ack_valid``, ``ack_data``, ``ack_ready``
     - 470 ps
     - 470 ps
     - 450 at the die edge and 20 to the tracker, which stands against the
       east edge
   * - ``sig_valid``, ``sig_next_valid``, ``sig_data``, ``sig_header``
     -
     - 663.9 ps
     - The tracker drives them within 200 ps, to the egress in the top
       region beside it.
   * - ``sig_grant``
     - 300 ps
     -
     - from the egress grant register beside the tracker
   * - ``sts_ready``, ``sts_underflow``, ``sts_underflow_id``
     -
     - 600 ps
     - to registers in the top region
   * - ``cfg_underflow_clear``
     - 500 ps
     -
     - from a register in the top region
   * - ``rst_n``
     - 250 ps
     -
     - from the tracker's reset station
   * - ``scan_in``, ``scan_out``
     - 500 ps
     - 500 ps
     - scan paths in ``func``, which only need to be safe

The store port's ready reaches the die edge of ``st2_ready`` and
``st3_ready`` at 420 ps (140 in ``u_slice2``, 20, 240 through ``u_slice0`` and
20), which leaves 443.9 ps against the 400 ps limit. The budgets stand in each
partition's constraints and its sign-off configuration.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - Size limit (``cells``)
     - Largest synthesized size that passes
   * - ``psu_slice``
     - 4
     - 21,000 each
     - 28,000
     - 42,000
   * - ``psu_tracker``
     - 1
     - 19,000
     - 25,400
     - 38,100
   * - ``kohatu_psu`` (own logic and stations)
     - 1
     - 12,000
     - 16,000
     - 24,000

As placed, the block has about 115,000 cells and 21 SRAMs. The size check
allows 1.5 times the limit, which is twice the planned size. The crossbar
width moves the slice most. Hold repair at the SRAM inputs is the largest
unknown. At the worst case of five buffers an input it adds about 4,000 cells
to a slice (792 inputs) and 6,400 to the tracker (1,290 inputs), which the
size limits still cover. These were the planned sizes; the measured ones
follow.

.. list-table:: Measured sizes (cells without taps and fill)
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized at RTL freeze
     - Synthesized now
     - Routed
     - Run
   * - ``psu_slice``
     - 21,000
     - 28,456
     - 28,895
     - 34,871 each
     - R162 (S165)
   * - ``psu_tracker``
     - 19,000
     - 31,415
     - 33,669
     - 35,337
     - R163 (S166)
   * - ``kohatu_psu`` (own logic)
     - 12,000
     - 4,063
     - 4,063
     - 5,409
     - R113 (S115)

As routed, the block holds 178,103 cells (four slices, the tracker and the
top's own, runs R108, R80 and R113, as sign-off counts placed cells), against
the brief's estimate of about 115,000 cells, and 21 SRAMs. What makes each
differ from the first estimate:

* The slice: synthesis of the 16-lane crossbar and the six-entry output
  buffer with its 17 read-pointer copies came to 28,456 cells, 4,356 of them
  buffers; placement, the clock gate clones (one for each 16 flops), the
  tree and the repairs add about 4,100, among them 658 store hold cells and
  1,217 hold buffers (R60). The grant's picks (commit 3e0c569) added 290
  cells to synthesis, and the two ECO rounds' hold and repair buffers on the
  routed slice bring it to 34,987 (R108; 34,803 after one round in R94).
* The tracker: the banks, the combining stages and the signal-write buffer
  synthesized to 31,415 cells with 5,443 flops; routing adds 1,331 (R80).
  The third queue entry of each bank and the rank that puts increments
  first bring synthesis to 33,669 cells with 5,683 flops, and 35,337 as
  routed (R163).
* The top: it was planned with pipeline stations on the long buses, and
  none has been added (the store ports abut the slices, and the streams run
  through the slices' feedthrough bands), so its own logic is the egress,
  the register block, the reset stations and the configuration copies:
  4,063 cells at freeze, 5,150 routed in R63, 5,470 in R99 and 5,409 in R113, whose flow
  also places repeaters at the partitions' pins (the difference was not
  broken down).

Verification
------------

A reference model of the transactions, in SystemVerilog, was written before
the RTL and is shared by both benches. For a sequence of store beats, update
beats, acknowledgments and credits it gives the puts and signal writes that
must leave, with the order rules of the Kohatu-PSU interface. A signal write
is checked against the puts that the interface says it must cover, which is
necessary but not exact, because the interface leaves the rest free.

The top-level bench is self-checking, written from the interface by someone
other than the RTL's author, and tests the slices where they stand. The
tracker has a bench of its own, which drives its ports as the slices and the
egress would. Both run each named run from ``+test=NAME``, and the runs are
listed in the design descriptions.

.. list-table:: Top bench (``kohatu_psu_tb``)
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - All four ports busy with four-beat puts, then mixed traffic with
       signal requests for activity. Then, on a fresh core with a pool of
       255, all four ports stream full lines, the first 600 puts to one
       signal and the rest spread, while the link acknowledges each put 100
       cycles after it leaves and returns its credit once the acknowledgment
       is taken (``ack_return``); every window of 250 cycles must hold 250
       puts. Prints ``egress_puts_per_1000_cycles``,
       ``ingress_beats_per_1000_cycles`` and
       ``ack_return_puts_per_1000_cycles``.
   * - ``latency``
     - Lone full lines and four-beat lines on each port, and requests whose
       last acknowledgment arrives long after the arm. Prints
       ``store_latency_cycles`` and ``signal_latency_cycles``.
   * - ``core_reset``
     - Core reset alone in mid-traffic with acknowledgments held, a second
       reset during the sweep, a store on every port and two acknowledgments
       (one below zero, one of count 0) taken in the first cycle of their
       readies, ``STATUS`` read through the reset, requests on signals
       counted before the reset, and the core's ``IDLE_CYCLES`` restored.
       Prints ``release_to_ready_cycles``.
   * - ``fabric_reset``
     - Fabric reset alone in mid-traffic, a write and a read of
       ``IDLE_CYCLES`` in the first cycle after ``hresetn``, and a second
       fabric reset that returns ``IDLE_CYCLES`` to 8 in the core.
   * - ``signal_loop``
     - Put, request, put, request on one signal from two slices at once, and
       two slices arming one signal a cycle apart.
   * - ``same_line``
     - One line with alternating signal IDs and PEs, with the first signal's
       acknowledgments held, so that the second signal is written and the
       first is not.
   * - ``credits``
     - The pool spent while puts queue and signals fire, two requests for one
       signal (set 1, then set 2) from one port and from two ports with no
       credit in hand, and credits withheld at random.
   * - ``credits_early``
     - A pool of 24 returned from the first allowed cycle, every credit
       used, and a pool of 255 after a core reset.
   * - ``single_slice``
     - One slice with a full line every cycle, also after a credit stall and
       after a signal request. Then, on a fresh core with a pool of 255, the
       slice again with every put acknowledged singly on either port 1 to 4
       cycles after it leaves (``lone_slice_acks``), and a stream of full
       lines into bank 7 from port 0 beside a count-zero request and four
       puts with their requests on other signals of that bank from port 1
       (``bank_wait``), each of whose writes must leave within 64 cycles
       while the stream goes on. Then the stream into bank 4 acknowledged two
       at a time, as one acknowledgment of count 2 or as two of count 1 in one
       cycle, beside four count-zero requests on other signals of that bank
       (``ack_pairs``), under the same bound. Prints three ``single_slice``
       figures, ``lone_slice_acks_puts_per_1000_cycles``,
       ``bank_wait_request_to_write_cycles``,
       ``bank_wait_ack_to_write_cycles`` and
       ``ack_pairs_request_to_write_cycles``.
   * - ``held_arm``
     - Put A, arm X twice, put B for S and arm S on one port with X's
       acknowledgments held, so that nothing behind the held arm is written.
       Then 240 puts to one signal with their acknowledgments held, delivered
       afterwards at one per cycle on one port and on both, to that signal
       and spread over 16 signals of one bank (``ack_stream``), at least one
       taken per cycle in each case. Prints four ``ack_stream`` figures.
   * - ``registers``
     - Reset values, the map's repeats, unmapped offsets, ignored writes,
       back-to-back ``IDLE_CYCLES`` writes, the idle close at gaps around
       ``IDLE_CYCLES`` 3, 0 and 20, underflows with ``UNDERFLOW_ID`` and
       ``CLEAR``, and ``BUSY`` with an open put.
   * - ``random``
     - Random traffic on all ports, with random pools, delays and credit
       stalls, against the reference model.

.. list-table:: Tracker bench (``psu_tracker_tb``)
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - Four increments a cycle to consecutive IDs with both acknowledgment
       ports busy, then arms among the updates. Prints
       ``tracker_updates_per_1000_cycles``.
   * - ``same_signal``
     - One signal updated every cycle from one port, with an arm midway.
       Prints ``same_signal_updates_per_1000_cycles``.
   * - ``same_signal_all``
     - The same from all four ports.
   * - ``bank_load``
     - One bank loaded with acknowledgments on both ports, then a put's
       increment and its arm to that bank, from one port and from two.
   * - ``ack_bank``
     - Two acknowledgments a cycle to one bank, some to one signal on both
       ports, then every port aimed at one bank, and in every bank and half
       an increment to the other half of a row followed 0 to 3 cycles later
       by an acknowledgment that fires, whose write must carry its own arm.
       Then acknowledgments alone at one per cycle, to one signal and to 16
       signals of one bank, on one port and on both, at least 1,000 per
       1,000 cycles on one port. Prints
       ``same_bank_updates_per_1000_cycles`` and four acknowledgment rates.
   * - ``increment_first``
     - Port 0 increments a new signal in every cycle, bank after bank, while
       the acknowledgment ports load the bank that the increment reaches and
       another one. Every increment of the stream must be taken two cycles
       after ``upd_valid``. Then, from every update port in turn: two
       increments and a new acknowledgment that reach an idle bank together
       must all be taken at once, an acknowledgment that follows two
       increments into its bank must fire as early as one alone, and of two
       acknowledgments that reach one bank a cycle apart the second must
       write exactly two cycles after the first. Then, in every bank from
       every port pair, two acknowledgments reach an idle bank together
       beside a stream of one increment per cycle into it: the second must
       wait for the first class and fire exactly seven cycles later than
       one alone, two more that reach the first class together must enter
       in consecutive cycles, and every increment of the stream must be
       taken at its exact cycle. Prints ``tracker_increment_taken_cycles``.
   * - ``waiting_head``
     - One round for each bank, in which arms at zero take slots of that
       bank, so that their slot-map writes and reads take its read port while
       their arm checks wait for tokens, beside increments and
       acknowledgments that keep four other banks asking for tokens. Then
       arms on port 0 that enter a bank as its second group beside
       increments of other signals from port 1. Prints
       ``tracker_arm_beside_increments_cycles``.
   * - ``table_full``
     - 256 armed signals, one more arm that waits and stalls only its own
       port, and a write that frees a slot. Prints
       ``tracker_table_fill_cycles``.
   * - ``arm_zero``
     - Arms at count zero, a second arm for an armed signal while the egress
       is held, signal latency from the last acknowledgment, and egress
       stalls. Prints ``tracker_arm_at_zero_cycles`` and
       ``tracker_signal_latency_cycles``.
   * - ``underflow``
     - The first underflow ID kept until cleared, counts held at zero, and an
       underflow of 31 beside legal updates.
   * - ``reset``
     - Reset with armed signals, busy banks and slot-map writes in flight, a
       second reset in the sweep, acknowledgments taken in the first cycle
       after it, and arms on signals counted or armed before the reset.
   * - ``random``
     - Random updates and arms on pairs of signals that share a row, with
       random grants and port stalls.

Protocol models
~~~~~~~~~~~~~~~

The tracker's count and arm protocol was model-checked in Murphi before its
RTL was written. ``make model`` runs both models outside CI with Rumur (three
threads), in about 4 minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Left out
     - Result
   * - messages
     - Two slices, two signals, two puts on the first slice and one on the
       second, one request on each, one armed-table slot, one link credit,
       bank queues of two, an output buffer of two and a disarm pool of two.
       A message that a state does not expect is an error.
     - An arm is one beat, each update buffer holds one beat, the two
       acknowledgment ports are one channel (acknowledgments of one signal
       commute), and each signal has its own bank queue, so two signals in
       one bank entry are left to the bank model.
     - 3,395,149 states in 66 s, no error
   * - bank pipeline
     - One bank cycle by cycle behind a combining stage of four sources (an
       update port that may offer an increment in every cycle, both
       acknowledgment ports and a port for arms and disarms) with the rank,
       age order and wait counters of the RTL, combining entries A and B, a
       queue of three with the read past a waiting head, the read, read-data
       and add stages with the bypass and the write, three signals (two
       sharing row 0), two slots whose map entries sit in this bank, counts
       up to two, and runs of five offers of which two are arms. An
       increment and both acknowledgments of one signal form a group that
       the increment leads and that needs a fire token.
     - The other three update ports, acknowledgments of more than one, the
       conflict of an arm with the disarm of its signal, the sweep and the
       other seven banks. The token arbiter only turns a head away, never
       twice running. A group that an increment leads and that needs a token
       takes a whole run, because its signal needs two increments first, so
       it meets no other traffic and a stream of such groups is not
       modelled. At this size neither the age order nor the escalation is
       needed for the wait bound, and the model still passes with either or
       both taken out.
     - 1,287,353 states in 122 to 163 s, no error (the arbiter's and the
       egress's choices are states of their own). No source is turned away
       more than 7 cycles running (a bound of 6 fails).

The message model checks that no signal is written before every put counted
ahead of its arm is acknowledged, that two writes of one signal leave in
request order, that an armed slot has one owner and a pending slot is busy, that
every released put was counted, and that every put is acknowledged and every
signal written. The bank model checks each result against the serial
application of the groups in arrival order: counts, fires, arm answers and
the signal that a map read returns. It also checks that every group of a
signal is applied in arrival order, so an arm sees exactly the updates ahead
of it,
that the queue never overflows, that each accepted group has its own
combining entry, and the bound on the cycles that a source is turned away.

The counterexamples found on the way, and the decisions they forced, are the
following. Each is exercised by the bench runs named.

.. list-table::
   :header-rows: 1

   * - ID
     - Model
     - Counterexample and decision
     - Bench runs
   * - M1
     - messages
     - When a put counts. An arm covers the increments that entered the
       combining stage before it or in the same cycle, and the taken pulse is
       raised there.
     - tracker bench, ``bank_load``, ``arm_zero`` and ``random``, and top
       bench, ``signal_loop``
   * - M2
     - messages
     - Lost wakeup. A refused arm waited for a disarm that had already passed
       while its check was in flight. It now retries after any disarm seen
       since it was issued.
     - tracker bench, ``arm_zero`` and ``random``
   * - B1
     - bank
     - The bypass needs two results, the one written at the edge of the read
       and the one written at the edge of the read-data register.
     - tracker bench, ``same_signal``, ``same_signal_all``, ``workload``
       and ``random``
   * - B2
     - bank
     - Merging into a queued entry could hide a zero, so an armed signal
       missed the fire that serial application gives. There is no merge into
       queued entries.
     - tracker bench, ``ack_bank`` and ``random``
   * - B3
     - bank
     - Merging into a queued entry let an increment pass an arm check queued
       behind it. Removed with B2.
     - tracker bench, ``arm_zero`` and ``random``
   * - B4
     - bank
     - The queue room counted only some pops. It now counts the head as
       leaving whenever it pops and this cycle's entries as entering.
     - tracker bench, ``workload`` and ``table_full``

No bench run checks the absence of a merge directly. B2 and B3 are covered in
the sense that the runs named produce the situations in which a merge would
have failed.

Mutants are run from the first landing whose bench passes, and coverage from
RTL freeze on. The project's own scripts simulate a scan shift through each
chain, run a short four-state simulation in which no control output is
unknown after reset, time the hierarchy flat, and check the Vt share and the
floorplan and scan targets.
