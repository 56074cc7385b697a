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

Coalescing slice
----------------

A slice takes its store stream on ``in_*`` and presents its closed puts to
the egress on ``out_*``. Its pipeline is counted from the edge at which a beat
is accepted.

==== ==========================================================================
Edge Stage
==== ==========================================================================
1    input register at the west edge
2    crossbar, lane-to-word match and last-writer select (the highest lane wins)
3    crossbar, word multiplexers, merged line and word mask
4    line builder, the beat merges into the open put or closes it
5    staging write, or bypass into the output buffer at the east edge
7    output buffer loaded from the staging memories (read at edge 6)
==== ==========================================================================

The rules for closing a put are those of the Kohatu-PSU interface (section
Merging stores into puts). A signal request closes the open put. The put's
increment goes out on the update port first and the request follows it as an
arm, so increments and arms reach the tracker in stream order. Signal requests
never enter the staging queue.

The crossbar width is a parameter of ``psu_slice``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Planned
     - Accepted
     - Effect
   * - ``LANES_PER_CYCLE``
     - 16
     - 8 to 16, chosen after trial synthesis
     - Below 16 a beat takes two cycles in the crossbar, the slice accepts one
       beat every two cycles, and the store path is one edge longer.

Staging queue and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staging queue holds up to 64 closed puts in three single-port
``psu_sram_64x256`` memories. Two of them hold the line data (words 0 to 7 and
8 to 15), and the third holds the word mask and the put header. The memories
share one address and serve either one write or one read per cycle.

The output buffer at the east edge holds four puts in flip-flops and presents
the oldest to the egress. Each cycle the slice chooses as follows, where room
counts the reads still in flight.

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
   * - full
     - not full
     - A newly closed put is written into the queue.
   * - full
     - full
     - A newly closed put waits.

A put that waits holds the line builder, and the slice lowers ``in_ready``.
Reads take priority until the queue and its reads in flight are empty, so puts
leave in the order in which they closed. The read-first rule also matters for
rate. After a stall, a lone busy slice drains its queue at one read per cycle
while its input waits, and then returns to one put per cycle on the bypass.
If closed puts kept entering the queue instead, every put would need both a
write and a read of a single-port memory, and the slice would stay at half
rate.

A put in the output buffer is presented (``out_valid``) only once it is
released. The slice counts the taken pulses of its increment beats and
releases puts in close order, one for each such pulse, so a put is released
on the taken pulse of its own increment. Without contention a put is loaded at
edge 5, released at edge 7, granted in the cycle after edge 8 and gone at
edge 9. Four entries cover those four cycles, so a lone slice sustains one put
per cycle. A register station added on the update path would lengthen that
time by a cycle and would need a fifth entry.

Update port
~~~~~~~~~~~

Each slice has an update port to the tracker, about 40 wires along the
middle channel, with no station on the way. Its beats and credits are given in
the Kohatu-PSU interface (section Update port). A slice sends a put's increment
when the put closes, and an arm of four beats when a signal request reaches the
line builder.

The taken pulse comes from the tracker's count logic, not from a buffer on the
way, because a station or buffer that accepted an increment is not the tracker
counting it. A two-entry station could accept a put's increment behind an arm
that the tracker holds. The slice would then release the put, the link could
acknowledge it before the tracker counted it, the acknowledgment would be
discarded as an underflow, and the count would later stick at one.

A beat's credit is spent at edge 4 and returns at edge 7, so three credits
carry one beat per cycle. The six credits also hold a whole arm, whose beats
stay in the tracker's port buffer until the arm is accepted, with room for two
beats behind it.

An arm waits at its port while its check passes through the bank queue of its
signal, behind every increment already taken, and the bank answers accepted or
refused. The check is refused while an earlier write of the signal is still to
be taken (see Arms and signal writes), or when no slot of the armed table is
free. A refused arm stays at its port and nothing behind it is taken, which
stalls only that slice. A freed slot sets a retry flag for each port, and
a refused arm is checked again once its flag is set. The flag is cleared when
a check is issued, so a release during a check in flight is not missed.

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

=========== ==== ===================================================
Entry field Bits Use
=========== ==== ===================================================
count       22   puts counted and not yet acknowledged
armed       1    a request waits for the count to reach zero
firing      1    the request's write is pending in its slot
slot        8    armed-table slot, valid while armed or firing
=========== ==== ===================================================

Counting
~~~~~~~~

Each cycle the combining buffer sums, per signal, the beats of the four update
ports and the two acknowledgment ports. An increment adds one and an
acknowledgment subtracts its count. An increment is taken when it enters the
combining buffer, and its taken pulse is registered at the same edge. The sums
join the queue of their bank. A queue entry is a row with a sum for each half,
and an arm check is an entry of its own. A new sum merges into a queued entry
of its row only if no arm check of that row stands behind that entry, so no
update moves ahead of an arm. When a bank queue cannot take a cycle's sums,
the tracker holds its port buffers and lowers ``ack0_ready`` and
``ack1_ready``.

Each bank has its pipeline beside it.

========== =================================================================
Stage      Action
========== =================================================================
read       the row of the queue head is read
read data  the word is registered
add        both halves are updated, the new counts tested for zero, and
           pending-fire bits set
write      both halves are written back in one access
========== =================================================================

A read does not yet see the results of the two updates ahead of it, so the add
stage takes those from the results in flight. The bypass covers the whole
entry, so an arm check also sees an arm accepted in the cycle before. The add,
zero test and bypass close in one cycle from registered read data, which lets
one signal be updated every cycle. An acknowledgment that would take a count
below zero is handled in the add stage as the Kohatu-PSU interface states
(section Cases where requests meet).

Arms and signal writes
~~~~~~~~~~~~~~~~~~~~~~

An accepted arm takes a slot of the armed table, one single-port
``psu_sram_256x128`` of 256 slots. Free slots are handed out in rotating
order, so a slot just freed is seldom reused at once.

============== ====
Slot field     Bits
============== ====
value          64
remote PE      12
8-byte address 44
operation      4
============== ====

The fields use 124 of the 128 bits. The table is read by the fire logic and
written by accepted arms. A read goes first when both are ready, and an arm's
beats are taken only after its slot has been written.

An accepted arm sets the armed bit, or the firing bit if the count is
already zero. An update that takes an armed count to zero moves the entry
from armed to firing in the same write. Each move to firing sets the slot's
pending-fire bit. A firing entry ignores later counts that return to zero,
because a put counted after the write was decided and acknowledged before the
write was taken would otherwise fire the slot a second time. The fire logic
picks a pending slot whose table write is done, reads it, and loads the
signal write into a two-entry output buffer that drives ``sig_*``, so the
count pipeline never waits for the egress.

A signal stays armed until the egress has taken its write, which frees the
slot. An arm check is refused while the entry is armed, or firing with its
slot still in use, so two writes of one signal leave in the order of their
requests. The entry is not cleared when the slot is freed, because the table
holds no signal ID to find it by. If the slot has been handed to another
signal meanwhile, a new arm for the first signal also waits for that
signal's write, which costs time but never order. Pending-fire bits keep no
order, and writes to different signals may leave in any order.

Count sweep
~~~~~~~~~~~

After the core leaves reset the tracker writes zero to rows 0 to 127 of all
eight banks together, one row per cycle, so the sweep takes 128 cycles. The
slot and pending-fire bits are reset directly. The store and acknowledgment
readies stay low until the sweep has ended.

Egress
------

The egress grants one source per cycle, and only with a credit in hand. The
tracker's signal writes come first, and the slices' puts are served round
robin, starting after the slice served last. The grant is registered and
follows the stream rule of the Kohatu-PSU interface (section Put and
signal-write streams). The granted head is loaded into the transmit register
at the east edge.

The credit counter has 8 bits and is reset to zero. It counts ``tx_credit``
pulses and is decremented by each grant. A credit that arrived while the
counter was still held in reset would be lost for good, so the link returns
its first credit only after it has seen ``ack0_ready`` high. That is after the
core has left reset and the sweep has ended.

Register block
--------------

The register block decodes the AHB-Lite slave port in the ``hclk`` domain. Its
registers are listed in the Kohatu-PSU interface (section Registers). Values
cross to the core by handshake, and status returns through synchronizers, as
described under Clock domain crossings.

Latency
-------

Both bounds are the specification's limits (block implementation
specification, Targets), counted in ``clk`` edges from the edge at which the
beat or acknowledgment is accepted.

.. list-table:: Store beat to put
   :header-rows: 1

   * - Edge
     - Put
     - Increment
   * - 1 to 3
     - input register and crossbar
     -
   * - 4
     - line builder closes the put
     - loaded into the update-port register
   * - 5
     - bypass into the output buffer
     - tracker port register
   * - 6
     - held
     - taken by the combining buffer, pulse registered
   * - 7
     - released, ``out_valid`` registered
     -
   * - 8
     - grant registered
     -
   * - 9
     - transmit register, ``tx_valid`` high
     -

The store path takes 9 edges against a bound of 14 (10 at a crossbar width
below 16). The 5 spare edges are the budget for stations on the long ingress
and egress buses.

========= ===============================================================
Edge      Acknowledgment to signal write
========= ===============================================================
1         acknowledgment register
2         combining buffer
3         bank read
4         read data register
5         add, zero test and pending-fire bit
6         armed-table read
7         table data register
8         tracker output register, ``sig_valid`` high
9         grant registered
10        transmit register, ``tx_valid`` high
========= ===============================================================

The signal path takes 10 edges against a bound of 13, which leaves 3 edges
for stations on the acknowledgment and transmit paths.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Rate
     - Derivation
     - Measured by
   * - slice
     - one beat per cycle
     - Each stage takes one beat per cycle at a crossbar width of 16, and the
       bypass with a four-entry output buffer carries one put per cycle.
     - top bench, run ``lone_slice``
   * - four slices
     - one put per cycle together
     - Four slices take four beats per cycle, so they close one put per
       cycle while a put averages four beats or fewer.
     - top bench, run ``workload``
   * - egress
     - one 64-byte put per cycle
     - 64 bytes at 1.125 GHz is 72 GB/s.
     - ``FIGURE egress_puts_per_1000_cycles``
   * - tracker, spread signal IDs
     - four updates per cycle
     - Eight banks each take one access per cycle, which covers four update
       ports and two acknowledgment ports.
     - ``FIGURE tracker_updates_per_1000_cycles``
   * - tracker, one signal
     - one update per cycle
     - The count loop closes in one cycle through the bypass.
     - ``FIGURE same_signal_updates_per_1000_cycles``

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
all corners with 10% derates, and any slack at an SRAM pin is an estimate.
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
partitions' clock pins and to the egress. Each partition is built to one stated
insertion delay, planned at 250 ps at the slow corner (planning estimate). A
slice's flip-flops, counted under Outline derivation, need five buffer levels
at about 20 sinks to a leaf buffer and a branching of four above the leaves,
and a level takes about 50 ps. The figure is replaced by the first clock
tree's. The SRAM clock pins hang on the register tree, not on a separate macro
tree, because a macro tree clocks the SRAMs early and adds to the hold repair
at their inputs. The top balances its own registers to
the partitions' registers by flat timing, not by the tree builder's view of
the partition pins. Hold inside a partition reads a few picoseconds worse in
flat timing than at the partition alone, so each partition closes hold with
10 ps of margin beyond the uncertainty (planning estimate).

Wide registers that load rarely, such as the output buffer entries and the
arm register, are clocked through ``psu_clock_gate``. Its test input is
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
     - Toggle handshake. The value is held while the request toggles through
       ``psu_sync``, and the core returns the request as acknowledge.
   * - ``UNDERFLOW`` clear
     - ``hclk`` to ``clk``
     - Four-phase handshake through ``psu_sync``. The core turns it into one
       pulse of ``cfg_underflow_clear``.
   * - ``CORE_READY``, ``UNDERFLOW``, ``BUSY``
     - ``clk`` to ``hclk``
     - Levels through ``psu_sync``.
   * - ``UNDERFLOW_ID``
     - ``clk`` to ``hclk``
     - Held in the core while the flag is set, and captured once the
       synchronized flag is high.

Either domain can be reset alone, and a handshake cut short by one side must
not hang the other. The core's acknowledge of the copy is not reset, so it
follows the request through a core reset. After ``hresetn`` the register side
waits until any acknowledge still in flight has arrived before it starts a
copy or a clear. The register side copies ``IDLE_CYCLES`` again whenever the
synchronized ``CORE_READY`` rises.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Path
     - Enters and leaves
   * - ``rst_n``
     - ``psu_reset_sync`` (two stages), a reset station for each partition at
       the top, and a local register in each partition
     - at most four ``clk`` edges after ``rst_n`` changes
   * - ``hresetn``
     - used directly as a synchronous reset of the register block
     - at the next ``hclk`` edge

Every register resets synchronously or not at all, because no ASAP7 scan flop
has an asynchronous reset. ``hresetn`` is not synchronized, because AHB-Lite
releases it on an ``hclk`` edge and a master may start a transfer on the next
edge. After a core reset, the store and acknowledgment readies stay low
through the count sweep, the credit counter starts at zero, and the link's
credit and acknowledgment state is reset with ``rst_n`` as well. What a reset
of one domain alone does is given in the Kohatu-PSU interface (section Reset).
Each domain's reset is tested alone, in mid-traffic, and with an access in the
first cycle after it ends (top bench, runs ``core_reset`` and
``fabric_reset``).

Scan
----

Scan shifts at 100 MHz in the ``shift`` mode. ASAP7's scan flop (``SDFH``) has
only a ``QN`` output, and the chains are stitched from ``QN`` to the next
``SI`` with no inverter between, so every flop inverts. A chain of N flops
delivers ``scan_in`` at ``scan_out`` after N shifts, inverted when N is odd.
Where a partition chain is part of a top chain, their lengths add. The shift
simulation takes each chain's length from the scan report and expects that
polarity.

========== ====== =====================================================
Level      Chains Content
========== ====== =====================================================
partition  4      ``scan_in[3:0]`` to ``scan_out[3:0]``, balanced by length
top        8      chains 0 to 3 through the four chains of one slice
                  each, chains 4 to 6 through the tracker's four chains,
                  and the top's own ``clk`` flops stitched into these
                  seven to even them out, chain 7 the ``hclk`` domain alone
========== ====== =====================================================

No chain mixes the two clock domains, and no chain ends on a synchronizer's
first stage, so the value unloaded never comes straight from a flop that
sampled an asynchronous input.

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
       on the north edge) and the reset synchronizer.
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
in alternation (R0, MY, R0). The first two stand back to back, and every pin
edge faces an open logic channel of about 15 um. Gaps too narrow for a pin
channel are blocked. The feedthrough band runs along the master south side.
It holds no macro and no logic other than the feedthrough's repeaters, because
the SRAMs block M1 to M4 and the feedthrough cannot share the slice's own
tracks.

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
``u_slice1`` (through ``u_slice3``), about 1,300 wires that turn north to the
egress. On M3, M5 and M7 at three quarters of the tracks that is 27 um, and the
strip is 30 um wide.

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
     - M4 and M6 on the west and east edges, M5 on the north edge
     - grid on M8 and M9, via stacks to the partitions' M6 straps

Outline derivation
~~~~~~~~~~~~~~~~~~

All figures in this section are planning estimates. About a quarter of the
cells in a slice are flip-flops: the input register, three stage registers of
about 650 bits, the 2,592-bit output buffer and about 200 control flops, some
5,400 in all. The tracker's port buffers, bank pipeline registers and per-slot
bits come to a similar share. A scan flop (``SDFHx1``) takes 0.36 um2, and with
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

Power grid and IR drop
----------------------

The partitions have M1 and M2 rails and straps on M5 and M6, with their supply
pins on M6. The top's grid is on M8 and M9 and reaches the partitions' M6
straps through via stacks. The top is fed where the parent's bumps land, at a
50 um pitch, and each bump is modelled as the M9 strap segments under its pad
rather than one point.

The static drop limit of 2% per rail is shared between the levels, because
their drops add. IR analysis runs at the typical corner (0.7 V).

=========== ======= =======
Level       Share   At 0.7 V
=========== ======= =======
partition   0.4%    2.8 mV
top         1.6%    11.2 mV
total       2.0%    14 mV
=========== ======= =======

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
arrival at the registers behind it, in the ``func`` mode unless the row says
otherwise. The top-level rows are the specification's limits, and the
partition rows follow from the top's wire lengths and stations.

.. list-table::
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
   * - all ports in ``shift``
     - 2000 ps
     - 2000 ps
     - specification's limit, scan shift at 100 MHz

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
size limits still cover. No cell count is measured yet.

Verification
------------

A reference model of the transactions is written before the RTL. For a
sequence of store beats, acknowledgments and credits it gives the puts and
signal writes that must leave, with the order rules of the Kohatu-PSU
interface, and the benches check against it.

The top-level bench is self-checking, written from the interface by someone
other than the RTL's author, and tests the slices where they stand. The
tracker has a bench of its own. Run names are planned names.

.. list-table::
   :header-rows: 1

   * - Bench, run
     - Content
   * - top, ``workload``
     - All four slices busy, credits returned at once. Prints ``FIGURE
       egress_puts_per_1000_cycles`` and gives the activity for power.
   * - top, ``latency``
     - Single beats and acknowledgments without contention. Prints ``FIGURE
       store_latency_cycles`` and ``FIGURE signal_latency_cycles``.
   * - top, ``merge_cases``
     - The merge cases of the interface, including one line with two signal
       IDs.
   * - top, ``one_signal_two_slices``
     - A put-with-signal loop on one signal from two slices at once, and two
       slices arming one signal a cycle apart.
   * - top, ``held_arm``
     - An arm held for an armed signal, with a put for another signal behind
       it.
   * - top, ``credits_withheld``
     - Credits withheld while signals fire, with two requests for one signal.
   * - top, ``core_reset``
     - Core reset alone in mid-traffic, a store and an acknowledgment in the
       first cycle after the sweep, and credits returned from the first
       allowed cycle.
   * - top, ``fabric_reset``
     - Fabric reset alone in mid-traffic, and an AHB-Lite write and read in
       the first cycle after ``hresetn``.
   * - top, ``lone_slice``
     - One busy slice at one put per cycle, then after a stall.
   * - top, ``registers``
     - All registers, an underflow and its clear.
   * - top, ``random``
     - Random traffic on all ports against the reference model.
   * - tracker, ``workload``
     - More than four updates per cycle on IDs spread over the banks. Prints
       ``FIGURE tracker_updates_per_1000_cycles``.
   * - tracker, ``same_signal``
     - One signal updated every cycle. Prints ``FIGURE
       same_signal_updates_per_1000_cycles``.
   * - tracker, ``shared_bank``
     - Updates on IDs that share a bank, and two acknowledgments per cycle to
       one bank.
   * - tracker, ``busy_bank_arm``
     - A bank loaded with acknowledgments, then a put's increment and its arm
       to that bank.
   * - tracker, ``arm_refused``
     - Arms for an armed signal and with the table full, retried until
       accepted.
   * - tracker, ``late_put``
     - A put counted and acknowledged while its signal's write waits for the
       egress, which must give one write only, and a new arm for that signal
       after its slot has gone to another signal.

The tracker's count and arm protocol is model-checked in Murphi before its RTL
is written, with ``make model`` outside CI. The message model holds two
slices, one acknowledgment port, two signals, one armed-table slot and one
link credit, which is the smallest size at which arms, acknowledgments and
credits collide. It treats a message that a state does not expect as an error.
The bank pipeline model runs one bank cycle by cycle with its queue, read,
read data, add and write stages, the bypass, the armed and firing bits, two
slots and their pending-fire bits, and arm checks from two ports, with only
the stalls and bypasses stated here. Both check that no signal is written
before every put counted ahead of its request is acknowledged, that two writes
of one signal leave in request order, that a slot has one owner, and that
nothing deadlocks. They leave out data values, the staging queue and the
egress beyond its credit. Each counterexample becomes a bench run.

Mutants are run from the first landing whose bench passes, and coverage from
RTL freeze on. The project's own scripts simulate a scan shift through each
chain, run a short four-state simulation in which no control output is
unknown after reset, time the hierarchy flat, and check the Vt share and the
floorplan and scan targets.
