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

**Status: not signed off.** This is the first full pass. The tracker is
routed with no router violation and has had its first full `signoff run`
(run S15). The slice is routed with its clock tree, but its first tree left
a congested layout, and it was routed with the repair after global route left
out and three router iterations only (run R13). The top has been placed and
its tree built on the partitions' placed views, not yet on their routed
ones, and it is not routed. No figure below is a sign-off figure unless its
run is a `signoff run`.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Egress puts, all four slices busy | at least 1000 per 1000 cycles | 1000 | top bench `workload` (CI run C01) | 38d30b8 |
| Store latency without contention | at most 14 cycles | 10 | top bench `latency` (C01) | 38d30b8 |
| Signal latency without contention | at most 13 cycles | 10 | top bench `latency` (C01) | 38d30b8 |
| Lone slice, full lines | 1000 puts per 1000 cycles | 1000, also after a stall | top bench `single_slice` (C01) | 38d30b8 |
| Tracker updates, spread IDs | at least 4000 per 1000 cycles | 5931 | tracker bench `workload` (C01) | 38d30b8 |
| Tracker updates, one signal | at least 1000 per 1000 cycles | 1693 | tracker bench `same_signal` (C01) | 38d30b8 |
| Slice placed setup slack at SS, 888.9 ps | no worse than -45 ps at placement | +2.6 ps | C02b | 3eb7b38 |
| Tracker placed setup slack at SS | no worse than -45 ps at placement | +27.7 ps | P08 | 8983932 |
| Top placed setup slack at SS | no worse than -45 ps at placement | -24.2 ps | P07 | see runs |
| Slice utilization | 48% | 49.6% | floorplan check in C02b | 3eb7b38 |
| Tracker utilization | 54% | 54.9% | P06 | see runs |
| Outline | about 2.5:1, channels at most 12 um | 2.55:1, channels 11.9 um | P07 | see runs |
| SLVT share | at most 32% of cells | slice 5.5%, tracker 10.5%, top 0.1% | C02b, P06, P07 | see runs |
| Slice synthesized logic cells | planned 21,000 (check at 42,000) | 27,039 | C02b | 3eb7b38 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | slice 2 of 2 items, top 27 and 15, tracker 23 of 30 (open) | C02 | 3eb7b38 |
| Static IR drop | 0.4% partition, 1.6% top | not run | | |
| Flat timing with parasitics | setup and hold met | not run | | |
| DRC, LVS, antennas | clean | not run | | |

Runs P04, P06 and P07 were made from the work tree between the commits listed
in runs/runs.rst, which gives the RTL state of each.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level and tracker testbenches, behavioural models of the kit memories |
| model/ | transaction-level reference model, Murphi models of the tracker protocol |
| constraints/ | SDC by level, with the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and settings per level |
| designs/, signoff/ | design descriptions and sign-off configurations per level |
| scripts/ | CI script and the floorplan and scan target check |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, layout pictures |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with read_slang), OpenROAD, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: benches and mutants at every level, the slice through placement, early sign-off checks at every level, the floorplan target check and its failing case |
| `make psu_slice-place` | one level through one stage (stages: synth, floorplan, pdn, global, place, groute, abstract) |
| `make model` | both Murphi models (outside CI, about 2 minutes) |

Stages are keyed on the content of their inputs, so a fresh checkout rebuilds
only what changed. `NUM_THREADS` (default 4) pins the thread count.

## Open items

- The tracker's mutants: 23 of 30 caught against 26 after its timing change
  moved the draw. The item stands in signoff/pending with its figure, and the
  tracker bench needs checks for the new survivors (runs/c02_landing_ci.rst).
- Scan chains are not stitched; flops are swapped for scan flops before
  placement.
- No clock tree, routing, GDS, hand-off views or full `signoff run` yet.
- The slice's global route overflows in 13 gcells below the SRAM row (run G05).
- The slice at `LANES_PER_CYCLE` 8 takes one beat every two cycles, so four
  slices then give 500 puts per 1000 cycles against the egress target.
