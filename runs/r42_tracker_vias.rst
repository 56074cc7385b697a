R42 and S47: tracker rebuilt with legal macro-grid vias and bounded gate clusters
=================================================================================

S39 found 1,496 M4.W.3 markers in the top's deck windows at the tracker's
macro-grid vias ``via4_5_216_96``: pdngen sized their M4 part to the
register files' 0.096 um supply stripes, a height that the M4 width table
forbids once the black-box macro's own layout is absent, as it is at the top.
S38 had also left the tracker's clock slew at 78.4 ps at TT against 60 ps,
behind one clock gate of 14 flops spread over 113 um of half perimeter.

R42 rebuilt ``psu_tracker`` from its grid stage (flow of commit 6b51084, six
threads):

* the grid stage replaced each such via by a copy whose M4 part was 24 nm
  taller (0.12 um), 4,568 vias in all, and the grid stayed connected;
* the tree stage split clock gates by their flops' half perimeter (30 um) as
  well as by their count (16): 2 gates, 19 clones; scan_en's tree was
  repaired with its case lifted (one slew violation, two buffers); 1,004 hold
  buffers;
* global route: overflow 0; setup -11.5 ps (TNS -41.8 ps), hold +6.3 ps;
* router: 13,789, 2,672, 2,150, 137, 9, 5, 4, 4, 0 violations (45 min);
* ECO (setup, margin 5 ps): extracted -11.5 ps before, +5.1 ps after, 32
  cells new or resized, 87 nets routed again, router clean.

S47, its full sign-off run (``--record``, -j 4, 15 min):

.. list-table::
   :header-rows: 1

   * - Figure
     - S38 (R37's tracker)
     - S47 (R42)
   * - Setup WNS at SS
     - +4.6 ps
     - +5.6 ps
   * - Hold WNS at FF
     - +4.4 ps
     - +6.4 ps
   * - Clock slew at TT
     - 78.4 ps (14 pins over)
     - 56.8 ps (none over)
   * - Port skew at SS
     - 31.4 ps
     - 26.0 ps
   * - Static drop VDD, VSS
     - 0.215%, 0.201%
     - 0.210%, 0.226%
   * - Power at TT
     - 84.5 mW
     - 84.5 mW

25 checks passed. Three failed:

* clocks: only because the two clock slew rows still stood in the pending
  list with nothing failing under them; the rows are gone since commit
  7eba262.
* electrical: two clock-gate enables at 320.9 and 320.7 ps of slew against
  320 ps (``u_fire.u_next_gate.u_icg/ENA`` and its clone), since the enable
  now reaches more clones. The tracker's ECO repairs slew and capacitance as
  well from commit e30529f on.
* drc: four M4.AUX.3 markers (M4 may not bend) at (110.75, 70.22) and
  (110.75, 35.66) um. The partition's deck windows draw the register files'
  supply stripes from their abstract; the 0.12 um via's M4 crossed the 0.096
  um stripe and the merged shape bent. Only vias at a macro's edge lie in
  the judged windows, so the four markers stand for every such via. The via
  was changed again (commit 7eba262): one row of cuts, its M4 part one cut
  tall (24 nm) inside the stripe and 11 nm beyond the cuts at either end.
  That tracker is R50.
