# Kohatu-PSU

Kohatu-PSU is the put-and-signal unit of one scale-up port group of an
accelerator NIC. Four coalescing slices merge warp-wide remote stores into
64-byte puts, a tracker keeps the count of outstanding puts for each of 2,048
signals, and the egress sends the puts and, once every put that a signal
covers has been acknowledged, the signal write, on the link's credit-based
transmit port. The block is implemented in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C) as a top level (`kohatu_psu`) with two hardened partitions: the slice
(`psu_slice`, placed four times) and the tracker (`psu_tracker`).

![psu_tracker routed, run R14](runs/psu_tracker_final.png)

The tracker after routing (run R14): its eight register-file banks stand in
two columns of four at the middle of the partition, the armed table's SRAM
along the west edge, and the standard cells (blue) around them. The four
slices stand two by two in the west of the die, the top region is the strip
east of them and the area above the tracker, and the tracker holds the
south-east corner (run P09, die 585.6 by 230.0 um).

**Status: not signed off.** This is the first full pass, and it is not
complete. The tracker is routed with no router violation and has had its
first full `signoff run` (run S15): 25 checks pass, and setup timing (-32.1
ps) and static IR drop fail. The slice is routed with scan chains and its
clock tree, but its first tree left a congested layout, so it was routed
without the repair after global route and with the router capped (run R13),
and it has had no full sign-off run. The top is placed on the partitions'
routed views (run P18, setup -348.1 ps through the slice's store inputs) and
has a first clock tree (T19), but it is not routed. No figure below is a sign-off figure unless its run is a `signoff
run`.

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
| Tracker setup slack at SS, routed and extracted | 0 | -32.1 ps (97 endpoints) | S15 | a5195b5 |
| Tracker hold slack at FF | 0 | +3.4 ps | S15 | a5195b5 |
| Tracker static IR drop | 0.4% a rail | VDD 1.23%, VSS 0.87% | S15 | a5195b5 |
| Tracker DRC, LVS, routing, antennas | clean | router 0 violations, deck and LVS pass, no antenna rules in the kit | S15 | a5195b5 |
| Tracker power at TT on the bench workload | recorded | 83.7 mW | S15 | a5195b5 |
| Slice setup slack at SS, routed and extracted | 0 | -402.5 ps, hold -33.9 ps | R13 | 6bb906c |
| Slice router violations | 0 | 9,205 after four capped iterations | R13 | 6bb906c |
| Slice global-route overflow after the clock tree | 0 | 2,820 tracks, 196 without the hold margin | R13, T17 | 6bb906c |
| Slice synthesized logic cells | planned 21,000 (check at 42,000) | 24,098 | G10 | aea3f8f |
| Slice utilization after placement | 48% | 49.8% | G10 | aea3f8f |
| Tracker utilization, routed | 54% | 56.0% | R14 | 6bb906c |
| Outline | about 2.5:1, channels at most 12 um | 2.55:1, channels 11.9 um | P09 | 2c003d2 |
| Top placed setup slack at SS | no worse than -45 ps at placement | +56.7 ps | P09 | 2c003d2 |
| SLVT share | at most 32% of cells | slice 6.4% (G10), tracker 8.7% (R14), top 0.1% (P09) | | |
| Flat timing with parasitics | setup and hold met | not run on routed views | | |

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
only what changed. `NUM_THREADS` (default 4) pins the thread count. A first
pass may set `ROUTE_REPAIR=0` or `ROUTE_ITERATIONS=N` for the routing stage,
whose key records them.

## What was run and what was not

- The tracker has had one full `signoff run` (S15). The slice has had no full run yet,
  because its routed database (R13) still has 9,205 router violations.
  The top has not been routed, so it has had no full `signoff run`, and flat
  timing, the bus plan table with routed layers and the IR split have not
  been run on routed views. The bus plan generator and flat timing have only
  run on placed netlists without parasitics.
- The own checks were each seen to fail on their bad input, and CI runs those
  cases. Utilization and SLVT share run in CI on the placed slice only.
- The scan shift simulation passed on stitched netlists of the slice, the
  tracker and the top, written from their placed databases, and failed on a
  slice netlist with one broken link. It has not run on the routed netlists.
  It is zero-delay and is not in CI, because the slice's netlist takes five
  minutes and the top's 93.

## Open items

- Slice clock tree and congestion. The first tree repaired hold to a 10 ps
  margin with 5,606 buffers, which crowded the pin edges (2,820 tracks of
  global-route overflow, run R13). Without the margin the tree takes 2,361
  buffers and the overflow falls to 196 (run T17). The slice's clock skew is
  191 ps, because free flops off the leaf nets got no stand-in buffer, and the
  store inputs miss setup through their hold buffers (-135.3 ps after the
  tree, T11). The clones' test enables on one `scan_en` leaf reached a slew of
  1,976 ps in R13; the flow now builds a tree on them, which has not been
  routed yet.
- Slice routing: R13 left out the repair after global route and stopped the
  router after three iterations, so it has router violations (9,205 after four iterations) and misses setup by 402.5 ps.
- Tracker: setup -32.1 ps at SS in 97 endpoints and static IR of 1.23% (VDD)
  and 0.87% (VSS) against 0.4% (S15, signoff/pending). An ECO stage on the
  routed database (repair on extracted parasitics, incremental global route,
  reroute of the touched nets) was tried once: after repairing and rerouting
  213 nets the detailed router reported 459,500 markers at 30% of its first
  iteration, so it was stopped and is not part of the flow.
- The top is placed on the partitions' routed views (P18). Its first tree
  clocks its own registers at 706.8 ps against 241.3 ps at a slice's clock
  pin (T19), and repair after the tree had not finished when this pass
  closed. The top is not routed, and has no GDS, views or full
  `signoff run`.
- Flat timing, the port-register skew check, the IR split and the bus plan
  table's layers wait for the routed top. The bus plan table is a first
  version from the placed top (P09) and flat timing without parasitics (F16).
- Mutant survivors that no test catches, though all three levels pass the
  bars: in the tracker a constant that no input reaches and a read enable
  whose extra reads no output uses (S15); in the slice a RAM enable pin and
  the idle counter's reset, which the 128-cycle sweep masks; at the top the
  register block's held `UNDERFLOW_ID` inverted, two in the tracker's fire
  token, two memory pins, a redundant merge condition, a bit of the output
  buffer's granted state and the sweep's last flag, the last not analysed.
- The RTL is not frozen. Coverage runs in CI from this landing.
- The slice at `LANES_PER_CYCLE` 8 takes one beat every two cycles, so four
  slices then give 500 puts per 1000 cycles against the egress target; the
  design uses 16.
