R30: the top routed clean, with its clock pin over the channel
==============================================================

``kohatu_psu`` was rebuilt from its floorplan on the same partition views as
R27 (slice of R25, tracker of R23) with three changes that S29 called for
(flow of commits 96f48f8, be69033 and 82df67d; commit f8aa824 holds the same
flow):

* ``clk`` stands on the north edge over the channel between the slice
  columns, where the specification's clocking puts it, and ``rst_n`` on the
  north edge over the strip with the AHB port, beside the reset synchronizer.
  R27 had both at the middle of the die's north edge, over ``u_slice2``.
* the routing stage repairs slew, capacitance and wire length after global
  route, with ``scan_en``'s case analysis lifted for that repair, and no
  timing repair (``flow/kohatu_psu/routing.tcl``).
* the top's own flops are stitched behind the partitions' chains, so that no
  partition scan input is rewired.

The router ran uncapped on eight threads. The flow's routing settings now
stand in each level's ``routing.tcl``, so ``make`` rebuilds this database with
no environment setting.

.. list-table::
   :header-rows: 1

   * - Figure
     - R27
     - R30
   * - Setup WNS at SS after placement repair
     - -136.2 ps
     - -135.5 ps
   * - Hold buffers after the tree
     - 23
     - 43
   * - Global-route overflow
     - 2,566 tracks
     - 0
   * - Global-route wire length
     - 578,836 um
     - 485,898 um
   * - Electrical repair after global route
     - none
     - 98 buffers on 58 nets, one cell resized
   * - Router violations by iteration
     - 6,842, 1,184, 621 (capped)
     - 4,126, 1,167, 747, 42, 10, 9, 9, 0
   * - Router time and peak memory
     - 34 min 30 s, 19.0 GB
     - 43 min 24 s, 17.7 GB
   * - Setup and hold after extraction (flow's report)
     - -255.3 ps, -38.9 ps
     - -261.4 ps, -49.5 ps

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:03:59, elapsed time = 00:43:24, memory = 14028.95 (MB), peak = 17707.12 (MB)

The eight chains are 7,976, 7,976, 7,975, 7,975, 2,722, 1,707, 1,707 and 56
flops long, with 1, 1, 0, 0, 0, 346, 347 and 56 of the top's own flops; the
floorplan check passes all eight chains and the new rule that no pin stands
over a partition. The GDS was written with the partitions' GDS merged, and
the top's hand-off views were written (LEF, Liberty at three corners).

The worst setup paths still end in a slice's store or grant inputs and the
worst hold paths are the held store nets into ``u_slice1``, whose budgets are
the slice's (S26). The full sign-off run of this database is S31.

R32: reset flops in the strip, stopped
--------------------------------------

R32 fixed the reset synchronizer and stations on free sites at the strip's
west edge beside the middle channel, and gave the top's free flops a BUFx8
leaf buffer in place of BUFx4, both from S29 (port skew 177.6 ps at two
stations, clock transition 83.6 ps at TT). Its global route overflowed by
2,767 and then 2,816 tracks, nearly all in gcells of no capacity at the
tracker's north-west corner, and the router's first iteration ended at
22,843 violations against R30's 4,126, so it was stopped and the top's flow
went back to R30's floorplan and closure settings. Why the overflow moved to
the tracker's corner was not analysed. Hold after the tree was -28.6 ps
against R30's -47.1 ps.
