R27: the top on the partitions' second views, routed with the router capped
==========================================================================

The top was rebuilt from its floorplan on the views of the slice of R25 and
the tracker of R23 (flow of commit b1122e7), with the 30 um strip of R22 and
the partition clock balance of T20, and routed with the repair after global
route left out and the router capped at two iterations (``ROUTE_REPAIR=0``,
``ROUTE_ITERATIONS=2``, eight threads), so that a routed top exists in this
pass. An uncapped attempt on four threads before it, on the older slice
views, stood at 21,565 violations in its second iteration and was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement, utilization counted by OpenROAD with the
       partitions
     - 101,385 um2, 76%
   * - Setup WNS at SS, placement, after repair
     - -136.2 ps (TNS -1,519.0 ps)
   * - Partition clock balance (SS plus FF sums)
     - top registers 865.2 ps, slices 834.8 to 873.6 ps, tracker 856.2 ps
   * - Hold buffers after the tree, store and acknowledgment nets held
     - 23
   * - Setup and hold after the tree, placement parasitics
     - -279.9 ps and -34.9 ps
   * - Global-route overflow
     - 2,566 tracks
   * - Setup and hold at global route
     - -288.5 ps (TNS -43,949.3 ps) and -42.6 ps
   * - Router violations, iterations 0 to 2
     - 6,842, 1,184, 621 (34 min 30 s on eight threads, 19.0 GB peak)
   * - Setup WNS at SS, extracted, on the partitions' views
     - -255.3 ps (TNS -24,369.0 ps)
   * - Hold WNS at FF, extracted
     - -38.9 ps (TNS -7,158.9 ps)

The 621 markers left are mostly end-of-line keep-outs (258), shorts (150),
cut spacing (78) and metal spacing (65), from ``reports/route_drc.rpt``; the
router stopped because of the cap, not because it had stalled (1,184 to 621
in its last iteration). The GDS was written with the partitions' GDS merged
and no orphan cell, and it is the picture in the README.

The worst setup paths are the store input ``st3_beat[194]`` into
``u_slice3`` and the egress's grant register into ``u_slice1``, both ending
in a slice's store or put interface, whose own paths miss by 245 ps in S26.
The worst hold paths are the held store-port nets into ``u_slice1``, as in
T20. The top has had no full ``signoff run``: its router is not clean, and
the pass ended with the slice and tracker runs.
