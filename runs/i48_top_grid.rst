I48: where the top's drop concentrates, and the top's grid
==========================================================

The project's own drop check of the top (``scripts/check_top_ir.sh``, each
partition's current spread along its M6 pins) read 1.580% on VDD and 1.280%
on VSS on R37, against the top's 1.6% share, with little margin. I48 read
where the drop sat and tried grids on copies of the layout that S39 read
(``layout/final.odb``): the supply wiring was stripped, pdngen rebuilt it
from a trial script, and the own check ran on each copy with S39's top
instance power and the partition powers of S36 (slice, 40.04 mW) and S38
(tracker, 84.47 mW).

Where it sat on R37:

* VDD: the tracker's west pins, 11.06 mV at (439.8, 45.2) um. The tracker's
  84 mW reach its M6 pins through the M7 pairs that cross it, one every
  10.8 um.
* VSS: the top's own cells, 8.59 mV, in the lowest row above the tracker
  (y 102.06 um, x 400 to 550 um). The core's M5 straps end at the tracker's
  halo, and the row's lower VSS rail lies 0.05 um beyond it, so it meets no
  strap along its whole length.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - VDD
     - VSS
   * - R37 (check on R37)
     - M7 pairs at 10.8 um, partition grid halo 2.0 um
     - 1.580% (tracker pins)
     - 1.280% (top cells)
   * - m7
     - M7 pairs at 5.4 um over the whole die
     - 0.789% (tracker pins)
     - 1.211% (top cells)
   * - m7t
     - one more M7 pair between each two over the tracker only
     - 1.004% (``u_slice2`` pins)
     - 1.233% (top cells)
   * - m7p (chosen)
     - one more M7 pair between each two over every partition, none over
       the strip; partition grid halo 1.8 um
     - 0.791% (tracker pins)
     - 0.727% (tracker pins; top cells 2.09 mV)

With m7p every partition's pins read 0.24% to 0.79%, and the top's cells
3.26 mV on VDD and 2.09 mV on VSS. The strip between the second column and
the tracker keeps one M7 pair every 10.8 um, because u_slice3's put wires
run north on its M3, M5 and M7 tracks (run R22). m7p is the top's grid from
commit c0c5bb5 on (``flow/kohatu_psu/pdn.tcl``). Not judged in I48: routing
and DRC on the new grid, which the top's rebuild shows (R49), and the drop
with the rebuilt partitions' power, which the split check measures again on
R49.
