# Kohatu-PSU

Kohatu-PSU is the put-and-signal unit of one scale-up port group of an
accelerator NIC. Four coalescing slices merge warp-wide remote stores into
64-byte puts, a tracker keeps the count of outstanding puts for each of 2,048
signals, and the egress sends the puts and, once every put that a signal
covers has been acknowledged, the signal write, on the link's credit-based
transmit port. The block is implemented in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C) as a top level (`kohatu_psu`) with two hardened partitions: the slice
(`psu_slice`, placed four times) and the tracker (`psu_tracker`).

![kohatu_psu routed, run R27](runs/kohatu_psu_final.png)

The top after routing (run R27; R30's layout differs in its pins and repeaters): the four slices (green) stand two by two in
the west of the die with the 12 um channels between them, the top region is
the 30 um strip east of them and the area above the tracker, filled with the
top's cells and fill (blue), and the tracker holds the south-east corner. The
die is 577.152 by 230.040 um. Pictures of the routed slice and tracker are in
runs/.

**Status: not signed off.** The first full pass is not complete. The tracker is routed with
no router violation on its second power grid and has had its second full
`signoff run` (S24): 26 checks pass, among them static IR (0.215% and 0.201%
against 0.4%), DRC and LVS, while setup (-26.5 ps in 17 endpoints) and one
clock leaf's slew (78.4 ps against 60 ps) stay pending. The slice is routed
with no router violation on its second clock tree (R25), with the repair after
global route left out, so it misses setup by 245.0 ps and hold by 43.3 ps
after extraction. Its first full `signoff run` (S26) passes 23 checks,
among them DRC, LVS and routing, and fails slack, static IR (0.815% and 0.884%
on its first grid), clock slew and electrical, each item pending. The top is placed on the partitions' second views,
has its clock balanced to their registers, and is routed with no router
violation and no global-route overflow (R30), with a GDS that merges the
partitions'; it misses setup by 261.4 ps and hold by 49.5 ps on their views
(flow's report). Its first full `signoff run` (S29, on R27) stopped in the
deck check, and its second (S31, on R30) was cut off in the deck and mutant
checks when its machine was shut down, so the top has no complete run. No figure below is a
sign-off figure unless its run is a `signoff run`.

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
repair after global route and ECO on the routed databases. Coverage runs in CI at every level.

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
| Tracker setup slack at SS, routed and extracted | 0 | -26.5 ps (17 endpoints) | S24 | ae2986d |
| Tracker hold slack at FF | 0 | +4.3 ps | S24 | ae2986d |
| Tracker static IR drop | 0.4% a rail | VDD 0.215%, VSS 0.201% | S24 | ae2986d |
| Tracker clock slew at TT | 60 ps | 78.4 ps at 14 of 5,443 pins | S24 | ae2986d |
| Tracker DRC, LVS, routing, antennas | clean | router 0 violations, deck and LVS pass, no antenna rules in the kit | S24 | ae2986d |
| Tracker power at TT on the bench workload | recorded | 84.5 mW | S24 | ae2986d |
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
| Top router violations | 0 | 0 after eight iterations (R27: 621, capped) | R30 | 82df67d |
| Top setup and hold on the partitions' views, extracted | 0 | -261.4 ps and -49.5 ps (flow's report) | R30 | 82df67d |
| Top slack in sign-off | 0 | setup -260.6 ps at SS, hold -47.8 ps at FF, output setup -28.4 ps (`scan_out[1]`) | S31, cut off | 82df67d |
| Top clock port skew at SS, clock slew at TT | 44.4 ps, 60 ps | 126.7 ps at 77 of 660 port registers, 64.6 ps at 17 pins | S31, cut off | 82df67d |
| Top slew at SS | Liberty's and the SDC's limits | worst 428 ps, 146 pins over (S29: 1.42 ns, 405 pins) | S31, cut off | 82df67d |
| Top static IR drop | 1.6% a rail | sign-off 6.09% and 5.79% with each partition's current at one point of each pin (S29, pending as 'tool:'); own check 1.58% and 1.28% with the current spread along the pins (R27) | S29, R27 | 19bde3c, 63984b9 |
| Top global-route overflow | 0 | 0 (R27: 2,566 tracks with `clk` and `rst_n` over `u_slice2`) | R30 | 82df67d |
| Flat timing, routed levels | setup and hold met | `func` setup -296.5 ps (SS), hold -66.9 ps (FF); `shift` setup +556.4 ps, hold -18.9 ps (FF) | F30 | 82df67d |
| Port-register skew across levels, SS | 60 ps | 174.6 ps, 33 of 38 interfaces over | F30 | 82df67d |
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
| `make psu_tracker-route` | one level through one stage (stages: synth, floorplan, pdn, global, place, groute, cts, route, final, gds, abstract) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of every level; the SDC is constraints/LEVEL.sdc |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level (minutes to an hour; `make signoff` runs all three) |
| `scripts/check_implementation.sh` | utilization, SLVT share, IR split, bench latencies and unknowns after reset |
| `scripts/scan_shift.sh LEVEL NETLIST...` | shifts a pattern through every scan chain of a netlist |
| `scripts/flat_timing.sh` | flat timing of the top with both partitions' netlists and SPEF, both modes, SS and FF |
| `make model` | both Murphi models (outside CI, about 2 minutes) |

Stages are keyed on the content of their inputs, so a fresh checkout rebuilds
only what changed. `NUM_THREADS` (default 4) pins the thread count. A
level's routing settings (the repair after global route, the router's last
iteration) stand in `flow/LEVEL/routing.tcl`; an experiment may override them
with `ROUTE_REPAIR=0` or `ROUTE_ITERATIONS=N`, which the routing stage's key
records.

## What was run and what was not

- Full `signoff run` at both partitions: the tracker twice (S15, S24) and the
  slice once (S26). The top has had no complete `signoff run`. S29 (on R27)
  was stopped in its deck check after 118 of 279 windows, once its other
  checks had reported; S31 (on R30) was cut off in its deck and mutant checks
  when its machine was shut down, and size, placement, antenna, ir, drc, lvs,
  parasitics, equiv, rtl, structure, crossings, mutants, levels and record had
  not reported. Neither wrote a report, so runs/signoff.csv holds no top
  figures.
- Flat timing ran on the routed levels in both modes (F28 on R27, F30 on
  R30): on R30 in `func` setup -296.5 ps at SS in 1,019 endpoints and hold
  -66.9 ps at FF in 2,917, the worst across a partition boundary; in `shift`
  setup +556.4 ps and hold -18.9 ps in 65 endpoints. The port-register skew
  check failed 33 of 38 interfaces against 60 ps (worst 174.6 ps, F30), and
  the bus plan table was written again from R30 (F30).
- The IR split (`scripts/check_ir_split.py`) fails on the sign-off reports,
  because the top's ir check lumps each partition's current (S29, pending as
  'tool:'); the own drop check `scripts/check_top_ir.sh` stands in for the
  top's share and read 1.58% and 1.28% on R27. With the slice's 0.884% (S26)
  the slice's rail is over its own 0.4% share, so the split is open. The own
  check has not run on R30.
- The routed databases of this pass were built by `make`: the slice's routing
  with the repair after global route left out (R25) and the top's with an
  electrical-only repair and an uncapped router (R30). Both settings stand in
  `flow/LEVEL/routing.tcl`, so a plain `make` builds them again with no
  environment knob.
- The abutted-port check (`scripts/check_abutted_ports.sh`) passed 2,672 ports
  on R27 and fails on its bad cases in CI; it has not run on R30, so the one
  port more that S31 found without a buffer (2,673) is not identified.
- The own checks were each seen to fail on their bad input, and CI runs those
  cases (last on a clean clone in run C06). Utilization and SLVT share run in
  CI on the placed slice only. The floorplan check's scan-chain tracer was
  changed in this pass to look through repeaters, and was seen to fail on a
  scratch copy of the slice's tree database with one flop's scan input joined
  to another chain (not committed, because it is a database).
- The scan shift simulation passed on the routed netlists of the slice and
  the tracker (R25, R23) and on the stitched netlists of all three levels
  from placement. On the top's routed netlist (R30, with the top's flops
  behind the partition chains) it was cut off with its machine and has not
  finished (93 minutes on the placed one). It is zero-delay and is not in
  CI.
- An ECO stage on the routed tracker (repair on extracted parasitics, then a
  reroute of the touched nets) was tried twice on a copy of R14. The repair
  estimated +2.3 ps of setup after 7 threshold swaps and 94 hold buffers, but
  neither trial finished routing (DRT-1231 on an untouched net in the first,
  stopped for memory in the second), so it is not in the flow.

## Open items

- Slice timing: setup -244.9 ps at the store inputs and -155.8 ps at
  `out_valid`, hold -43.3 ps at the store inputs (S26). The port registers
  stand before the mean clock arrival at SS and after it at FF, so hold
  buffers at the crowded west edge cost setup. The next pass clocks the port
  registers for both corners and repairs after global route once congestion
  allows it.
- Slice grid: 0.815% and 0.884% of drop (S26); the tracker's second grid
  (I21) is to be applied to the slice.
- Clock slew at TT: 87.1 ps in the slice and 78.4 ps in the tracker against
  60 ps, at a few leaves; the flow gives the tree builder no transition limit
  yet.
- Slice electrical: the `scan_en` buffer tree reaches 684 ps of transition
  without the repair after global route, and `scan_in[0]` has no buffer.
- Tracker setup: -26.5 ps in 17 endpoints into the armed table SRAM (S24),
  for the ECO stage once it routes clean.
- Store-port hold at the top: the store and acknowledgment port nets abut the
  partition pins and take no buffer at the top, and at FF the slice's
  registers stand about 28 ps after the top's (T20). The slice's own port
  budget needs a hold window on its store inputs.
- Top: no complete `signoff run` yet (S29 and S31 were stopped). Pending
  from S31: slew at 146 pins at SS after routing, which wants a repair on the
  extracted database; clock port skew of 126.7 ps at SS and clock slew of
  64.6 ps at TT; output setup at `scan_out[1]`, whose chain now ends on a
  reset station in the middle channel; and the slices' store-port setup and
  hold. The reset stations' placement in the strip (R32) overflowed global
  route at the tracker's north-west corner and is not analysed.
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
