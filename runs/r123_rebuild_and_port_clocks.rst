R123 to S129: every level built again, the top on the current slice, and the store port clocks
==============================================================================================

The machine that held the build folder was replaced, so every level was
built again from committed files (commit c321599), each stage keyed on its
inputs' content.

R123 and R124: the partitions again
-----------------------------------

``make psu_slice-handoff NUM_THREADS=10`` (R123) and ``make
psu_tracker-handoff NUM_THREADS=4`` (R124) ran side by side. The slice took
about 100 minutes (routing stage 33 minutes, ECO in two rounds 66 minutes)
and the tracker about 60 minutes (routing stage 38 minutes and ECO 16
minutes on four threads).

Both reproduce their earlier runs. The slice's ECO report reads, round by
round, the figures of trial T112 (round 2: -47.7 ps and -51.4 ps on the
extraction, -36.4 ps and -32.7 ps after the repair), although T112's routing
stage ran on seven threads and its ECO on eight, and the tracker's ECO reads
R80's (+5.2 ps and +1.1 ps after the repair, 28 cells swapped in place).

S126 and S127: their sign-off
-----------------------------

``signoff run signoff/psu_slice.toml -j 4 --record`` on R123 (21 minutes)::

   SIGNOFF OPEN psu_slice (not signed off): 24 passed; open: slack, clocks, electrical

Every figure equals S122's on T112: setup -91.4 ps at SS in 132 endpoints
(``u_crossbar.merged_same_header`` to ``u_builder.closed_data[285]``),
``in_ready`` output setup -33.3 ps, hold -25.1 ps at FF in 508 endpoints
(``in_beat[584]`` to ``u_intake.port_beat[584]``), port skew 56.0 ps at SS
against 44.4 ps at 202 of 1,406 port registers, 79 slew pins at SS (worst
``place3623/A`` 606.6 ps), drop within its share, DRC, LVS, routing, benches
and mutants pass, 42.9 mW. The items read OPEN rather than FAIL because the
pending rows name them; sign-off is not reached.

TRACKER_SIGNOFF

Why the store port registers come late
--------------------------------------

S122 and S126 fail port skew at the store port registers and miss hold at
their inputs. The leaf report below (sums of the slow late and the fast
early clock arrival, against the mean of every register, as the port-clock
balance counts them) was read on R123's tree stage with placement
parasitics and on its routed database with the ECO's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage (placement estimate)
     - Routed (extraction)
   * - Mean of every register (sum)
     - 417.3 ps
     - 455.2 ps
   * - Latest store port clock gate
     - +39.9 ps (``u_port_gate.u_icg_clone41``)
     - +123.8 ps (``u_port_gate.u_icg_clone27``)
   * - Store gates on leaves 0, 1, 2 and 4
     - +9 to +32 ps
     - +109 to +124 ps

The routed report places the lateness at one trunk net. The tree builder
drives eleven leaf buffers from ``clkbuf_2_1__f_clk`` (BUFx24 at 55.2, 62.8
um), six of them in a column at x 10 to 21 um from y 43 to 104 um, where the
store port registers' clock gates stand. As routed, that trunk reaches those
leaf buffers 53 to 67 ps after its driver at SS (clknet_2_1__leaf_clk: driver
145.5 ps, leaves 198.2 to 212.5 ps), while its neighbour trunk
``clkbuf_2_0__f_clk`` reaches its west leaves 25 ps after its driver. The
placement estimate reads clock wires at M5's resistance (19 ohm/um), and the
routed trunk runs on M2 to M5.

T128: tree-stage trials
-----------------------

Each trial ran the tree stage alone in a scratch checkout on R123's placed
database (one thread, about three minutes each), and was judged by the same
leaf report and the port hold cells' report:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest port gate over the mean (sum)
     - Store hold before the hold cells
   * - R123
     - the flow as committed
     - +39.9 ps
     - -57.9 ps
   * - a
     - leaf buffers grown to a 60 ps slew at SS (27, then 18, then 2 grown; 20 BUFx16f, 7 BUFx12)
     - +38.1 ps (mean 400.4 ps)
     - -58.4 ps
   * - b
     - late port gates moved onto the trunk net ahead of their leaf buffer (11)
     - +68.9 ps before the balance
     - -65.1 ps
   * - c
     - a twin of the leaf buffer for each late port gate (11)
     - +52.2 ps
     - -62.6 ps
   * - d
     - tree clusters of 12 sinks within 25 um (20 within 40)
     - +56.7 ps
     - -65.2 ps
   * - e
     - the platform's average clock wire resistance in the estimate (51 ohm/um)
     - +72.8 ps
     - -76.9 ps
   * - f
     - e, and the tree builder's buffer distance of 40 um
     - +72.8 ps (the same tree)
     - -76.9 ps
   * - g
     - e, and a BUFx12 repeater for the leaf buffers farther than 40 um from their trunk buffer (4 repeaters, 7 leaves behind the west one)
     - +76.2 ps
     - -84.2 ps

None made the store port gates earlier against the mean, and none was taken
into the flow. Trial e shows that the estimate with the platform's clock
figure reads much of the routed lateness (+72.8 ps against +123.8 ps) while
the tree builder builds the same tree with it. Trials a, c and g speed the
late leaves and the mean alike.

Trial h gives a twin to each trunk buffer whose farthest leaf buffer lies
more than 50 um away, and the two split the leaf buffers into two groups by
place, each buffer at the centre of its group, so that no stage is added
(three trunks split: 2 and 13, 4 and 7, 7 and 1 leaf buffers). It keeps
trial e's clock wire figure, so that the tree's repairs read the routed
lateness. At the tree stage the latest port gate stood +55.6 ps over the
mean (e: +72.8 ps). It then ran the routing stage (seven threads) and one
extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - R123
     - T128h
   * - Global route, after the repair: setup, hold
     - -121.9 ps (-13.07 ns), -82.7 ps (-30.90 ns)
     - -117.9 ps (-11.02 ns), -9.5 ps (-0.08 ns)
   * - Overflow after the repair
     - 58 tracks
     - 45 tracks
   * - Router
     - 0 violations
     - 0 violations
   * - As routed, latest port leaf driver over the mean (sum)
     - +123.8 ps (a store port gate)
     - +49.8 ps (``clknet_leaf_31_clk_free``); latest store port gate +38.5 ps

The flow takes trial h (flow/cts.tcl, the slice's closure settings), since
it removes the cause at the tree and both figures improved as routed. Its
ECO rounds and a sign-off run have not judged it, and the build's slice is
still R123, so the figures of record stay S126's until the next ``make``
rebuilds the slice from its tree stage and the top on it. The tracker's
tree stage key changes with flow/cts.tcl too; its settings name no reach,
so its tree is built as before.

R125 and S129: the top on the current slice
-------------------------------------------

``make kohatu_psu-handoff NUM_THREADS=8`` built the top from synthesis on
R123 and R124 (about 25 minutes). Its global route had no overflow, the
router finished with none, and the ECO read -2.7 ps and +0.3 ps on the
extraction (R113: -85.2 ps and -8.1 ps), +10.7 ps after it, with 24 buffers
in the 18 nets over 90% of the slew limit.

``signoff run signoff/kohatu_psu.toml -j 8 --record`` on R125 (40
minutes)::

   SIGNOFF FAIL kohatu_psu (not signed off): 23 passed; failed: slack, goals; open: ir, parasitics, electrical, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - S115 (R113)
     - S129 (R125)
   * - Setup at SS
     - -85.3 ps, 260 endpoints
     - +10.6 ps
   * - Hold at FF
     - -9.3 ps, 10 (scan connections)
     - -0.4 ps, 2 (``st1_beat[584]`` into ``u_slice1``)
   * - Slew pins at SS, FF
     - 102, 106
     - 1 (``place4220/A`` 326.2 ps), 32 (326.4 ps)
   * - Die area
     - 133,128 um2
     - 132,770 um2 (goal at most 133,000)
   * - Power
     - 258.3 mW
     - 262.9 mW

slack and goals fail because their pending rows (setup, die area) no longer
had a miss under them; the rows are removed, and a run with ``--only
slack,goals,electrical,levels`` then read slack, electrical and levels as
open. The 'tool:' rows read as before (ir 4.081% and 3.927%, 2,672 abutted
ports without parasitics or port buffer).

F130, P131 and the own checks
-----------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - F116 (R113, R108, R80)
     - F130 (R125, R123, R124)
   * - ``func`` SS setup
     - -143.8 ps (boundary -108.4 ps)
     - -91.4 ps, 379 endpoints (boundary -31.8 ps)
   * - ``func`` FF hold
     - -17.5 ps (927)
     - -31.6 ps (1,341)
   * - ``shift`` SS setup, FF hold
     - +543.8 ps, -9.3 ps
     - +564.7 ps, -8.1 ps (34)

The bus plan from R125 and F130 has 3 negative segments of 22 (R113: 10):
put stream 1 through ``u_slice3``'s feedthrough and on to the top logic at
-31.8 ps, and the slices' configuration and status at -4.8 ps. P131: 21 of
38 interfaces over 60 ps (P117: 19), worst 126.0 ps, the put streams of
``u_slice0`` and ``u_slice1`` (registers at 478.6 to 517.0 ps) against the
top's (543.7 to 604.6 ps). The own drop check read 0.792% and 0.727% with
S129's power, the IR split passed (worst 1.016% at ``u_tracker``),
``scripts/check_implementation.sh`` passed 9 of 9, the abutted-port check
passed all 2,672 ports, and ``SCAN_JOBS=2 scripts/scan_shift.sh`` passed all
eight chains (SC132).

CI on a clean clone of commit 431ac54 with an empty HOME (C133): 14 of 14
passed in about 19 minutes.

What was not run
----------------

T128h's ECO, its final views and a sign-off run; the top on T128h's slice.
``make signoff`` end to end. The slice's setup at the merge registers, the
``in_ready`` output, its slew pins and the partition clock offsets at the
top were not worked on in this pass.
