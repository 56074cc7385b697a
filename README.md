# Kohatu-PSU

Kohatu-PSU is the put-and-signal unit of one scale-up port group of an
accelerator NIC. Four coalescing slices merge warp-wide remote stores into
64-byte puts, a tracker keeps the count of outstanding puts for each of 2,048
signals, and the egress sends the puts and, once every put that a signal
covers has been acknowledged, the signal write, on the link's credit-based
transmit port. The block is implemented in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C) as a top level (`kohatu_psu`) with two hardened partitions: the slice
(`psu_slice`, placed four times) and the tracker (`psu_tracker`).

![kohatu_psu routed, run R207, rendered from its GDS](runs/kohatu_psu_layout.png)

The top after routing and its ECO (run R207), rendered from its GDS by
`scripts/render_layout.py` (`make picture`): each pixel shows how much of it
each metal layer covers, from the cells' first metal (blue) through M2 to M6
to the top's M7 (dark teal). The four slices stand two by two in the west of
the die, each with its row of three SRAMs (the pale squares with their
supply grid) along its outer edge and its logic towards the middle channel;
the strip east of them carries `u_slice3`'s put wires north on M7 to the
egress, the top region above the tracker holds the top's own cells, and the
tracker with its register files holds the south-east corner. R207's die is
577.152 by 230.040 um, the outline at RTL freeze, with both partitions held
at their freeze widths. Pictures of the
placed and routed levels as the flow draws them (cells, macros, regions and
blockages as flat shapes) are in runs/, from earlier runs.

**Status: the tracker is signed off (S204); the slice and the top are not.**
The tracker's combining stage now lets an acknowledgment, arm or disarm
into a bank wherever it leaves a free entry for the next increment, so every
source is served within a bounded time and acknowledgments alone are taken at
one per cycle, while a lone slice keeps one put per cycle. The tracker was
laid out again on it (R196), the slice's ECO ran again with a repeater for
each load that its repair left over the slew limit (R198), and the top was
built again on both with a buffer beside every far-driven partition input
and with partition clock offsets derived from the skew and hold of R187
(R202, then its ECO again, R207).

This pass (record r196_free_entry_relayout) kept the build folder of the
passes before.

- `psu_tracker` (R196, S204 at `-j 4`): SIGNOFF PASS, 28 checks. Setup +6.2
  ps at SS, hold +7.4 ps at FF, no pin over the slew limit, clock slew
  45.1 ps at TT, port-register skew 26.8 ps at SS, static drop 0.224%, the
  RTL comparison proves all 5,878 registers equal (S188: 28 token-arbiter
  registers read as different), mutants 29 of 30 and 18 of 20, 85.4 mW at
  TT. Its cells cover 58.0% of its free core after placement, against the
  starting 54% (pending).
- `psu_slice` (R198, S205 at `-j 4`): SIGNOFF FAIL only on the pending row
  for slew, which nothing fails any more and which was removed, so the
  verdict now stands at OPEN. No pin is over the slew limit (S165: 18).
  Setup misses by 2.7 ps at 5 store port registers (S165: -2.1 ps at 4)
  and hold by 3.2 ps at FF at 6 (S165: -3.5 ps at 8). Port skew 41.2 ps
  at SS against 44.4 ps, clock slew 41.3 ps at TT, static drop 0.270%.
- `kohatu_psu` (R207 on R198's slice and R196's tracker): the die is
  577.152 x 230.040 um (132,768 um2, within the goal of 133,000 um2). On
  the partitions' views it meets setup (+6.7 ps at SS) and hold (+0.6 ps at
  FF) with no pin over the slew limit (R207's final extraction; S189 on
  R187: -1.9 ps, -3.1 ps and 3 slew pins). Its sign-off S215 (`-j 6`) was
  still running when this pass landed: lock, design, size, structure,
  placement, corners, crossings, grid, equivalence, routing and the RTL
  comparison had passed, slack and
  electrical failed only on the pending rows for setup, hold and slew, which
  nothing fails any more and which were removed, and the 'tool:' rows read
  as before (2,672 abutted ports).
- Across the levels on R207 (F213, P214): `func` setup -18.1 ps at SS in 7
  endpoints, all at the boundary (the egress's put grant into `u_slice1`
  and `u_slice1`'s put stream; `u_slice0`'s update port into the tracker
  -4.1 ps), against -107.6 ps on R187 (F190) and -60.2 ps on R153 (F156);
  hold -12.8 ps at FF in 388, at the store inputs of `u_slice0` and
  `u_slice1` and 6 acknowledgment inputs of the tracker (F190: -14.9 ps,
  F156: -22.2 ps); `shift` setup +549.6 ps and hold +0.6 ps (F190: -3.1
  ps). Port-register skew is over 60 ps at 12 of 38 interfaces, worst 77.3
  ps at `u_slice0`'s put stream (P191: 12, worst 102.7 ps; P157: 7, worst
  111.3 ps), four of them the slices' scan interfaces, whose own registers
  spread 68.8 ps. R202, the same top before its second ECO, read -147.4 ps
  flat (F209) at `scan_in[0]` into `u_slice0`, whose net the view left
  without a slew limit.

Timing at SRAM pins rests on views that exist at the typical condition
only, so every slack of a path that starts or ends at an SRAM pin is an
estimate (specification, Memories), in the figures above and in the table
below.

No figure below is a sign-off figure unless its run is a `signoff run`.

## RTL freeze

The RTL was frozen at commit aea3f8f. Three changes have been made since.
The tracker's combining stage ranks the groups of a bank in three classes
(acknowledgments, arms and disarms turned away seven cycles running, then
increments, then the others), orders waiting sources by age, and lets a
third-class group into a bank only where it leaves a free entry; a bank
reads the group behind a head that waits for its fire token (commits
5e7b5f4, b36ce10 and 84e3356, specification, Counting). A lone slice fed
every cycle fell to 982 to 990 puts per 1000 cycles once the link
acknowledged its puts; after the first repair an acknowledgment, arm or
disarm waited for as long as increments streamed into its bank, and after
the second one it still did beside a stream acknowledged two at a time, and
acknowledgments alone were taken at one in three cycles. The token arbiter's
order matrix and the age matrix are packed vectors (commit 896ae76), because
synthesis folded the unpacked rows into memories whose register names the
RTL comparison paired with the wrong bits. The other two are for closure and do not change the function. Commit 3e0c569 restructures the
slice's output buffer so that the late grant only picks between next states
decoded ahead for both of its values, at each of 17 select copies and 17 head
clock gates, through a pick module that synthesis keeps apart (specification,
Clocking). A later commit gives the slice's intake 17 copies of its skid
select, one for each lane of the beat and one for its header, because the
single register drove all 656 bits of the beat multiplexer and missed the
period by 143.8 ps after routing (S114). The benches, coverage and mutants
pass on the new RTL at the slice and the top (runs B111); the RTL versions
were not compared formally. The measured
sizes at freeze and the die outline that the specification's utilization
targets give are derived in the specification (Floorplan, Measured outline):

| Level | Synthesized cells | Standard-cell area with scan | Utilization | Outline |
|---|---|---|---|---|
| `psu_slice` | 28,456 | 4,955.3 um2 | 48.0% | 197.760 x 109.032 um |
| `psu_tracker` | 31,415 | 4,466.4 um2 | 53.9% | 139.776 x 100.008 um |
| `kohatu_psu` | 4,068 of its own | 539.1 um2 | | 577.152 x 230.040 um, 2.51:1, 0.133 mm2 |

The channels between partitions are 11.904 and 11.928 um, and the strip east
of the second column is 29.952 um. The timing misses that remain with this RTL
(the slice's store inputs and its grant input, the tracker's arrival flags
into the armed table) are left to physical closure: port-register clocking,
repair after global route and ECO on the routed databases. The tracker's
were closed by its ECO (R37, S38). Coverage runs in CI at every level.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Egress puts, all four slices busy | at least 1000 per 1000 cycles | 1000 | top bench `workload` (CI run C01) | 38d30b8 |
| Store latency without contention | at most 14 cycles | 10 | top bench `latency` (C01), and `scripts/check_latency.sh` | 38d30b8 |
| Signal latency without contention | at most 13 cycles | 10 | top bench `latency` (C01) | 38d30b8 |
| Lone slice, full lines | 1000 puts per 1000 cycles | 1000, also after a stall | top bench `single_slice` (C01) | 38d30b8 |
| Lone slice, full lines, every put acknowledged singly on either port 1 to 4 cycles after it leaves | 1000 puts per 1000 cycles | 1000 and 1000 in two windows at seeds 1 to 200, alone and inside `single_slice` (worst windows 982 to 990 at seeds 1 to 4 on the RTL before commit 5e7b5f4; 998 or 999 at seeds 140, 175 and 198 with the held-group rule taken out and no free entry) | top bench `single_slice` and `lone_slice_acks` (B199, and seeds 2 to 200 alone) | 84e3356 |
| Signal writes beside a stream of full lines into their bank (port 0 to 0x3ff, bank 7) | written while the stream goes on | count-zero request written 26 cycles after it is offered, a put's write 15 to 19 cycles after its acknowledgment (worst of four rounds), at seeds 1 to 60 of the run alone (no write in 1000 cycles on the RTL before commit 596724e) | top bench `single_slice` and `bank_wait` (B199) | 84e3356 |
| Count-zero requests beside a stream into their bank acknowledged two at a time | written while the stream goes on | 27 cycles, both patterns, seeds 1 to 60 (no write in 1000 cycles on b36ce10) | top bench `single_slice` and `ack_pairs` (B199) | 84e3356 |
| Acknowledgments alone, one signal and 16 signals of one bank | at least 1000 per 1000 cycles | 1000 (one port), 2000 (both ports, one signal), 1000 (one bank, one port and both); 334, 670 and 334 on b36ce10 | tracker bench `ack_bank`, top bench `held_arm` (`ack_stream`) (B199, B200) | 84e3356 |
| Puts when the link returns each credit after the put's acknowledgment | 250 in every window of 250 cycles | 250 in all eight windows (211 in one on b36ce10) | top bench `workload` (`ack_return`) (B199) | 84e3356 |
| Tracker updates, spread IDs | at least 4000 per 1000 cycles | 5937 (B184: 5828 under the held-group rule) | tracker bench `workload` (B200) | 84e3356 |
| Tracker updates, one signal | at least 1000 per 1000 cycles | 1693 | tracker bench `same_signal` (S15) | a5195b5 |
| Coverage, lines and branches | 90% each | tracker 99.5% and 98.3%, slice and top 100% and 100% | `signoff run --only coverage` in CI | 58bed1d |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | tracker 29 and 18, slice 28 and 20, top 26 and 16 | B200, B199, CI | 84e3356 |
| Tracker setup slack at SS, routed and extracted | 0 | +6.2 ps (S188 on R183: +5.5 ps) | S204 | 896ae76 |
| Tracker hold slack at FF | 0 | +7.4 ps (S188: +10.0 ps) | S204 | 896ae76 |
| Tracker static IR drop | 0.4% a rail | worst 0.224% (S188: 0.224%; S166 on R163: 0.491% on VDD, where the grid left VDD rails fed from 2.37 um away) | S204 | 896ae76 |
| Tracker clock slew at TT, port-register clock skew at SS | 60 ps, 44.4 ps | 45.1 ps, 26.8 ps (S188: 50.6 ps, 25.7 ps; S179 on R178: 156.7 ps and 59.6 ps before the trunk split) | S204 | 896ae76 |
| Tracker DRC, LVS, routing, antennas | clean | router 0 violations at the end of the routing stage and of both ECO rounds, LVS passes, the deck passes; no antenna rules in the kit | S204 | 896ae76 |
| Tracker power at TT on the bench workload | recorded | 85.4 mW (S188: 85.4 mW) | S204 | 896ae76 |
| Tracker sign-off | SIGNOFF PASS | SIGNOFF PASS psu_tracker: 28 passed (S188 on R183: failed on 2 slew pins at FF and on the RTL comparison of 28 token-arbiter registers, whose names synthesis had folded into a memory) | S204 | 896ae76 |
| Slice setup slack at SS, routed and extracted | 0 | -2.7 ps at 5 store port registers (`in_beat[23]`), hold -3.2 ps at FF at 6, after two ECO rounds (S165 on R162: -2.1 ps at 4 and -3.5 ps at 8) | S205 | b1e127d |
| Slice router violations | 0 | 0 at the end of the routing stage and of both ECO rounds | R162 | f188c35 |
| Slice global-route overflow after the clock tree | 0 | none after the routing stage's repair, 38 tracks before it (R149: 50 after it) | R162 | f188c35 |
| Slice synthesized cells | planned 21,000 (check at 42,000) | 28,456 | R25 | aea3f8f |
| Slice utilization after placement, routed | 48% | 48.8% after placement at the freeze width, with the band's repeaters left out (check_floorplan); R60: 49.7% and 53.7% | T112, R60 | 344536e |
| Tracker utilization, placed | 54% starting | **over**: 58.0% after placement (R196; R183: 58.8%), at the freeze width of 139.776 um | R196 | 896ae76 |
| Outline | about 2.5:1, channels at most 12 um | 2.51:1, channels 11.9 um; **missed** by the strip between `u_slice3` and `u_tracker`, 29.952 um wide | R22 | b1122e7 |
| SLVT share | at most 32% of cells | slice 6.4% (G10), tracker 8.7% (R14), top 0.1% (P09) | | |
| Slice static IR drop | 0.4% a rail | 0.270% (S165: 0.299%; S26: 0.884% on the first grid) | S205 | b1e127d |
| Slice DRC, LVS, routing | clean | pass | S205 | b1e127d |
| Slice clock slew at TT, transition at SS | 60 ps, 320 ps | 41.3 ps; no pin over 320 ps at any corner, worst 311.4 ps at SS (S165: 18 pins, worst 379.3 ps) | S205 | b1e127d |
| Slice clock port skew at SS | 44.4 ps | 41.2 ps (S165: 41.6 ps) | S205 | b1e127d |
| Slice power at TT on the top bench workload | recorded | 37.2 mW, on the workload run that now ends with `ack_return` (S165: 42.6 mW on the shorter run) | S205 | b1e127d |
| Top router violations | 0 | 0 at the end of the routing stage and of the ECO | R167 | f188c35 |
| Top setup and hold on the partitions' views, extracted | 0 | +6.7 ps and +0.6 ps on the final extraction, after the second ECO with every pin held to 320 ps (R202: -62.7 ps; R187: -1.9 and -3.1 ps) | R207 | 6b8b29e |
| Top slack in sign-off | 0 | setup and hold met at every corner and mode (S215, as far as it ran; S189 on R187: -1.9 ps and -3.1 ps) | S215 | 6b8b29e |
| Die area | at most 133,000 um2 | 132,768 um2, 577.152 x 230.040 um, the freeze outline, with the tracker held at its freeze width (R167: 134,060 um2) | R207 | 6b8b29e |
| Top clock port skew at SS, clock slew at TT | 44.4 ps, 60 ps | 12.8 ps, 36.4 ps, pass at every corner (S140: 20.3 ps, 44.4 ps) | S155 | befa784 |
| Top slew at SS | Liberty's and the SDC's limits | met at every corner (S215, as far as it ran; S189 on R187: 3 pins at SS) | S215 | 6b8b29e |
| Top DRC, LVS, routing | clean | router 0 violations, LVS, routing and the deck pass | S155 | befa784 |
| Top power at TT on the bench workload | recorded | 260.2 mW, with the slices at 42.2 mW each and the tracker at 84.5 mW (S140: 261.2 mW) | S155 | befa784 |
| Top static IR drop | 1.6% a rail | sign-off pending as 'tool:' (S155: 4.081% and 3.927% with each partition's current at one node of each pin); own check 0.768% and 0.707% with the current spread along the pins, at the tracker's pins | R167 | f188c35 |
| IR split, partition plus top at its pins | 2% a rail | worst 1.016% (VDD) at `u_tracker`, own check `--top-pins` with S155, S154 and S152 (R139: 1.016%) | R153, S155 | befa784 |
| Top global-route overflow | 0 | none on the first global route nor after the repair | R167 | f188c35 |
| Flat timing, routed levels | setup and hold met | **missed**: `func` setup -107.6 ps (SS, 31 endpoints, all at the boundary: `u_slice1`'s update port into the tracker), hold -14.9 ps (FF, 609), `shift` setup +557.3 ps (F169 on R167: -42.0 ps and -11.8 ps) | F190 | b683ebe |
| Port-register skew across levels, SS | 60 ps | **missed**: 102.7 ps, 12 of 38 interfaces over, worst `u_slice3`'s update port against the tracker (P170 on R167: 101.0 ps, 14 of 38) | P191 | b683ebe |
| Partition clock balance at the top | registers within a delay buffer of their offset (`u_slice0` and `u_slice1` -75 ps, `u_tracker` -45 ps) | top 919.7 ps; `u_slice0` and `u_slice1` 853.5 and 853.8 ps (-66 ps), `u_slice2` and `u_slice3` 919.5 and 922.3 ps, `u_tracker` 872.9 ps (-47 ps) (SS plus FF sums, placement parasitics; R63 without offsets: 842.8 against 826.1 to 840.3 ps) | R99 | d54cded |

The runs and the commit of the flow and RTL that each used are in
runs/runs.rst.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level and tracker testbenches, the scan shift and reset testbenches, behavioural models of the kit memories |
| model/ | transaction-level reference model, Murphi models of the tracker protocol |
| constraints/ | SDC by level, with the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, settings per level, flat timing |
| designs/, signoff/ | design descriptions, sign-off configurations per level and the open items (signoff/pending) |
| scripts/ | CI script, the project's own checks, scan shift simulation, port skew check, bus plan generator |
| tests/cases/ | bad inputs that each own check must refuse |
| doc/ | specification, interface, design review, integration notes for the NIC, bus plan |
| runs/ | run table, run records, layout pictures, sign-off figures (signoff.csv) |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout with
its Python module (`$PYTHON_EXE`) and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants at every level, the slice through placement, early sign-off checks at every level, the floorplan target check, the own checks and each own check on its bad input |
| `make psu_tracker-route` | one level through one stage (stages: synth, floorplan, pdn, global, place, groute, cts, route, eco where the level has ECO settings, final, gds, abstract) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF (each in a session of its own), netlist, SPEF under each corner's name (one extraction: the kit has one set of rules) and the SDC of each mode, of every level; doc/integration.rst says what each is |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level (minutes to an hour) |
| `make signoff` | every level built and signed off, then the own checks on the final databases (top drop, utilization, SLVT share, IR split at the partitions' pins, latency, unknowns after reset, flat timing, port-register skew, abutted ports, scan shift), each run whatever failed before it; not yet run end to end in this form |
| `scripts/check_implementation.sh` | utilization, SLVT share, IR split, bench latencies and unknowns after reset |
| `scripts/scan_shift.sh LEVEL NETLIST...` | shifts a pattern through every scan chain of a netlist (`SCAN_JOBS=N`: one process a chain) |
| `scripts/check_top_ir.sh TOP_ODB POWER_TSV PARTITION_REPORT...` | the top's static drop with each partition's current spread along its M6 pins (stands in for sign-off's ir at the top) |
| `scripts/check_ir_split.py [--top-pins LOG] TOP_REPORT PARTITION_REPORT...` | partition plus top drop within 2% a rail, with `--top-pins` at each partition's own pins |
| `scripts/check_abutted_ports.sh TOP_ODB PARTITION_ODB...` | each abutted store and acknowledgment port lies on its partition pin and meets a buffer behind it (stands in for sign-off's parasitics and port buffers there) |
| `scripts/flat_timing.sh` | flat timing of the top with both partitions' netlists and SPEF, both modes, SS and FF |
| `make picture` | renders runs/kohatu_psu_layout.png from the top's final GDS by metal cover (`scripts/render_layout.py GDS PNG [WIDTH]`, about 3 minutes) |
| `make model` | both Murphi models (outside CI, about 2 minutes) |

Stages are keyed on the content of their inputs, so a fresh checkout rebuilds
only what changed. `NUM_THREADS` (default 4) pins the thread count. A
level's routing settings (the repair after global route, the router's last
iteration) stand in `flow/LEVEL/routing.tcl`, and a level's ECO repairs on the
routed database in `flow/LEVEL/eco.tcl`; an experiment may override them
with `ROUTE_REPAIR=0` or `ROUTE_ITERATIONS=N`, which the routing stage's key
records.

## What was run and what was not

- This pass (record r196_free_entry_relayout) kept the build folder of the
  passes before. The top bench's `lone_slice_acks`, `single_slice` and
  `bank_wait` ran alone at seeds 1 to 200 on each version of the combining
  stage, and every top and tracker run at seeds 1 to 10 or 1 to 60, in a
  scratch build of the RTL; the benches, coverage and mutants of the tracker
  and the top ran through `signoff run --only` (B199, B200), and both
  Murphi models through `make model` (M201). R196 (`make psu_tracker-handoff
  NUM_THREADS=10`) built the tracker from synthesis and S203 and S204 (`-j
  4`) judged it. R198 ran the slice's ECO stage again in a scratch checkout
  (four threads) and was copied into the build folder; S205 (`-j 4`)
  judged it. The partition clock offsets were derived from P191 and F190
  (D197). R202 (`make kohatu_psu-handoff NUM_THREADS=10`) built the top,
  and the port-register skew check P208 and flat timing F209 ran on a copy
  of it. The top's ECO and later stages then ran again by their stage
  commands (R207). Flat timing F213 and the port-register skew check P214 ran on R207, the layout picture was rendered from its GDS, and S215 (`-j 6`) was still running at the landing. CI on clean clones with an empty
  HOME: C206 on 6ba95b3 passed 14 of 14; C212 on 5be2d01 passed 14 of 14.

- This pass (record r183_rank_bounded_wait) kept the build folder of the
  passes before. The top bench's `single_slice`, `bank_wait` and
  `lone_slice_acks` ran alone at seeds 1 to 40 on each version of the
  combining stage, and the benches, coverage and mutants of the tracker and
  the top through `signoff run --only` (B184). The bank model ran with
  Rumur (M185), and with its wait bound at 9, 10 and 11 and with the age
  order or the escalation taken out. R181 (the top on R178) and two starts
  of R183 were stopped when the RTL changed. R183 (`NUM_THREADS=12`, from
  synthesis, in a scratch checkout) ran to its views and was copied into
  the build folder; S188 (`-j 3`) judged it, and its RTL comparison ran
  again alone. R187 (`make kohatu_psu-handoff NUM_THREADS=12`) built the top
  on it; S189 (`-j 10`) was still running at the landing. Flat timing F190,
  the port-register skew check P191, the floorplan check on R183's
  placement, the own drop check on S189's power figures (0.800% on VDD and
  0.735% on VSS, both within 1.6%), the abutted-port check (2,672 ports, 0
  failed) and `scripts/check_implementation.sh` (8 of 9: its IR split needs
  the top's sign-off report, which S189 had not yet written) ran on R187.
  The bus plan, the scan shift simulation and `make signoff` were not run. CI on clean clones with an
  empty HOME: C186 on b683ebe passed 14 of 14; C192 on 997ae4a passed 14 of
  14.
- This pass (record r173_tracker_grid_and_width) kept the build folder of
  the pass before. S173 (`-j 8`, at a lower priority than the runs beside
  it) judged R167. The scan shift simulation SC174 on R167 (three
  processes) was stopped unfinished. The tracker was laid out in a scratch
  checkout: R175 (`NUM_THREADS=10`, from the pdn stage, with the mended
  grid at the old width) to its final stage; R177 (its second ECO round)
  was stopped in its first; R178 (`NUM_THREADS=12`, from the floorplan, at
  the freeze width) ran to its views, its ECO stage started twice (the first
  stopped on RSZ-0074). S179 (`-j 12`) judged R178 in the build folder. The
  floorplan check ran on R163's and R178's placement and on the pdn stage
  of the mend. CI on clean clones with an empty HOME: C176 on 42b6f69
  passed 14 of 14; C182 on e7126b1 passed 14 of 14. The top on R178 (R181,
  `make kohatu_psu-handoff NUM_THREADS=10`) was started before this
  landing: its floorplan reads 577.152 x 230.040 um, and its later stages
  had not finished. Flat timing, the port-register skew check, the bus
  plan, the own drop check and `make signoff` were not run in this pass.
- The pass before (record r162_increment_rank_relayout) began on a new machine
  with an empty build folder. `make psu_slice-handoff NUM_THREADS=10` (R162)
  and `make psu_tracker-handoff NUM_THREADS=5` (R163) ran side by side from
  commit f188c35's content; each was stopped once and started again when
  the SRAM derates changed, and the tracker once more when its bank queue
  changed (its first placement read -66.7 ps). S165 (`-j 5`) and S166
  (`-j 2`) judged them. `make kohatu_psu-handoff NUM_THREADS=8` built the
  top on them (R167), judged by S168 (`-j 8`). Flat timing F169 and the
  port-register skew check P170 (two threads each), the bus plan, the
  floorplan check at every level, the abutted-port check, the own drop
  check, `scripts/check_implementation.sh` (8 of 9: its IR split needs the top's
  sign-off report, which S168 had not yet written) and the scan shift
  simulation (SC171, three processes, not finished at this landing) ran on
  R167, R162 and R163. The benches, coverage and mutants of the tracker
  and of the top ran on the changed RTL (`signoff run ... --only
  lock,design,bench,coverage,mutants`, B164), and the top bench's
  lone-slice stream ran at seeds 1 to 8 alone and on the RTL before the
  mend. The worst paths at the slice's SRAM pins were read with the derived
  derates in a scratch STA session on R162 (the tracker's were not). CI on a
  clean clone of eb1f85f with an empty HOME passed 14 of 14 (C172). `make
  signoff` was not run end to end.
- This pass (record r148_rebuild_incremental_eco) began on a new machine
  with an empty build folder. `make psu_tracker-handoff NUM_THREADS=4`
  (R148) and `make psu_slice-handoff` (R149, ten threads) ran side by side; both ECO stages
  ran more than once while the ECO script was being fixed (see the record),
  and the databases of record were built with commit befa784. S152 (`-j 4`)
  and S154 (`-j 5`) judged them. `make kohatu_psu-handoff NUM_THREADS=8`
  built the top on them (R153, about 40 minutes), judged by S155 (`-j 7`).
  Flat timing F156 and the port-register skew check P157 (two threads
  each), the bus plan, the own drop check, the abutted-port check (2,672
  ports pass), `scripts/check_implementation.sh` and the scan shift
  simulation (SC158, three processes) ran on R153, R149 and R148. Trial
  T151 (the repair on each round's fresh global route) stopped twice on
  GRT-0232 and was taken out of the flow again. Trial T159 built the top
  again from its tree stage with the same clock offset for all four slices
  (five threads), and flat timing and the port-register skew check ran on
  it (four threads each); a sign-off run on it in that checkout, not
  recorded, met setup (+8.2 ps) and hold (+2.2 ps) and the slew limit at
  every corner. CI on clean clones with an empty HOME passed 14 of 14 on the new machine
  (C150 on a87f578, C160 on 211a37e, C161 on 3c00632).
  The later commit that takes the trial's option out of the ECO script
  changes no level's path, but it changes the ECO stages' keys, so the next
  `make` runs those stages again. `make signoff` was not run end to end.
- The pass before (record r134_twinned_trunk_signoff) kept its build
  folder. `make psu_slice-handoff NUM_THREADS=10` ran the slice from its
  tree stage (R134, about 130 minutes beside other runs) and `make
  psu_tracker-handoff NUM_THREADS=4` the tracker's tree stage, whose
  database came out the same (R135); S138 (`-j 4`) judged the slice. `make
  kohatu_psu-handoff NUM_THREADS=8` built the top on them (R139; its ECO
  stage was stopped once by hand and run again from the routed database),
  judged by S140 (`-j 6`). Flat timing F141 and the port-register skew
  check P142 (two threads each), the bus plan, the own drop check, the
  abutted-port check, `scripts/check_implementation.sh` and the scan shift
  simulation (SC143, two processes) ran on R139, R134 and R124. In scratch
  checkouts, the RTL with the read-pending copies went through the benches,
  coverage and mutants (B136) and through the slice's flow at four threads
  (T137), and an ECO with critical nets first in its fresh global route ran
  one round on R134's routed database and was stopped (T146). CI on a
  clean clone of 6c728ef with an empty HOME passed 14 of 14 (C147). `make
  signoff` was not run end to end.
- The pass before (record r123_rebuild_and_port_clocks) began on a new machine
  with an empty build folder. `make psu_slice-handoff NUM_THREADS=10` (R123,
  about 100 minutes) and `make psu_tracker-handoff NUM_THREADS=4` (R124,
  about 60 minutes) ran side by side and reproduced T112's and R80's stage
  figures; S126 (`-j 4`) and S127 (`-j 4`) judged them. `make
  kohatu_psu-handoff NUM_THREADS=8` built the top on them (R125, about 25
  minutes), judged by S129 (`-j 8`, 40 minutes). Flat timing F130 and the
  port-register skew check P131 (two threads each), the bus plan, the own
  drop check, `scripts/check_implementation.sh` (9 of 9), the abutted-port
  check and the scan shift simulation (SC132) ran on R125, R123 and R124.
  Trials of the slice's clock tree ran in a scratch checkout: T128a to g
  through the tree stage, and T128h through the routing stage (0
  violations) and one extraction. `make signoff` was not run end to end.
- This pass (record r108_two_round_eco) kept the last pass's build folder.
  The slice's ECO stage ran its two rounds as one stage (R108, eleven
  threads, 85 minutes) and wrote T105's database again, by MD5, and S114
  judged it (`-j 4`); the tracker's ECO stage ran again (R109) and left its
  later stages up to date. `make handoff NUM_THREADS=8` built the slice's
  final stages and views and the top from synthesis on them (R113), judged
  by S115 (`-j 7`). Flat timing F116 and the port-register skew check P117
  ran on R113, R108 and R80, and the bus plan was written from them. The
  own drop check read 0.780% and 0.830% on R113 with S115's power and the
  partitions' S114 and S84 reports, the IR split passed (worst 1.051% at
  `u_tracker`), and the abutted-port check passed all 2,672 ports.
  The scan shift simulation passed all eight chains on R113's netlist with
  R108's slice and R80's tracker (three processes, about 50 minutes beside
  other runs).
  A scratch checkout ran the benches, coverage and mutants on the RTL with
  17 skid select copies (B111) and the slice with them, its freeze width
  and fixed feedthrough repeaters through the global-route report (T110),
  the routing stage and its ECO (T112), whose edits the flow then took;
  the top was not built on it, and no sign-off run judged it. Since the
  routing stage changed for every level (it frees port hold cells, which
  only the slice has), the next `make` runs the tracker's and the top's
  routing stages again.
- The pass before (record r89_eco_fresh_route) kept its build folder too.
  The tracker's ECO stage ran again twice with the changed ECO flow (R89,
  R96) and wrote R80's database again, byte for byte, so S84 stands. The
  slice's ECO on R83 ran on incremental guides (R90, stopped at iteration
  eighteen with 2,331 violations) and then, as the committed setting, with
  a fresh global route (R94, router 0 after nine iterations, 35 minutes on
  twelve threads), and S97 judged it (`-j 4`, 24 minutes). A second ECO
  round (T98) and trees for the clock gates' enables with and without tree
  repeaters (T91, T93, to global route) ran in a scratch checkout and were
  not taken into the flow. The top was built on the current flow twice: R92
  in a second checkout on the slice as routed (S87's views), judged by S95
  (`-j 3`, 97 minutes), and R99 in the main checkout on R94's slice, judged
  by S100 (`-j 8`). Flat timing F101 and the port-register skew check P102
  ran on R99, R94 and R80, and the bus plan was written from them. The scan
  shift simulation passed all eight chains on R99's netlist with R94's slice
  and R80's tracker (three processes, about 55 minutes beside other runs).
  The own drop check (`scripts/check_top_ir.sh`) read 0.780% and 0.830% on
  R99 with S100's power and the partitions' S97 and S84 reports, and the IR
  split (`--top-pins`) passed, worst 1.051% at `u_tracker`; the
  abutted-port check passed all 2,672 ports of R99. CI rehearsals
  C103 on a clean clone of commit 000f0db (14 of 14, 19 minutes), C104 on
  408d71c (14 of 14, 18 minutes) and C107 on d674632 (14 of 14, 17
  minutes).
- Whole `signoff run` at every level. The tracker seven times (S15, S24,
  S35 as a rebuild, S38 after its ECO, S47 on R42, S52 on R50 and S78 on
  R75, both of which say SIGNOFF PASS), the slice three times (S26, S36 as a rebuild, S62 on R60),
  the top three times to the end (S39 on R37, S53 on R49, S64 on R63). S62
  ran beside S64, so S64's power and drop read the slice's power of its
  last finished run (S36, 40.0 mW; S62 measured 39.8 mW). The top's
  'tool:' rows were tried again with signoff 1.6d on R49 (S59, `--only`),
  with the same figures.
- The build folder was lost with a machine a third time. In this pass
  (record r80_slice_route_repair) the tracker was built again from
  synthesis (R80) and signed off by S84 (`-j 4`, 21 minutes), with R75's
  and S78's figures. The slice was built from synthesis to its tree once;
  from that tree database R81 and R82 tried the repair after global route
  with incremental routing (stopped before detailed routing: -300.2 ps and
  -47.8 ps, 640 tracks of overflow), and R83 ran the full repair with a
  fresh global route, now the slice's setting, and routed to 0 violations in
  nine iterations (38 minutes on ten threads). S87 judged R83 as routed
  (`-j 4`, 25 minutes), in a second checkout of commit 202c576 whose slice
  ECO settings were deleted so that the final stage took the routed
  database; that checkout also held trial T85 (the tree with repeaters every
  50 um, through the tree stage and one scratch global route). R83's ECO
  ran twice: the first, which rerouted the nets of every cell whose master
  changed (3,112 nets), stood at 9,824 violations after seven iterations
  and was stopped; the second keeps cells swapped between threshold
  flavours in place with their wires (2,537 nets): its router went from
  27,006 to 393 violations in fifteen iterations (about 80 minutes on
  twelve threads) and was still routing when this was written. CI
  rehearsals C86 (202c576) and C88 (4cbc9d3): 14 of 14 passed each. The top
  was not built on this machine.
- The build folder was lost with a machine twice before. The second time the tracker was built again from synthesis with the current flow
  (R75, signed off by S78) and the slice twice from one tree database (R76,
  which repeated R68's figures to its fresh global route and was stopped in
  detailed route, and R77 with timing repair after global route); the top
  was not built again. Earlier, every level was built again by `make` from
  committed files on a new machine (R34), and every stage figure came out as before, so the flow
  repeats at a fixed thread count. In this pass the slice was rebuilt from
  synthesis in a second checkout (R60, and R61, which was stopped in its
  detailed route after its global route showed no gain), and the top from its floorplan on R60's slice
  before its ECO (R63). R63 was built with `make -o` on the partitions'
  hand-off targets, because the flow's later edits would otherwise have
  rebuilt the tracker from its tree stage; the tracker's stages that R50 ran
  are those of commit e30529f. The slice's ECO stage did not finish (see
  Open items), so the slice's files in the build are R60's route, and a
  fresh `make` would run that ECO again.
- The ECO stage runs for the tracker (electrical and setup), the top
  (electrical and setup) and the slice (electrical, setup and hold, in two
  rounds, each routed globally afresh). New and resized cells are legalized
  with every other cell locked; the detailed router then routes every net
  again from its guides (R89), so a level's choice is between the
  incremental guides (tracker, top) and a fresh global route (slice). The
  slice's two rounds as a flow setting (commit cdd5e41) ran as one stage
  in R108.
- Scratch trials, on copies of routed layouts with sign-off's own drop
  scripts or the own drop check: the slice's grid (I43) and the top's grid
  (I48). Trials of the slice's port-register placement and clocking from
  placement to the tree (E44) and of the top's reset stations to a trial
  global route (E45) ran in a scratch checkout of the flow.
- Flat timing on R63 with R60's slice and R50's tracker (F65): `func` setup
  -248.7 ps at SS in 1,974 endpoints (the egress's grant register into
  `u_slice1`'s select copies) and hold -38.5 ps at FF in 2,827; `shift`
  setup +553.1 ps and hold -12.5 ps in 41. The port-register skew check
  failed 1 of 38 interfaces against 60 ps (60.5 ps at `u_slice3`'s put
  stream; F56: 27 of 38, 83.8 ps), and the bus plan table is written from
  R63 and F65.
- Static drop at the top: sign-off's ir check reads 4.081% and 3.927% on R63
  as on R49 (S64, and S66 with `--only power,ir` once S62 had finished, so
  that the slices' 39.8 mW counted; pending as 'tool:'). The own drop check
  (`scripts/check_top_ir.sh`) spreads each partition's current along its M6
  pins and reads 0.792% and 0.727% on R63 (R37: 1.580% and 1.280%); it fails
  at 7.855% with a tracker of 420 mW (tests/cases). The IR split
  (`scripts/check_ir_split.py --top-pins`) passes on R63 with S66, S62 and
  S52: worst 1.016% on VDD and 0.947% on VSS, both at `u_tracker` (R49:
  1.293% and 1.468% at `u_slice2`, when the slice's own drop was 0.884%). It
  now passes over sign-off's `pending/` items, which carry a pending row's
  state and no drop; S62's report still had two.
- The abutted-port check passed all 2,672 store and acknowledgment ports of
  R63 (and of R49), as many as S64 finds without a buffer and without
  parasitics.
- The own checks were each seen to fail on their bad input, and CI runs those
  cases (C57 on 3da6515, C58 on 6057358, C60 on b0a8d54 and C67 on 3cdae89: 14 of 14 passed each), but the drop check, which needs a
  routed top, was seen to fail here only. Utilization and SLVT share run in
  CI on the placed slice only.
- The scan shift simulation (`scripts/scan_shift.sh`) passed on the routed
  netlists of R25 (slice) and R37 (tracker and top), on R49's top with
  R50's tracker and R25's slice, on R63's top with R50's tracker and
  R60's slice, on R99's top with R94's slice and R80's tracker, on
  R113's top with R108's slice and R80's tracker, on R125's top with
  R123's slice and R124's tracker (SC132, two processes), and on R139's top
  with R134's slice and R124's tracker (SC143, two processes): all
  eight chains (7,991 four times on R134's slice, 7,975 on earlier ones,
  2,722, 1,708, 1,708 and 56 flops), two to four processes, 30 to 60
  minutes. It was not run on R50's
  tracker alone. It is zero-delay and is not in CI.

## Open items

- Top: the sign-off of R207 (S215) had not finished when this pass landed,
  and its figures were not recorded in runs/signoff.csv. Flat timing (F213
  on R207) misses setup by 18.1 ps at 7 boundary endpoints and hold by 12.8
  ps at FF at 388, at the store inputs of `u_slice0` and `u_slice1` and 6
  acknowledgment inputs of the tracker; port-register skew is over 60 ps at
  12 of 38 interfaces (P214, worst 77.3 ps). The offsets were derived
  (D197), but no whole-partition offsets meet the skew bound and the store
  inputs' hold together; the slice's store port clocking has to change
  with them (specification, Clocking). The IR split, the bus plan and the
  scan shift simulation were not run on R207.
- The tracker's bank model runs with runs of five offers, in which a group
  that an increment leads and that needs a fire token takes a whole run, so
  a stream of such groups is not modelled, and neither the age order nor the
  escalation is needed for its wait bound: the model passes with either or
  both taken out (specification, Protocol models). A variant that starts
  with a count of two exercised that group 2,013 times and passed in 231 s,
  too close to the model's 300 s time-out to be kept.
- Mutant survivors in the rank: in the tracker's control draw one tie-break
  term of the age order (`high[t] || (!high[s] && t < s)` stuck at 1), and
  in the top's draw bit 1 of a source's wait counter inverted.
- Slice (S205 on R198): setup -2.7 ps at SS at 5 store port registers and
  hold -3.2 ps at FF at 6. The store port registers spread about their mean
  within the slice's port skew limit, so the earliest lose setup and the
  latest hold (specification, Clocking).
- The slice's and the tracker's ECO stages ran with flow/eco.tcl as of
  commit b1e127d. Commit 6b8b29e adds a lookup of a block's bus pin by its
  plain name for the top, which changes those stages' keys, so the next
  `make` runs them again; their results were not rebuilt in this pass.
- The tracker's utilization after placement is 58.0% at its freeze width
  (R196) against the starting 54% +- 2 of the floorplan targets; the
  floorplan check reports it and signoff/pending lists it.
- At the top, one M2 rail pair ends 23.1 um from its nearest via to the
  straps, at (409.43, 229.77), and the rails at the core's east edge about
  4 um (measured on R167's grid with the floorplan check's rail-end measure,
  which sets no target at the top). The top's drop is judged by the own
  drop check, and this was not read further.
- The strip between `u_slice3` and `u_tracker` is 29.952 um wide against
  the 12 um channel limit. It carries `u_slice3`'s put wires north on M7 to
  the egress and holds only wires and repair buffers under the channels'
  soft blockage. The floorplan check reports it (`scripts/check_floorplan.sh
  kohatu_psu`, channels FAIL), and signoff/pending lists it. Held to 12 um,
  the 1,318 put wires that turn north there gave 48,771 tracks of
  global-route overflow (R22), so meeting the limit needs another route for
  those wires, a change of the top's floorplan that has not been made.
- The SRAMs have typical views only. Their delays are derated by the kit's
  widest corner spread (0.70 and 1.52) and their setup checks by 1.52, but
  their hold checks keep the typical 50 ps, and every slack at an SRAM pin
  is an estimate (specification, Memories).
- Top items pending with a 'tool:' reason: the ir check's lumped partition
  current (own drop check stands in), and parasitics and port buffers on the
  abutted store and acknowledgment ports (own abutted-port check stands in).
- Mutant survivors that no test catches, though all three levels pass the
  bars: in the tracker a constant that no input reaches and a read enable
  whose extra reads no output uses (S15); in the slice a RAM enable pin and
  the idle counter's reset, which the 128-cycle sweep masks; at the top the
  register block's held `UNDERFLOW_ID` inverted, two in the tracker's fire
  token, two memory pins, a redundant merge condition, a bit of the output
  buffer's granted state and the sweep's last flag, the last not analysed.
- The slice at `LANES_PER_CYCLE` 8 takes one beat every two cycles, so four
  slices then give 500 puts per 1000 cycles against the egress target; the
  design uses 16.
