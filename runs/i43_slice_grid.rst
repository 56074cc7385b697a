I43: slice power grid for the 0.4% drop limit
==============================================

The slice failed ``ir`` in S26: VDD 0.815% and VSS 0.884% against the
partition's 0.4%. As in I21 for the tracker, trial grids were built on copies
of the layout that S26 read (``layout/final.odb`` of the slice of R25): the
supply wiring and pins were stripped, pdngen rebuilt them from a trial script,
and sign-off's own drop scripts of S26 (``ir/VDD.tcl``, ``ir/VSS.tcl``, with
their instance power, layer resistances and M6 sources) were run again on each
copy, pointed at it. Cells, places and power stayed as they were. The first
trial, the unchanged grid, gave S26's figures exactly, so the harness reads
the grid as sign-off does.

Where the drop sat (unchanged grid, worst per 20 by 10 um bin): the rows just
above the feedthrough band, x 60 to 140 um, y 20 to 30 um, 0.81% VDD and
0.88% VSS, against 0.2 to 0.5% elsewhere. That bin holds a cluster of repair
buffers at about 7 uW each (0.6 mW in 200 um2, the densest bin of the
slice). With one M2 to M5 via stack about every 5.4 um of rail, the stack
nearest each buffer carries the current of several, and the stack's cuts
(17.2 ohm for V1 to V3 and 11.8 ohm for V4 a cut, as sign-off takes them)
give most of the drop.

.. list-table::
   :header-rows: 1

   * - Trial
     - M5 straps
     - VDD
     - VSS
     - M5 metal share
   * - t0 (S26's grid)
     - 0.12 um pairs at 5.4 um
     - 0.815%
     - 0.884%
     - 4.4%
   * - t1
     - 0.12 um pairs at 2.7 um
     - 0.374%
     - 0.412%
     - 8.9%
   * - t2 (chosen)
     - 0.12 um pairs at 1.8 um
     - 0.251%
     - 0.265%
     - 13.3%
   * - t3
     - 0.216 um pairs at 2.7 um
     - 0.245%
     - 0.252%
     - 16.0%

t2 and t3 are equal within 0.013%; t2 has a via stack every 1.8 um and less
M5 metal, so it is the slice's grid from commit a29f46e on. M1, M2 and M6
are unchanged, and the SRAM grid connects their M4 stripes to the same M5
straps (pdngen's VIA45 arrays, whose M4 part is 24 nm tall and within the M4
width table).

Not judged in I43: routing, timing and power with the new grid, which
the slice's rebuild from its grid stage shows (R46).
