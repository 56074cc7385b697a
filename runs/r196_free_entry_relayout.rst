B199 to R202: the free-entry rank, laid out again
=================================================

This pass replaced the tracker's one-held-group rule with a free entry that a
third-class group leaves in its bank, found the cause of the RTL
comparison's token-arbiter mismatch, and laid out the tracker (R196), the
slice's ECO (R198) and the top (R202) again, the top with a buffer beside
every far-driven partition input and partition clock offsets derived from
the skew and hold of R187.

The one-held-group rule
-----------------------

Commit b36ce10 let an acknowledgment, arm or disarm into a bank only while
the bank held no group that needed a fire token or changed the armed state,
counting entries A and B of the cycle before. Two faults of that rule:

* A group led by an increment is exempt, but it still marks the bank. With
  a stream into bank 4 whose acknowledgments come two at a time, every other
  group is increment-led with sum -1, so ``a_other`` and the queue's
  ``held`` held bank 4 in every cycle, and an arm that reached the first
  class stayed ineligible for as long as the stream went on.
* An acknowledgment group needs a token, so once one is accepted at t the
  bank is held at t+1 (``a_other``) and t+2 (queued), and the next
  acknowledgment of that bank enters at t+3: one in three cycles.

The new top-bench sequences show both on b36ce10 (seed 1):

.. code-block:: text

   BENCH FAIL cycle 8004 (single_slice): signal 100 not written within 1000 cycles of its request (cycle 6979) while port 0 streamed to signal 332 with acknowledgments one of count 2 on port 0 every other cycle, written in cycle 8004 after the stream stopped (last beat in cycle 7988)
   BENCH FAIL cycle 5099 (held_arm): 231 acknowledgments of count 1 to signal 332 on port 0 taken in cycles 4409 to 5099, fewer than one a cycle
   BENCH FAIL cycle 5883 (workload): puts in windows of 250 cycles from cycle 3884, with credits returned after acknowledgment: 250 250 211 250 250 250 250 250 (expected 250 each)

The rule was taken out (commit 84e3356). Without anything in its place, the
top bench's ``single_slice`` lost one or two puts of the lone slice at seeds
140, 175 and 198 of 200: a bank held two groups that needed tokens, the token
arbiter turned its head away because three banks asked in one cycle (two new
acknowledgment groups and one promoted from behind a plain head), the bank
could not read past its head, its room fell to 0 and the slice's increment
was turned away. A third-class group now enters only where a free entry is
left after it and the increments ahead of it, so a bank that stands still
for a cycle still has room for the next increment; the first class is not
held to it and bounds every wait.

============================================== ============ ============
Figure                                         b36ce10      84e3356
============================================== ============ ============
count-zero request beside paired acks, write   none in 1000 27 cycles
acknowledgments alone, one signal, one port    334          1,000
acknowledgments alone, one signal, both ports  670          2,000
acknowledgments alone, 16 signals of one bank  334          1,000
puts per 250-cycle window, acks return credits 211 (worst)  250
lone slice, worst window, seeds 1 to 200       1,000        1,000
count-zero request to write, ``bank_wait``     20 to 26     26
tracker updates per 1000 cycles                5,828        5,937
one bank from every port                       996          1,006
============================================== ============ ============

The tracker bench's ``increment_first`` check that two acknowledgments
reaching a bank a cycle apart write at least three cycles apart stated the
removed rule. It now requires exactly two, and a new stream in every bank
from every port pair checks the free entry, the one-group limit and the
first class exactly; each of their mutants is caught (B200).

The RTL comparison's token-arbiter mismatch
-------------------------------------------

S188 read 28 token-arbiter registers as different and 40 order registers as
unmatched. Synthesis folded the unpacked ``order`` rows into a memory of two
32-bit words, so the netlist held ``u_token.order[0][0..31]`` and
``order[1][0..31]`` and the comparison paired ``order[0][k]`` and
``order[1][k]`` with the RTL bits of those names, which are other bits.
The age matrix ``older`` came out with shifted rows in the same way. Both
are packed now, and Yosys keeps one register per bit under the RTL's flat
name (``order[1]`` to ``order[63]`` without the constant diagonal, 21 bits of
``older``).

R196: the tracker on 84e3356
----------------------------

``make psu_tracker-handoff NUM_THREADS=10`` from synthesis, with the packed
matrices and the tracker's ECO repairing slew and capacitance 10% inside
their limits. S204 (``signoff run signoff/psu_tracker.toml -j 4 --record``)
signs it off: ``SIGNOFF PASS psu_tracker: 28 passed``. S203 before it failed
only on the two pending rows that had nothing left under them.

=============================== ============== ==============
Figure                          R183 (S188)    R196 (S204)
=============================== ============== ==============
synthesized cells               34,022         33,951
placement utilization           58.8%          58.0%
setup at SS, hold at FF         +5.5, +10.0    +6.2, +7.4
slew pins over (FF)             2              0
RTL comparison, registers       28 differ      5,878 of 5,878 equal
clock slew TT, port skew SS     50.6, 25.7 ps  45.1, 26.8 ps
static drop                     0.224%         0.224%
power at TT                     85.4 mW        85.4 mW
=============================== ============== ==============

R198: the slice's ECO again
---------------------------

S165 read 18 pins over the slew limit on R162, the same pins at the same
slews as the extraction before its second ECO round: repair_design buffers
on its own wire estimate and passed those nets. The ECO now reads its own
violator report on the extraction and, after repair_design, puts a BUFx6f
halfway between the driver and the loads still over on each net that the
repair left (flow/eco.tcl). The slice's ECO stage ran again from R162's
route in a scratch checkout (four threads) and was copied into the build
folder.

.. code-block:: text

   round 1: 143 loads over the slew limit on the extraction, 7 halfway repeaters
   round 2: 0 loads over the slew limit on the extraction, 0 halfway repeaters

S205 (``-j 4``): no pin over the slew limit at any corner (S165: 18). Setup
-2.7 ps at SS at 5 store port registers and hold -3.2 ps at FF at 6 (S165:
-2.1 ps at 4 and -3.5 ps at 8), the store port registers' clock spread that
the pending rows describe. The slew row was removed.

The top: input buffers and derived offsets
------------------------------------------

F190 on R187 missed flat setup by 107.6 ps at ``u_slice1``'s update port
into the tracker, where the top's own timing read -1.9 ps: a BUFx5 at the
top drove 195 um of wire into ``upd_data[53]``, and the tracker's input hold
buffer then took 341 ps on that slew. The tracker's view takes its inputs as
driven by a BUFx4 at the pin and holds them to scalar checks, so the top
could not see it (R153 showed the same at ``place4192``, 292 ps). The
placement stage now puts a buffer beside every partition input whose driver
stands more than 50 um away (208 on R202: the tracker's update pins and the
slices' configuration, reset, taken and scan inputs).

``scripts/derive_partition_offsets.py`` derives the partition clock offsets
from the port-register skew report and the flat hold report of the layout
before: it shifts each partition's registers by its share of an offset
(0.742 of it at SS, measured between the slices of P191), moves the mean
arrival that the input budgets count from by the register-weighted shifts,
and picks the offsets with the largest worst margin over the 60 ps skew
bound and the hold of the abutted store and acknowledgment inputs at FF
(D197):

.. code-block:: text

   current: u_slice0 -75 u_slice1 -75 u_slice2 0 u_slice3 0 u_tracker -45
     -42.7 ps  skew u_slice3 update_port
     -14.9 ps  hold u_slice1 store_port
   derived: u_slice0 -110 u_slice1 -110 u_slice2 -35 u_slice3 -35 u_tracker -50
     -20.7 ps  skew u_tracker update_port
     -13.6 ps  hold u_slice1 store_port

No whole-partition offsets meet both. P208 on R202 agrees with the model:
13 of 38 interfaces over 60 ps, worst 81.2 ps at ``u_slice0``'s put stream
(P191: 12, worst 102.7 ps), every slice's scan interface among them (its
own registers spread 68.8 ps).

R202 (``make kohatu_psu-handoff NUM_THREADS=10`` on R198 and R196) came out
of its one ECO round at -62.7 ps of setup: ``u_slice0/scan_in[0]``'s net
reached the slice pin at 621 ps of slew behind 205 ps of wire, a pin that
no slew limit covers because the view sets none, and one input buffer
beside the tracker stood at 339 ps after the reroute. F209 on R202:

.. code-block:: text

   func   slow  setup  -147.4 ps, 13 endpoints (scan_in[0] into u_slice0; without it -21.5 ps at u_slice1's put stream and u_slice3's feedthrough return, -21.4 ps at u_slice0's update port into the tracker)
   func   fast  hold     -8.4 ps, 125 endpoints, all at the store inputs of u_slice0 and u_slice1
   shift  slow  setup  +549.6 ps
   shift  fast  hold     +0.6 ps

The top's ECO now holds every pin to 320 ps as the placement stage does,
and runs two rounds. Its first start stopped on the new violator, a block's
bus pin that the ECO looked up by its escaped name; the lookup now tries the
plain name first (commit 6b8b29e). That edit to flow/eco.tcl also changes
the keys of the slice's and the tracker's ECO stages, which ran with the
version before it; the top's last stages were therefore run by their stage
commands, and the next ``make`` runs those two ECO stages again.

R207: the top's ECO again
-------------------------

The top's ECO, final, GDS and abstract stages ran again by their stage
commands (ten threads), since ``make`` would first have run the slice's
ECO again for the edited flow/eco.tcl.

.. code-block:: text

   round 1: extracted -75.2 ps; 132 loads over the slew limit on the extraction, 1 halfway repeater; after the repair +9.6 ps
   round 2: extracted  -8.2 ps; 20 loads over, 0 halfway repeaters; after the repair +6.1 ps
   final extraction: setup +6.7 ps, hold +0.6 ps, no pin over the slew limit

=================================== ================= ================= =================
Check                               R187 (F190, P191) R202 (F209, P208) R207 (F213, P214)
=================================== ================= ================= =================
top on the views, setup and hold    -1.9, -3.1 ps     -62.7, +0.6 ps    +6.7, +0.6 ps
top slew pins                       3                 1                 0
``func`` setup at SS, flat          -107.6 ps (31)    -147.4 ps (13)    -18.1 ps (7)
``func`` hold at FF, flat           -14.9 ps (609)    -8.4 ps (125)     -12.8 ps (388)
``shift`` setup, hold, flat         +557.3, -3.1 ps   +549.6, +0.6 ps   +549.6, +0.6 ps
port-register skew over 60 ps       12, 102.7 ps      13, 81.2 ps       12, 77.3 ps
=================================== ================= ================= =================

The worst flat setup path on R207 runs from the egress's put grant through
``u_slice3``'s feedthrough return into ``u_slice1``'s output clock gates, and
``u_slice1``'s put stream into the egress misses by the same 18.1 ps; the
update port of ``u_slice0`` into the tracker misses by 4.1 ps. Flat hold
misses at the store inputs of ``u_slice0`` and ``u_slice1`` and, by 2.1 ps,
at 6 acknowledgment inputs of the tracker, because the mean arrival that
the input budgets count from moved earlier with the slices.

S215 (``signoff run signoff/kohatu_psu.toml -j 6 --record``) was still
running at the landing. Lock, design, size, structure, placement, corners,
crossings, grid, equivalence, routing and the RTL comparison passed; slack and electrical failed only on
the pending rows for setup, hold and slew, which were removed; parasitics
and port buffers read the 2,672 abutted ports as before ('tool:'). The deck,
LVS, gate-level simulation, power and IR had not reported.

Not run on R207: the top's sign-off to its end, the IR split, the bus plan,
the scan shift simulation and the abutted-port check.
