R14 and S15: tracker routed, and its first full sign-off run
============================================================

``psu_tracker`` was taken from its placement (commit aea3f8f, 30,887 cells)
through the clock tree of run T12, routing, extraction, GDS and its views,
and then through a whole ``signoff run`` with ``--record`` (commit 6bb906c
for the flow, and the final stage's net renaming of commit 769f552).

Routing (R14) repaired on global-route parasitics first, from -38.8 ps to
-10.2 ps of setup slack, and the detailed router reached no violation after
seven iterations. It took 1 h 42 min on four threads (6 h 29 min of CPU, 13.1 GB
at the peak), most of it in the first three iterations:

::

   [INFO DRT-0199]   Number of violations = 12519.
   [INFO DRT-0199]   Number of violations = 1901.
   [INFO DRT-0199]   Number of violations = 1530.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

After extraction the flow read -32.1 ps of setup slack (TNS -1,080 ps) and
+3.2 ps of hold, and sign-off read the same:

.. list-table::
   :header-rows: 1

   * - Check
     - Result (S15)
   * - lock, design, size, crossings, placement, lvs, equiv, routing, grid,
       bench, coverage, electrical, parasitics, corners, power, exceptions,
       constrained, clocks, sdc, macros, gatesim, rtl, drc, mutants, goals
     - pass (25 checks)
   * - slack
     - fail: setup -32.1 ps at SS in ``func``, 97 of 12,174 endpoints, -1.08 ns
       in all; hold +3.4 ps
   * - ir
     - fail: VDD 1.23% (8.6 mV) and VSS 0.87% (6.1 mV) against 0.4%
   * - structure
     - fail: 12 constant bits of ``sig_header``, which the transmit format
       fixes; they are now listed under ``[[allow]]`` with that reason, and
       ``--only structure`` then passed (7 of 7 items)
   * - antenna, levels, faults, frozen, rebuilt, record
     - not applicable (no antenna rules in the kit, no hardened block inside,
       no fault or frozen view listed, figures recorded for the first time)

The worst setup path runs from a bank's fire token through eight levels of
X1 cells into the pending-fire bits:

::

   Startpoint: g_bank[0].u_bank.fire_token[0]$_DFF_P_
   Endpoint: u_fire.pending[71]$_SDFF_PN0_
     0.1377    0.4050 v g_bank[0].u_bank.fire_token[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.1379    0.9885 ^ _45564_/Y (AND3x1_ASAP7_75t_R)
   -0.032057 slack

The clocks check passed: the cloned gates put the port registers near their
mean arrival. The drop is worst at the root buffers of the register tree
near the middle of the partition (67.5, 68.9 um), between the two bank
columns, so the grid needs more M5 and M6 there. The DRC deck ran on 36 of
the die's 154 windows, and 12,957 markers in 15 rules that stock blocks break
too were not judged. The mutants caught 29 of 30 and 19 of 20; the two
survivors are a constant that no input reaches (bank room count) and a read
enable whose extra reads no output uses.

Power was 83.7 mW at the typical corner on the bench workload, and the
figures went to runs/signoff.csv.
