S39: the top's first complete sign-off run, on R37, and flat timing F40
=======================================================================

``kohatu_psu`` as built in R37 (router clean, then the ECO stage, the
partitions' views of R25 and R37) went through a whole ``signoff run`` with
``--record`` on eight cores (commit 72fcf78 with the pending rows of this
pass), after the partitions' own runs S36 and S38 had written their reports.
It took 54 minutes, 3,218 s of it in the deck check, which ran 279 of the
die's 1,392 windows.

::

   SIGNOFF FAIL kohatu_psu (not signed off): 22 passed; failed: drc; open: ir, parasitics, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, size, structure, placement, equiv, bench, grid,
       crossings, corners, rtl, coverage, power, macros, gatesim, routing,
       exceptions, constrained, sdc, mutants, lvs, goals
     - pass (22)
     - structure, equiv, rtl and crossings fail no longer (S29), after the
       allow lists and the stitch behind the partition chains
   * - drc
     - fail: 1,496 markers of M4.W.3 (an M4 shape's height an even multiple
       of the minimum width)
     - all inside ``u_tracker``, at the M4 pins of its eight register files
       and of the armed table, where the router's shapes are 0.096 um tall;
       see below
   * - slack
     - open: setup -272.0 ps at SS (775 of 4,395 endpoints), hold -34.5 ps
       at FF (393 of 4,387), output setup -28.6 ps (``scan_out[0]``)
     - the slices' store inputs, which the top reads from the slice's view;
       the reset stations at the ends of chains 0 and 1
   * - clocks
     - open: port skew 131.5 ps at SS at 43 of 659 port registers, clock
       slew 60.6 ps at TT at 3 of 751 pins
     - the reset stations in the middle channel; BUFx4 leaves
   * - electrical
     - open: slew at 2 pins at SS (339.3 and 324.8 ps against 320), 2,672
       ports with no buffer
     - after the ECO (S31: 146 pins); the ports are the abutted ones
   * - parasitics
     - open: 2,672 nets without parasitics at each corner
     - the abutted store and acknowledgment ports
   * - ir
     - open: 6.09% and 5.79% against 1.6%, at ``u_tracker``
     - the check lumps each partition's current at one node of each pin
   * - levels
     - open: the partitions' runs say OPEN
     - their own pending items

Power at TT on the bench workload is 253.6 mW, with 40.04 mW for each slice
and 84.47 mW for the tracker from their own runs. The run wrote 21 figures to
runs/signoff.csv.

The deck's M4 markers
---------------------

Every one of the 1,496 markers lies inside the tracker's outline, in two
groups: over the eight ``fakeregfile_128x64`` macros (tracker x 44 to 117 um,
y 2 to 70 um) and over the west end of the ``fakeram_256x128`` armed table
(x 1 to 23 um, y 60 to 90 um). Each marker is a pair of 0.096 um edges of an
M4 shape 0.216 um wide. The tracker's DEF has a power-grid via
``via4_5_216_96_2_1_250_58`` at each place read (for one, tracker x 63.372
um, y 37.536 um): the macro grid's M4 to M5 connection of the tracker's second
grid (I21), 4,569 of them, whose M4 part takes the height of the macros' M4
supply stripes, 0.096 um (the register file's LEF draws its VDD stripes
0.096 um tall). 0.096 um is not one of the widths that the technology LEF's
width table allows (0.024, 0.12, 0.216, 0.312, 0.408 um), so M4.W.3 flags
every via. The slice has none of these vias. At the top, each via's M4 part
stands alone in the merged GDS (read from window 275: one M4 polygon of 0.216
by 0.096 um at the via), because the macros have no layout. The tracker's own
runs (S24, S35, S38, and two more draws with ``--seed 2`` and ``--seed 3``,
each 36 of 154 windows) passed drc: their windows hold vias of this kind
inside their bounds, 91 to 304 of them, but no M4 polygon at any of them, so
the tracker's deck, which takes the black-box macros as their LEF pins, does
not judge the shapes over the macros. Whether the via's M4 would pass once
merged with a macro's own 0.096 um stripe is not known. The fix, a via whose
M4 part is 0.12 um tall or a connection that leaves M4 alone, needs the
tracker's grid stage again and was not made in this pass.

Own checks on R37
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_top_ir.sh`` (drop with each partition's current
       spread along its M6 pins)
     - pass: VDD 1.580% and VSS 1.280% against 1.6%, worst at the tracker's
       pins; with a tracker of 420 mW (tests/cases/ir_top_heavy_tracker.json)
       it fails at 7.855% and 6.361%
   * - ``scripts/check_ir_split.py --top-pins``
     - pass: worst VDD 1.813% and VSS 1.973% at ``u_slice2`` (the top's
       0.998% and 1.089% at its pins and the slice's 0.815% and 0.884%),
       against 2%; on the sign-off reports alone it fails at 6.908%
   * - ``scripts/check_abutted_ports.sh``
     - pass: 2,672 ports, 726 of them reaching cells of the top, 53
       unconnected or supply
   * - ``scripts/scan_shift.sh`` with eight processes
     - pass: all eight chains (7,976, 7,976, 7,975, 7,975, 2,722, 1,707,
       1,707 and 56 flops) on the routed netlists of R37 and R25, one process
       a chain, in 37 minutes

Flat timing F40
---------------

``scripts/flat_timing.sh`` on the routed netlists and SPEF of R37 (top and
tracker) and R25 (slice), two threads:

.. list-table::
   :header-rows: 1

   * - Mode and check
     - R37 (F40)
     - R30 (F30)
   * - ``func`` setup at SS
     - -371.3 ps, 1,043 endpoints, TNS -72,121.8 ps
     - -296.5 ps, 1,019, -59,019.6 ps
   * - ``func`` hold at FF
     - -64.7 ps, 2,943 endpoints
     - -66.9 ps, 2,917
   * - ``shift`` setup at SS
     - +549.8 ps
     - +556.4 ps
   * - ``shift`` hold at FF
     - -19.7 ps, 79 endpoints
     - -18.9 ps, 65

The worst flat setup path of F40 runs from ``u_slice1``'s ``out_valid``
register through the slice's output pin into the egress's put selection
(``u_egress.put_select[2]``), which the top's own timing sees through the
slice's view; why it is 75 ps worse than R30's worst was not analysed. The
port-register skew check failed 32 of 38 interfaces against 60 ps, worst
203.7 ps at ``u_slice0``'s scan interface (F30: 174.6 ps, 33 of 38). The bus
plan table (doc/bus_plan.rst) was written again from R37 and F40.
