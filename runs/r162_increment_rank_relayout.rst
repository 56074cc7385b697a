R162 to C172: increments ahead of acknowledgments, SRAM derates, and every level laid out again
=============================================================================================

A lone slice fed every cycle fell below one put per cycle once the link
acknowledged its puts. The tracker was mended, the SRAM derates were derived
from the kit's corner spread, four checks and configurations were made
stricter, and every level was laid out again from committed files on a new
machine with an empty build folder.

B164: the lone slice under acknowledgments
------------------------------------------

The top bench's stream (one store port, a full line on a new address every
cycle, signal IDs from 0 to 2047, a pool of 255 credits returned one cycle
after each transfer, every put acknowledged with count 1 on either port 1 to
4 cycles after it leaves) gave these worst windows of 1000 cycles on the RTL
before the mend:

========== ====== ====== ====== ======
Seed       1      2      3      4
========== ====== ====== ====== ======
Before     989    986    982    990
After      1000   1000   1000   1000
========== ====== ====== ====== ======

An increment that met two acknowledgments of its bank in one cycle, or a
bank whose head acknowledgment waited for a fire token with its queue full,
was turned away. The port takes one beat per cycle, so every later beat of
that slice was taken a cycle late for as long as it kept sending, and the
slice's output buffer ran out of room.

The combining stage now ranks groups led by an increment first, and lets
acknowledgments, arms and the disarm only into an empty bank, where they
take one of its two entries. Each bank queue holds three entries, and while
the head waits for its token the entry behind it is read instead if it
needs no token, is a plain count update and names another signal. The first
form compared the combining buffer's group fields with the head in the same
cycle, and that compare reached the room offered to the combining stage:
the tracker's placement read -66.7 ps from ``u_combine.staged_bank`` through
the room and the port's take into ``g_port[1].u_port.head_id`` (first try of
R163, stopped after its tree stage). The test is now registered as the queue
is written, and the placement read +3.2 ps.

The stream runs at the end of the top bench's ``single_slice`` run, after a
core reset, because the bench is held to twelve runs (the design check
refused thirteen). 1000 and 1000 puts per 1000 cycles at seeds 1 to 8 (test
``lone_slice_acks`` alone), every other top run unchanged (latencies 10 and
10 cycles). Tracker bench: 5876 updates per 1000 cycles (was 5931), one bank
from every port 1000 (was 1006), signal latency from the last
acknowledgment 9 cycles (was 8). Two tracker runs were added for the new
logic (``increment_first``: 512 increments in a row, each taken exactly two
cycles after its beat while both acknowledgment ports load its bank;
``waiting_head``), because the mutation check caught 24 of 30 before them
and 26 of 30 (control 18 of 20) with them. Benches, coverage and mutants
pass at the tracker and at the top (``signoff run ... --only
lock,design,bench,coverage,mutants``).

SRAM derates
------------

The typical-only SRAM views were derated by 0.90 and 1.10 on delay alone.
Over its delay table the kit's BUFx2 (LVT) is 1.20 to 1.52 times slower at
SS than at TT, and 0.70 to 0.83 times as slow at FF. The slice's and
tracker's constraints now take 0.70 and 1.52 for the SRAMs' delays and 1.52
for their setup checks, in every corner. On R162's final database (scratch
STA, not a sign-off run) the worst paths at the SRAM pins read:

=============================== ========== ==========
Path                            SS         FF
=============================== ========== ==========
from a read to a register       +293.3 ps  +401.6 ps
to an SRAM input, setup         +31.9 ps   +386.8 ps
to an SRAM input, hold (50 ps)  +76.0 ps   +9.3 ps
to an SRAM input, hold at 1.52  +50.0 ps   -16.8 ps
=============================== ========== ==========

The hold checks keep the typical 50 ps, above the 35 to 42 ps that the FF
ratio gives, and at SS they are met also when taken at 1.52 of typical. The
tracker's figures were not read this way.

R162 and R163: slice and tracker
--------------------------------

``make psu_slice-handoff NUM_THREADS=10`` (R162) and ``make
psu_tracker-handoff NUM_THREADS=5`` (R163) ran side by side; each was
stopped once and started again from floorplan when the derates changed, and
the tracker a second time for its RTL.

=========================== ============== ==============
Figure                      R162 slice     R163 tracker
=========================== ============== ==============
placement setup, hold       +16.2, -6.5    +3.2, -9.2
global route setup          -178.8         -36.8
after the routing repair    -46.0, -22.4   -11.7, +3.6
overflow after the repair   0 (38 before)  0
router                      0 violations   0 violations
extracted before the ECO    -55.9, -15.8   -17.1, +4.6
after the ECO (final)       -2.9, -3.6     +0.4, +4.5
=========================== ============== ==============

The slice's ECO ran two rounds (302 and 69 cells new or resized, 581 and 133
nets routed again), the tracker's one (10 cells, 41 nets).
