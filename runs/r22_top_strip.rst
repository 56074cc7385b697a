R22: the top's strip and global route
=====================================

The top was taken into routing on the tree of run T20 and the partitions'
views of R13 (slice) and R14 (tracker). With the strip east of the second
column held to the channel limit (11.904 um, the floorplan of P18), global
route did not converge: after each round of ten overflow iterations it took
the non-default rule off one more clock net and began again. A scratch global
route with three overflow iterations showed where:

.. list-table::
   :header-rows: 1

   * - Layer
     - Overflow, 12 um strip
     - Overflow, 30 um strip
   * - M2
     - 13,143
     - 482
   * - M3
     - 22,804
     - 2
   * - M4
     - 4,118
     - 33
   * - M5
     - 4,158
     - 191
   * - M6
     - 4,061
     - 1,788
   * - M7
     - 487
     - 2
   * - total
     - 48,771
     - 2,498

With the 12 um strip, 97% of the overflow lay between x 360 and 480 um and y
40 and 120 um, which is the east edge of ``u_slice3``, the strip and the
tracker's north-west corner, and the nets named there were
``put1_feedthrough``, ``put_data`` and ``put0_feedthrough``. The 1,318 wires
on ``u_slice3``'s east edge must turn north to the egress, and no horizontal
layer of the top may cross a partition, so they have only the strip's own
vertical tracks: 763 on M3, M5 and M7 in 12 um at full use. The floorplan now
gives the strip the 30 um of the specification (commit b1122e7), and the die
grows to 577.152 by 230.040 um.

With the 30 um strip, global route read -411.0 ps of setup (TNS -51,134.7 ps)
and -41.4 ps of hold, the same store-port paths as in T20, and the repair
after global route changed little (-411.0 ps and -42.2 ps). The detailed
router was started and then stopped: with four routers on the machine the
kernel killed the slice's (17.4 GB), so the top's rehearsal gave way. The top
is routed again once the slice and the tracker have new views.
