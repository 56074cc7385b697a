# Kohatu-PSU

Kohatu-PSU is the put-and-signal unit of one scale-up port group of an
accelerator NIC. Four coalescing slices merge warp-wide remote stores into
64-byte puts, a tracker keeps the count of outstanding puts for each of 2,048
signals, and the egress sends the puts and, once every put that a signal
covers has been acknowledged, the signal write, on the link's credit-based
transmit port. The block is implemented in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C) as a top level (`kohatu_psu`) with two hardened partitions: the slice
(`psu_slice`, placed four times) and the tracker (`psu_tracker`).

![kohatu_psu routed, run R37](runs/kohatu_psu_final.png)

The top after routing and its ECO (run R37): the four slices (green) stand
two by two in the west of the die with the 12 um channels between them, the
top region is the 30 um strip east of them and the area above the tracker,
filled with the top's cells and fill (blue), and the tracker holds the
south-east corner. The die is 577.152 by 230.040 um. Pictures of the routed
slice and tracker are in runs/.

**Status: not signed off.** The first full pass is complete: every level is
routed with no router violation, has its GDS (the top's with the partitions'
merged) and hand-off views, and has had a whole `signoff run`. No level says
SIGNOFF PASS.

- `psu_tracker` (R37, S38): after the routed database's ECO, 27 checks pass,
  slack at every corner among them (setup +4.6 ps at SS, hold +4.4 ps at
  FF), with LVS, static IR (0.215% and 0.201% against 0.4%) and DRC on the
  36 of its 154 deck windows that its runs draw; the top's run found M4.W.3
  markers at the tracker's macro-grid vias, which none of those windows
  holds. The clock slew at TT stays open: 78.4 ps against 60 ps at 14 of
  5,443 clock pins behind one leaf.
- `psu_slice` (R25, S26, again S36 on this machine): 24 checks pass, DRC, LVS
  and routing among them; slack (setup -244.9 ps at SS, hold -43.3 ps at FF),
  static IR (0.815% and 0.884% on its first grid), clock slew (87.1 ps at TT)
  and electrical (the `scan_en` tree's slew, left without repair after global
  route) stay open.
- `kohatu_psu` (R37, S39): routed on the partitions' views with no overflow,
  then repaired on extracted parasitics by the ECO stage (slew over the limit
  at 146 pins in S31, at two after the ECO). S39's open items: the slices'
  store-port setup (-272.0 ps at SS) and hold (-34.5 ps at FF), `scan_out[0]`
  28.6 ps late, clock port skew (131.5 ps at SS, at the reset stations) and
  clock slew (60.6 ps at TT at three pins), and three items whose reason
  starts with 'tool:' (the ir check's lumped partition current, and
  parasitics and port buffers on the 2,672 abutted store and acknowledgment
  ports), for which own checks stand in and pass. Its deck check fails on
  1,496 markers of one M4 rule at the tracker's macro-grid vias over its
  SRAMs, which no window of the tracker's own runs drew.

No figure below is a sign-off figure unless its run is a `signoff run`.

## RTL freeze

The RTL is frozen at commit aea3f8f, and no RTL file has changed since. The
measured sizes at freeze and the die outline that the specification's
utilization targets give are derived in the specification (Floorplan,
Measured outline):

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
| Tracker updates, spread IDs | at least 4000 per 1000 cycles | 5931 | tracker bench `workload` (S15) | a5195b5 |
| Tracker updates, one signal | at least 1000 per 1000 cycles | 1693 | tracker bench `same_signal` (S15) | a5195b5 |
| Coverage, lines and branches | 90% each | tracker 99.5% and 98.3%, slice and top 100% and 100% | `signoff run --only coverage` in CI | 58bed1d |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | tracker 29 and 19 (S15), slice 28 and 20, top 27 and 15 | S15, CI | 58bed1d |
| Tracker setup slack at SS, routed and extracted | 0 | +4.6 ps after the ECO (S24: -26.5 ps in 17 endpoints) | S38 | e51373d |
| Tracker hold slack at FF | 0 | +4.4 ps | S38 | e51373d |
| Tracker static IR drop | 0.4% a rail | VDD 0.215%, VSS 0.201% | S24, S38 | e51373d |
| Tracker clock slew at TT | 60 ps | 78.4 ps at 14 of 5,443 pins | S38 | e51373d |
| Tracker DRC, LVS, routing, antennas | clean | router 0 violations, LVS passes, deck passes its 36 of 154 windows but the top's run (S39) finds M4.W.3 at its macro-grid vias, no antenna rules in the kit | S38, S39 | e51373d |
| Tracker power at TT on the bench workload | recorded | 84.5 mW | S38 | e51373d |
| Slice setup slack at SS, routed and extracted | 0 | -245.0 ps, hold -43.3 ps (flow's report) | R25 | b1122e7 |
| Slice router violations | 0 | 0 after 13 iterations | R25 | b1122e7 |
| Slice global-route overflow after the clock tree | 0 | 193 tracks | R25 | b1122e7 |
| Slice synthesized cells | planned 21,000 (check at 42,000) | 28,456 | R25 | aea3f8f |
| Slice utilization after placement, routed | 48% | 49.8%, 53.2% | G10, R25 | b1122e7 |
| Tracker utilization, routed | 54% | 56.0% | R23 | 2eed552 |
| Outline | about 2.5:1, channels at most 12 um | 2.51:1, channels 11.9 um, strip 30.0 um | R22 | b1122e7 |
| SLVT share | at most 32% of cells | slice 6.4% (G10), tracker 8.7% (R14), top 0.1% (P09) | | |
| Slice static IR drop | 0.4% a rail | VDD 0.815%, VSS 0.884% | S26 | eade2f1 |
| Slice DRC, LVS, routing | clean | pass (44 of 220 deck windows judged) | S26 | eade2f1 |
| Slice clock slew at TT, transition at SS | 60 ps, 320 ps | 87.1 ps, 684 ps on the `scan_en` tree | S26 | eade2f1 |
| Slice power at TT on the top bench workload | recorded | 40.0 mW | S26 | eade2f1 |
| Top router violations | 0 | 0 after seven iterations, and 0 after the ECO's four (R30: 0; R27: 621, capped) | R37 | 72fcf78 |
| Top setup and hold on the partitions' views, extracted | 0 | -271.4 ps and -33.0 ps (flow's report) | R37 | 72fcf78 |
| Top slack in sign-off | 0 | setup -272.0 ps at SS (775 endpoints), hold -34.5 ps at FF (393), output setup -28.6 ps (`scan_out[0]`) | S39 | 72fcf78 |
| Top clock port skew at SS, clock slew at TT | 44.4 ps, 60 ps | 131.5 ps at 43 of 659 port registers (a reset station), 60.6 ps at 3 pins | S39 | 72fcf78 |
| Top slew at SS | Liberty's and the SDC's limits | worst 339 ps, 2 pins over (S31 before the ECO: 428 ps, 146 pins) | S39 | 72fcf78 |
| Top DRC, LVS, routing | clean | router 0 violations, LVS and routing pass; deck: 1,496 markers of M4.W.3 at the tracker's macro-grid vias (279 of 1,392 windows) | S39 | 72fcf78 |
| Top power at TT on the bench workload | recorded | 253.6 mW | S39 | 72fcf78 |
| Top static IR drop | 1.6% a rail | sign-off 6.09% and 5.79% with each partition's current at one node of each pin (S39, pending as 'tool:'); own check 1.580% and 1.280% with the current spread along the pins (R37) | S39, R37 | 72fcf78 |
| IR split, partition plus top at its pins | 2% a rail | worst 1.813% (VDD) and 1.973% (VSS), both at `u_slice2`, own check `--top-pins` (R37, S36, S38); the slice's own 0.884% is over its 0.4% share | R37, S39 | 72fcf78 |
| Top global-route overflow | 0 | 0 (R27: 2,566 tracks with `clk` and `rst_n` over `u_slice2`) | R37 | 72fcf78 |
| Flat timing, routed levels | setup and hold met | `func` setup -371.3 ps (SS), hold -64.7 ps (FF); `shift` setup +549.8 ps, hold -19.7 ps (FF) | F40 | 72fcf78 |
| Port-register skew across levels, SS | 60 ps | 203.7 ps, 32 of 38 interfaces over | F40 | 72fcf78 |
| Partition clock balance at the top | registers within a delay buffer | top 865.2 ps against partitions 834.8 to 873.6 ps (SS plus FF sums) | R27 | b1122e7 |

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
| doc/ | specification, interface, design review |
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
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of every level; the SDC is constraints/LEVEL.sdc |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level (minutes to an hour; `make signoff` runs all three) |
| `scripts/check_implementation.sh` | utilization, SLVT share, IR split, bench latencies and unknowns after reset |
| `scripts/scan_shift.sh LEVEL NETLIST...` | shifts a pattern through every scan chain of a netlist (`SCAN_JOBS=N`: one process a chain) |
| `scripts/check_top_ir.sh TOP_ODB POWER_TSV PARTITION_REPORT...` | the top's static drop with each partition's current spread along its M6 pins (stands in for sign-off's ir at the top) |
| `scripts/check_ir_split.py [--top-pins LOG] TOP_REPORT PARTITION_REPORT...` | partition plus top drop within 2% a rail, with `--top-pins` at each partition's own pins |
| `scripts/check_abutted_ports.sh TOP_ODB PARTITION_ODB...` | each abutted store and acknowledgment port lies on its partition pin and meets a buffer behind it (stands in for sign-off's parasitics and port buffers there) |
| `scripts/flat_timing.sh` | flat timing of the top with both partitions' netlists and SPEF, both modes, SS and FF |
| `make model` | both Murphi models (outside CI, about 2 minutes) |

Stages are keyed on the content of their inputs, so a fresh checkout rebuilds
only what changed. `NUM_THREADS` (default 4) pins the thread count. A
level's routing settings (the repair after global route, the router's last
iteration) stand in `flow/LEVEL/routing.tcl`, and a level's ECO repairs on the
routed database in `flow/LEVEL/eco.tcl`; an experiment may override them
with `ROUTE_REPAIR=0` or `ROUTE_ITERATIONS=N`, which the routing stage's key
records.

## What was run and what was not

- Whole `signoff run` at every level. The tracker four times (S15, S24, S35
  as a rebuild, S38 after its ECO), the slice twice (S26, S36 as a rebuild),
  the top once to the end (S39, on R37). The top's earlier runs did not end:
  S29 (on R27) was stopped in its deck check after 118 of 279 windows, and
  S31 (on R30) was cut off when its machine was shut down; their records
  give what they printed. S39's verdict is SIGNOFF FAIL: 22 checks pass, and drc fails on 1,496
  markers of one rule (M4.W.3) at the tracker's macro-grid vias over its
  SRAMs, where the tracker's own runs drew no deck window; ir, parasitics, slack,
  clocks, electrical and levels are open on listed items.
- Every level was built again by `make` from committed files on a new
  machine (R34): every stage figure and both partitions' sign-off figures
  came out as before (S35, S36, whose record checks passed), so the flow
  repeats at a fixed thread count.
- The ECO stage (`flow/eco.sh`) runs for the tracker (setup) and the top
  (electrical and setup), from the routed database, and the final stage
  starts from its result (E33, R37). The slice has no ECO settings: a
  scratch trial of an electrical ECO on the slice went to 12 router
  violations in 13 iterations and was stopped (E33).
- Flat timing ran on the routed levels in both modes on R27 (F28) and R30
  (F30): on R30 in `func` setup -296.5 ps at SS in 1,019 endpoints and hold
  -66.9 ps at FF in 2,917, the worst across a partition boundary; in `shift`
  setup +556.4 ps and hold -18.9 ps in 65 endpoints. The port-register skew
  check failed 33 of 38 interfaces against 60 ps (worst 174.6 ps, F30), and
  the bus plan table was written from R30 (F30). On R37 (F40): `func` setup
  -371.3 ps at SS in 1,043 endpoints and hold -64.7 ps at FF in 2,943;
  `shift` setup +549.8 ps and hold -19.7 ps in 79; port skew 32 of 38
  interfaces over, worst 203.7 ps; the bus plan table is now written from R37
  and F40.
- Static drop at the top: sign-off's ir check draws each partition's current
  at one node of each pin shape and reads 6.09% and 5.79% (S39, pending as
  'tool:'). The own drop check (`scripts/check_top_ir.sh`) spreads it along
  the partitions' M6 pins and reads 1.580% and 1.280% on R37 against 1.6%,
  and fails at 7.855% with a tracker of 420 mW (tests/cases). The IR split
  (`scripts/check_ir_split.py --top-pins`, with the own check's drop at each
  partition's pins) passes on R37 with S36 and S38: worst 1.813% on VDD and
  1.973% on VSS, both at `u_slice2`, against 2%; on the sign-off reports alone it fails on the
  lumped top figure. It is not part of `scripts/check_implementation.sh` yet.
- The abutted-port check (`scripts/check_abutted_ports.sh`) passed all 2,672
  store and acknowledgment ports of R37, as many as the ports that S39
  finds without a buffer and the nets without parasitics (the names that S39
  prints are among them; the two lists were not compared in full); it fails on
  its bad cases in CI. S31's one port more (2,673, on R30) was not
  identified.
- The own checks were each seen to fail on their bad input, and CI runs those
  cases, but the drop check, which needs a routed top, was seen to fail here
  only. Utilization and SLVT share run in CI on the placed slice only.
- The scan shift simulation (`scripts/scan_shift.sh`, now one process a
  chain with `SCAN_JOBS`) passed on the routed netlists of the slice (R25)
  and of the repaired tracker (R37), and on the top's routed netlist of R37
  with both partitions' (eight chains, one process each, 37 minutes; the top's
  flops behind the partition chains). It is zero-delay and is not in
  CI.

## Open items

- Slice timing: setup -244.9 ps at the store inputs and -155.8 ps at
  `out_valid`, hold -43.3 ps at the store inputs (S26, S36). The port
  registers stand before the mean clock arrival at SS and after it at FF, so
  hold buffers at the crowded west edge cost setup. The top's worst setup and
  hold paths are these same store inputs. The next pass clocks the port
  registers for both corners.
- Slice grid: 0.815% and 0.884% of drop (S26, S36); the tracker's second
  grid (I21) is to be applied to the slice.
- Slice electrical: the `scan_en` buffer tree's slew (684 ps) and two
  capacitance misses, left by the routing without repair; an electrical ECO
  of the slice (E33) is the next step, and `scan_in[0]` has no buffer.
- Clock slew at TT: 87.1 ps in the slice, 78.4 ps in the tracker and 60.6 ps
  at the top against 60 ps, at a few leaves; the flow gives the tree builder
  no transition limit yet.
- Top clock port skew: the reset stations stand in the middle channel behind
  wire repeaters and are clocked 131.5 ps after the port registers' mean at
  SS (S39); placing them in the strip (R32) overflowed global route at the
  tracker's north-west corner and is not analysed.
- Top output setup: `scan_out[0]` and `scan_out[1]` come from the reset
  stations at the ends of chains 0 and 1, 28.6 ps late (S39), and two pins
  stay over the slew limit after the ECO (339.3 and 324.8 ps against 320).
- Store-port hold at the top: the store and acknowledgment port nets abut the
  partition pins and take no buffer at the top; the slice's own port budget
  needs a hold window on its store inputs.
- Deck at the tracker's macro grid: 1,496 markers of M4.W.3, found by the
  top's run (S39), at the M4 to M5 power vias over the tracker's register
  files and armed table (their M4 part is 0.096 um tall, as the macros' M4
  supply stripes are, which the width table forbids). The tracker's grid
  needs an allowed via, and its own runs drew no deck window with one.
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
