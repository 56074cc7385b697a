B184 to R187: the tracker's rank with a bounded wait, laid out again
====================================================================

This pass mended the tracker's combining-stage rank, so that an
acknowledgment, arm or disarm is served within a bounded time beside a
stream of increments into its bank, while a lone slice fed every cycle keeps
one put per cycle under acknowledgments. The tracker was laid out again on
the mended RTL (R183), and the top on it (R187).

The rank before this pass
-------------------------

Commit 5e7b5f4 ranked the groups led by an increment first and let an
acknowledgment, arm or disarm into a bank only when its room read 3, that
is, when it was empty. A stream of one increment per cycle into one bank
keeps one entry queued as soon as any second group has entered, so the room
read 2 in every cycle and those groups were turned away for as long as the
stream went on. The top bench's new sequence ``bank_wait`` (in run
``single_slice``, and alone as ``+test=bank_wait``) shows it on that RTL:

.. code-block:: text

   BENCH FAIL cycle 6687 (single_slice): signal 391 not written within 1000 cycles of its request (cycle 5663) while port 0 streamed to signal 1023 (count zero), written in cycle 6687 after the stream stopped in cycle 6663
   BENCH FAIL cycle 9302 (single_slice): signal 1015 not written within 1000 cycles of its request (cycle 7288) while port 0 streamed to signal 1023 (acknowledgment taken in cycle 7298), written in cycle 8313 after the stream stopped in cycle 8288

Three versions of the repair
----------------------------

All three were judged on the top bench's ``single_slice``, ``bank_wait`` and
``lone_slice_acks`` at seeds 1 to 40 (B184), with a probe in a scratch copy of
the RTL that printed each increment turned away and each acknowledgment's
wait.

============ ======================================================== ================================================
Commit       Rule                                                     Result
============ ======================================================== ================================================
596724e      a group turned away takes any room behind the increments, ``bank_wait`` passes; ``single_slice`` at seed
             and ranks ahead of them after three cycles                3 gives 998: two groups that need a fire token
                                                                       stood in one bank, which then could not read
                                                                       past its waiting head, its room stayed at 1
                                                                       and the escalation pushed an increment out
3195387      such a group enters only a bank that holds none that      seeds 1 to 40 pass; the bank model then showed
             needs a token or changes the armed state                  an acknowledgment passed over by arm after arm
                                                                       (below)
b36ce10      age order within a class, the others behind the first     seeds 1 to 40 pass, no increment turned away
             take no room, escalation after seven cycles
============ ======================================================== ================================================

On the way to b36ce10, an escalation at three cycles with the age order
gave 998 at ``lone_slice_acks`` seed 18 and ``single_slice`` seeds 26 and
30: two acknowledgments reached the first class together in a bank that had
just stopped holding a group, the rank counted both ahead of the increment,
and the room of 1 went to the first of them. The rank now counts at most
one of the others ahead of an increment. The longest wait of an
acknowledgment over those seeds is six cycles, so the escalation was set at
seven.

The bank model
--------------

The Murphi bank model gained the queue of three with the read past a
waiting head, and a reduced combining stage of three sources with the rank.
With the rule of 3195387 and a bound of 4 cycles it failed after 15,042
states: an acknowledgment and an arm reached the first class in the same
cycle while their bank held a group, and the arm's lower source index won,
so the acknowledgment waited through the next arm as well. That led to the
age order. With b36ce10's rule the model runs 769,622 states in 97 to 146 s
with no error at a bound of 11 cycles, and fails at 10. Taking out the age
order or the escalation is not caught at this size (runs of five offers),
which the specification says.

Bench and mutants on b36ce10
----------------------------

================================== ================= =================
Figure                             before            after
================================== ================= =================
tracker updates per 1000 cycles    5876 (S179)       5828
one bank from every port           996               996
lone slice, worst window           1000 (seeds 1-8)  1000 (seeds 1-40)
count-zero request to write        none in 1000      20 to 26 cycles
acknowledgment to write, bank_wait 1013 (fail)       12 to 20 cycles
store and signal latency           10 and 10         10 and 10
tracker mutants, all and control   29 and 19 (S15)   29 and 18
top mutants, all and control       27 and 15         26 and 16
================================== ================= =================

The first tracker mutant run on the new rank caught 23 of 30 (five
survivors in the new rank logic). The tracker bench's ``increment_first``
and ``ack_bank`` gained checks from the specification's rule (two
increments and a new acknowledgment taken together by an idle bank, an
acknowledgment behind two increments firing as early as alone, two
acknowledgments a cycle apart written at least three cycles apart, and the
two-back bypass in every bank and half), which catch them. Survivors left:
the token arbiter's start bit and a bank's read enable in the tracker, and
one tie-break term of the new age order (``high[t] || (!high[s] && t < s)``
stuck at 1) in the tracker's control draw.

R183: the tracker on b36ce10
----------------------------

``make psu_tracker-handoff NUM_THREADS=12`` in a scratch checkout, from
synthesis, with the tracker's new closure setting: a clock trunk buffer
whose farthest leaf buffer lies beyond 50 um is split in two by its leaves'
sides, as the slice's are. On R178, clkbuf_5_4__f_clk (BUFx24) at the
tracker's centre drove eleven leaf buffers and one bank register up to 104
um away, which gave S179's clock slew (156.7 ps at
``g_bank[2].u_bank.execute_delta[1]``) and its port-register skew (35 of
``g_port[3]``'s registers behind one of those leaves, 60 ps after the mean).
R183's tree split eight trunks.

=============================== ============== ==============
Figure                          R178           R183
=============================== ============== ==============
synthesized cells               33,669         34,022
placement utilization           57.8%          58.8%
placement setup, hold           +10.3, -9.5    +13.3, -9.5
after the tree's repair         -5.1, -13.6    +2.2, +8.2
global route setup, hold        -48.3          -44.2, -4.2
after the routing repair        -21.5, -3.4    -21.4, +7.2
router                          0 violations   0 violations
extracted before the ECO        -32.1, -5.6    -52.2, +6.2
round 1 extracted               -15.0, +9.0    +5.6, +10.0
final extraction                -8.5, +10.0    +5.5, +10.0
=============================== ============== ==============

S188 (``signoff run signoff/psu_tracker.toml -j 3 --record``, beside the
top's layout):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1276 s
           fail slew/func/FF: 2 pins over; worst place5269/A 0.3201 ns (at most 0.32), _31650_/A 0.32 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 1281 s
           fail pending/setup/func/*: nothing fails under the pending row psu_tracker:slack:setup/func/*: remove the row
   FAIL  clocks       10 of 12 items passed, 1995 s
           fail pending/slew/*: nothing fails under the pending row psu_tracker:clocks:slew/*: remove the row
           fail pending/port_skew/*: nothing fails under the pending row psu_tracker:clocks:port_skew/*: remove the row
   FAIL  rtl          5 of 6 items passed, 2274 s
           fail registers: 28 of 5839 registers' next states differ from the RTL: u_token.denied_last[1], u_token.denied_last[3], u_token.denied_last[7], u_token.grant[1], u_token.grant[3] and 23 more
   SIGNOFF FAIL psu_tracker (not signed off): 24 passed; failed: rtl, slack, clocks, electrical

Setup +5.5 ps at SS, hold +10.0 ps at FF, clock slew 50.6 ps at TT, port
skew 25.7 ps at SS, static drop 0.224%, 85.4 mW at TT. The three pending
rows of S179's misses were removed, and the two slew pins, 0.1 ps or less
over at FF, are pending.

The RTL comparison fails on 28 registers of the token arbiter, whose RTL
did not change in this pass, and notes that 40 of the arbiter's order
registers have no partner in the netlist. It passed in S179 on R178, whose
synthesized arbiter has the same cell count. The outputs (157 of 157),
clocks, resets and macro inputs are proved equal, and gate-level
simulation of every bench run on the final netlist passes. The check ran
again alone with the same result (300 s); the cause was not found in this
pass, and the item is pending.

R187: the top on R183
---------------------

``make kohatu_psu-handoff NUM_THREADS=12`` in the main build folder, from
synthesis, on R162's slice and R183's tracker. The die is 577.152 x 230.040
um (132,768 um2), the outline at RTL freeze, against S173's 582.720 um on
R163's wider tracker.

=============================== ============== ==============
Figure                          R167           R187
=============================== ============== ==============
after the tree's repair         ..             -34.0, -1.7
global route setup, hold        ..             -29.7, -2.5
global-route overflow           none           none
after the routing repair        ..             -32.7, -3.5
router                          0 violations   0 violations
extracted before the ECO        ..             -46.6, -3.2
ECO, on old wires               ..             +6.5, -3.2
final extraction                -4.1, -0.4     -1.9, -3.1
=============================== ============== ==============

S189 (``signoff run signoff/kohatu_psu.toml -j 10 --record``) was started
on R187 beside the flat checks and had not finished its deck and
gate-level simulation when this pass landed. The lines it had
printed by then:

.. code-block:: text

   OPEN  slack        27 of 30 items passed, 102 s
           fail setup/func/SS: -0.001881 ns (at least 0), u_slice1/upd_data[17] to u_tracker/upd_data[53]; 1 of 4395 endpoints miss
           fail hold/func/FF: -0.003128 ns (at least 0), u_egress.tx_mask[36]$_DFF_P_/QN to u_egress.tx_mask[28]$_DFF_P_/SI; 4 of 4387 endpoints miss
   FAIL  electrical   10 of 13 items passed, 102 s
           fail slew/func/SS: 3 pins over; worst place4721/A 0.3406 ns (at most 0.32), tree_scan_en_0_04855/A 0.3363 ns (at most 0.32)

Placement, size, structure, equivalence, the RTL comparison, corners, grid,
crossings (8 of 8), benches, power, constraints, macros, coverage, the
SDC checks, mutants and LVS pass; parasitics and port buffers read the 2,672 abutted ports
as before ('tool:' rows).

F190: flat timing on R187
-------------------------

``scripts/flat_timing.sh`` on the three final netlists and extractions:

.. code-block:: text

   mode func corner slow check setup ... wns -107.6 tns -702.4 violations 31 boundary_wns -107.6
   mode func corner fast check hold ... wns -14.9 tns -2351.5 violations 609 boundary_wns -14.9
   mode shift corner slow check setup ... wns 557.3 tns 0.0 violations 0 boundary_wns 557.3

The worst path runs from ``u_slice1``'s ``u_update.upd_data_n[17]`` into the
tracker's ``g_port[1].u_port.data[269]``, and the update ports of
``u_slice0`` and ``u_slice1`` hold all the setup misses (F169 on R167: -42.0
ps in 22). The tracker's clock tree changed with the trunk split, and the
partition clock offsets, derived from the partitions' insertion delays,
were not derived again for R183.

P191: port-register skew on R187
--------------------------------

.. code-block:: text

   u_slice3   update_port            40    597.7    621.8   319    519.1    544.0    102.7 FAIL
   u_tracker  update_port          1276    519.1    544.0   160    541.1    621.8    102.7 FAIL
   port skew FAIL: 38 interfaces measured, 12 failed, 0 without registers, worst spread 102.7 ps at u_slice3 update_port, bound 60 ps, corner slow, mode func

P170 on R167 read 14 of 38 over, worst 101.0 ps at the same interface. The
second column's slices (``u_slice2`` and ``u_slice3``) have no partition
clock offset and are clocked 50 to 80 ps after the tracker's update-port
registers.

The own drop check (``scripts/check_top_ir.sh`` on S189's power figures)
reads 0.800% on VDD and 0.735% on VSS, and the abutted-port check passes
all 2,672 ports. ``scripts/check_implementation.sh`` passes 8 of 9; its IR
split fails because S189 had not yet written the top's report. Not run on
R187 in this pass: the bus plan and the scan shift simulation.
