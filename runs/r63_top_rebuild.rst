R63: the top on R60's slice, and S59: the 'tool:' rows tried again
=================================================================

S59: signoff 1.6d on R49
------------------------

``signoff run signoff/kohatu_psu.toml --only power,ir,parasitics,electrical``
(-j 4, R49's database and views) tried the top's three 'tool:' rows again
with signoff 1.6d. Each gave the figure of S53: drop 4.081% (VDD) and
3.927% (VSS) at ``u_tracker``'s M6 pins, and the same 2,672 abutted store
and acknowledgment ports without parasitics and without a buffer at the
top. Power passed (252.0 mW). The rows stay, with S59 named.

R63: the top rebuilt (flow of commit 35c735c, eight threads)
------------------------------------------------------------

R63 rebuilt ``kohatu_psu`` from its floorplan on R50's tracker and on R60's
slice as it stood before its ECO (routed, extracted, its views written), so
that the top's build and the slice's ECO ran side by side. The slice's ECO
did not finish (record r60_slice_hold_cells), so the top's database, GDS and
views, and the sign-off runs below, are on R60 as routed.
Changes at the top since R49:

* ``scan_out[0]`` and ``scan_out[1]`` beside the clock pin over the channel
  between the slice columns, near the slices' scan outputs on the middle
  channel (S53: ``scan_out[0]`` -9.8 ps at the end of about 470 um of wire);
* the ECO's electrical repair holds nets within 10% of the slew and
  capacitance limits (S53 left two egress inputs at 326.6 and 325.1 ps
  against 320 ps on nets the repair had passed);
* a port buffer for each scan input at the stitch.

.. list-table::
   :header-rows: 1

   * - Figure
     - R49
     - R63
   * - Global-route overflow, before and after the electrical repair
     - 0 and 0
     - 0 and 0
   * - Router violations by iteration
     - 4,394, 1,269, 821, 80, 14, 14, 0
     - 3,999, 1,134, 825, 36, 7, 6, 6, 0 (18 min)
   * - Partition clock balance, sums of SS late and FF early (ps)
     - top 868.0, slices 877.2 to 888.1, tracker 873.9 (the target)
     - top 842.8, slices 826.1 to 833.9, tracker 840.3 (the target); three
       delay buffers in front of the top's tree, two or three before each
       slice pin
   * - ECO
     - 17 cells new or resized, 42 nets
     - 31 cells new or resized, 75 nets; router 1,363, 135, 80, 5, 3, 3, 0
   * - Setup and hold, extracted (flow's report, on the slice's views before
       its ECO)
     - -229.7 and -56.8 ps
     - -233.1 and -23.1 ps
   * - Own cells, final (without taps and fill)
     - 5,339
     - 5,150

S64: R63's full sign-off run
----------------------------

``signoff run signoff/kohatu_psu.toml --record`` (-j 6, 52 minutes, beside
S62 and flat timing)::

   SIGNOFF FAIL kohatu_psu (not signed off): 24 passed; failed: slack, levels; open: ir, parasitics, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - S53 (R49)
     - S64 (R63)
   * - slack, setup
     - -229.6 ps at SS, 360 endpoints, store inputs of ``u_slice2``
     - -233.1 ps at SS, 77 endpoints (-1.77 ns), the egress's grant register
       into ``u_slice1``'s grant pin; TT -43.6 ps; store inputs met
   * - slack, hold
     - -56.7 ps at FF, 814 endpoints
     - -23.3 ps at FF, 1,298 endpoints (-14.7 ns), store inputs of
       ``u_slice1``
   * - slack, output setup
     - ``scan_out[0]`` -9.8 ps
     - met (the scan outputs of chains 0 and 1 beside the clock pin); its
       pending row, left with nothing under it, made slack FAIL
   * - electrical
     - 2 slew pins, 326.6 ps
     - 3 slew pins, 364.1 ps worst, on nets that ``u_slice3``'s feedthrough
       outputs drive straight over 75 um to the egress; the repairs, with a
       10% margin in the ECO, left them
   * - clocks
     - pass; slew 44.7 ps
     - pass; slew 49.9 ps, port skew 18.1 ps at SS
   * - drc, lvs, routing, gatesim, equiv, rtl, mutants, goals
     - pass
     - pass (die 132,768 um2 against 133,000)
   * - levels
     - slice OPEN
     - fails: S62 had not finished when S64 read the slice's folder, and
       S62 says FAIL
   * - ir, parasitics, port buffers ('tool:')
     - 4.081% and 3.927%; 2,672 abutted ports
     - the same
   * - power at TT
     - 252.0 mW
     - 91.5 mW: the four slices left out, since S62 was writing their
       figures at the time; S66 below reads it again

F65: flat timing, port skew and bus plan on R63
-----------------------------------------------

``scripts/flat_timing.sh`` with both partitions' netlists and SPEF (two
threads, 9 minutes):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - F56 (R49, R25, R50)
     - F65 (R63, R60, R50)
   * - ``func``, SS setup
     - -207.2 ps, 934 endpoints
     - -248.7 ps, 1,974 endpoints (TNS -123.1 ns): the egress's grant
       register into ``u_slice1``'s select copies
   * - ``func``, FF hold
     - -58.7 ps, 2,841 endpoints
     - -38.5 ps, 2,827 endpoints: ``st1_beat`` and ``st0_beat`` into the
       slices' port registers
   * - ``shift``, SS setup
     - +559.3 ps
     - +553.1 ps
   * - ``shift``, FF hold
     - -13.5 ps, 37 endpoints
     - -12.5 ps, 41 endpoints

``scripts/check_port_skew.sh``: 1 of 38 interfaces over 60 ps, 60.5 ps at
``u_slice3``'s put stream (F56: 27 of 38, worst 83.8 ps). The bus plan
(doc/bus_plan.rst) is written from R63 and F65: store ports 0 and 1 +242.8
ps (F56: +69.1), the entries and feedthroughs of store ports 2 and 3 -33.3
and -31.7 ps (F56: -139.1 and -137.0), put streams 0 and 1 -153.8 and
-248.7 ps (through the slices' grant), update ports 0 and 1 -14.7 and
-0.7 ps (F56: +40.4 and +50.7), scan chains +66.2 ps (F56: -4.9). The
abutted-port check passed all 2,672 ports of R63.

S66: the top's power and drop again, and the own drop checks
------------------------------------------------------------

``signoff run signoff/kohatu_psu.toml --only power,ir`` (-j 6, once S62 had
finished): power 250.7 mW at TT, the four slices at 39.8 mW each and the
tracker at 84.5 mW; drop 4.081% and 3.927%, as in S64 and S53.
``scripts/check_top_ir.sh`` on R63 with S66's instance powers: 0.792%
(VDD) and 0.727% (VSS), both at the tracker's pins, as on R49.
``scripts/check_ir_split.py --top-pins`` with S66, S62 and S52 first
stopped on S62's ``pending/drop/VDD`` item, which sign-off adds for a
pending row and which carries no drop; the script now passes over such
items, still refuses its two bad inputs in tests/cases, and passes: worst
1.016% (VDD) and 0.947% (VSS) at ``u_tracker``, the slices at most 0.685%
and 0.829% at ``u_slice2``.

Scan shift on R63
-----------------

``scripts/scan_shift.sh kohatu_psu`` on R63's netlist with R60's slice and
R50's tracker (four processes, about 30 minutes): all eight chains shift
their pattern through (7,975 flops four times, 2,722, 1,708, 1,708 and 56),
SCAN PASS.
