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

S165 and S166
-------------

S165 (``signoff run signoff/psu_slice.toml -j 5 --record``) on R162:
SIGNOFF OPEN psu_slice, 25 passed. Setup -2.1 ps at SS at 4 store port
registers (``in_beat[515]``), hold -3.5 ps at FF at 8 (``in_beat[575]``),
18 slew pins at every corner (worst ``u_builder.closed_data[385]`` D,
379.3 ps), all under their pending rows. Port skew 41.6 ps, clock slew
41.4 ps, static drop 0.299%, 42.6 mW.

S166 (``signoff run signoff/psu_tracker.toml -j 2 --record``) on R163:
SIGNOFF FAIL psu_tracker, 27 passed, failed ``ir``::

    fail drop/VDD: 0.49114 % (at most 0.4), 3.44 mV at clkbuf_5_23__f_clk (92.124, 25.65)

The worst drops sit at three clock-tree leaf buffers (``clkbuf_5_21``,
``5_22`` and ``5_23``) placed together at the east ends of rows 86 to 91
beside a bank macro, against an average drop of 0.03% (VSS 0.21%). The
grid there was not read further, so the row is pending. Setup +0.4 ps, hold
+4.3 ps, clock slew 59.4 ps, 85.4 mW, mutants 28 of 30 and 19 of 20.

R167 and S168: the top
----------------------

``make kohatu_psu-handoff NUM_THREADS=8`` on R162 and R163: global route
-40.1 ps and after the repair -44.0 ps setup with no overflow, router 0
violations, extracted +16.4 ps and -0.4 ps before the ECO, whose reroute of
183 nets left -4.1 ps and -0.4 ps in the final report. S168 (``-j 8``):
setup -4.1 ps at SS at 2 endpoints inside the egress
(``u_egress.put_select[0]`` into ``tx_data[184]``), hold -0.4 ps at FF at
one scan path, both now pending; the slew row of S155 had nothing under it
and was removed. Crossings pass with the waiver narrowed to the 20 constant
header bits (8 of 8 items).

Across the levels
-----------------

====================================== ================== ==================
Check                                  F156, P157 (R153)  F169, P170 (R167)
====================================== ================== ==================
``func`` setup at SS                   -60.2 ps (18)      -42.0 ps (22)
``func`` hold at FF                    -22.2 ps (742)     -11.8 ps (311)
``shift`` setup, hold                  +573.1, -3.5 ps    +577.6, -4.6 ps
bus plan segments negative             5 of 22            5 of 22
port-register skew over 60 ps          7 of 38, 111.3 ps  14 of 38, 101.0 ps
====================================== ================== ==================

The flat check now exits 1 on any failing endpoint (``FAIL flat timing: 3
of 4 runs have failing endpoints`` here), and CI shows it refusing the
port-skew case netlists, whose input has no input delay. The floorplan check
no longer exempts a side, and reports ``FAIL channels: channels wider than
12 um: u_slice3 east (29.95 um)``; the strip is a listed miss, since at
12 um its put wires overflowed the global route (R22). ``make signoff`` runs
the floorplan check on the partitions' placement and on the top's final
database. The abutted-port check passed all 2,672 ports.

C172
----

CI on a clean clone of eb1f85f with an empty HOME: 14 of 14 passed.
