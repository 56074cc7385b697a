I21: tracker power grid for the 0.4% drop limit
================================================

The tracker failed ``ir`` in its first full sign-off run (S15): VDD 1.23% and
VSS 0.87% against the partition's 0.4%. I21 studied the grid on copies of the
routed tracker of R14. The supply wiring was stripped and rebuilt by pdngen
from a trial script, and the cells, their places and their power stayed as
they were. An unchanged rebuild gave the same shapes and vias as the flow's,
and sign-off's ``ir`` read 1.2291% and 0.87143% on it, as in S15. Trials were
judged by OpenROAD's drop analysis with sign-off's instance power and the
specification's macro power, which agreed with sign-off within 0.003%, and the
first and last were run through ``signoff run --only ir``.

Two causes showed in the drop maps:

* The rails start at each macro halo, and the first M5 pair stood up to a
  pitch beyond it. The register tree's buffers stand in a column along the
  halo edge at x 67.5 to 68 um and pulled about 56 uA along the 0.018 um M1
  and M2 rails, about 6 mV.
* Each register-file bank (about 8.9 mA) hung on one M5 strap a net through
  six M5 to M6 vias, and its pins sat 4 to 5 mV down.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - VDD
     - VSS
     - Worst place
     - M5 tracks taken
   * - base (sign-off)
     - M5 0.12 um pairs at 5.4 um, M6 0.288 um pairs at 5.4 um
     - 1.229%
     - 0.871%
     - rail ends at the halo edge
     - 6.3%
   * - t1 (sign-off)
     - M5 pairs at 2.7 um
     - 0.476%
     - 0.420%
     - rail end, bank 1 pins
     - 13.3%
   * - t3
     - t1, and M5 straps over the banks at 1.08 um with no halo
     - 0.479%
     - 0.333%
     - rail end
     - 18.4%
   * - m1.08
     - M5 at 2.7 um, a pair inside each halo edge, bank straps 0.12 um at 1.08 um
     - 0.218%
     - 0.218%
     - bank 7 pins
     - 19.5%
   * - chosen (sign-off)
     - as m1.08, bank straps 0.216 um at 2.16 um
     - 0.2146%
     - 0.2007%
     - bank 7 and bank 1 pins
     - 17.5%

With a halo on the macro grid, pdngen cut the core's M5 out of the halo and
the rows next to the banks lost their via stacks (VSS 1.82% in one trial), so
the macro grid keeps none. The chosen grid is the tracker's grid from this
run on. It takes 17.5% of the M5 tracks against 6.3% and 2.0% of M4 against
0.5%, and M1, M2 and M6 are unchanged.

Not checked in I21: the new via arrays (V4 and V5 cuts 58 nm apart) against
the DRC deck, and routing, timing and power on a layout placed and routed with
the new grid. About 4,400 M3, 2,000 M4 and 400 M5 signal segments of the old
routing lie within spacing of new supply shapes, so the tracker is rebuilt
from its grid stage.
