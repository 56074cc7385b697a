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
that the top's build and the slice's ECO ran side by side. Once the slice's
ECO was done, the top's GDS merge and views were made again with it
(``make -o kohatu_psu-final ...``), and the sign-off runs read that state.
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
