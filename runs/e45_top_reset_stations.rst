E45: top reset stations, and why R32 overflowed
===============================================

S39 failed the top's port skew at SS by 131.5 ps at
``u_reset.slice_rst_n[1]``, and ``scan_out[0]`` by 28.6 ps, because the
stations of ``u_slice0`` and ``u_slice1`` stood in the middle channel at
(143.7, 118.3) um, where the top's tree reached them last, and ended scan
chains 0 and 1 far from the scan outputs on the north edge. R32 had fixed all
eight reset flops at the strip's west edge before global placement, and
global route then overflowed by 2,767 tracks at the tracker's north-west
corner.

E45 ran the top's stages from the floorplan to a trial global route
(``flow/groute.tcl``, from placement) in a scratch checkout, on R37's
partition views and synthesis, at 3 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stations of u_slice0 and u_slice1
     - Global placement
     - Trial global route
   * - base (R37's placement)
     - where the placer put them, in the middle channel
     - routability congestion 1.0957, wire 486,943 um
     - overflow 0
   * - h
     - held at (452, 140) um through global placement, beside the stations
       of u_slice2 and u_slice3
     - routability congestion 1.2936, wire 433,093 um
     - overflow 2,530 tracks (M6 1,941), all in gcells of no capacity at
       x 438 to 442, y 94 to 99 um, inside the tracker's north-west corner,
       on put feedthrough, put data and egress head nets
   * - m
     - moved to (452, 140) um after global placement, legalized by the
       detailed placer (R37's global placement kept)
     - as base
     - overflow 0

Why R32 and trial h overflowed: two fixed flops changed the global placer's
whole result (its routability pass stopped at a congestion estimate of 1.29
against 1.10, with 11% less wire), and the egress spread less. The put and
egress nets that turn from the strip into the top region at the tracker's
north-west corner then ran short of tracks and detoured through the tracker's
blocked gcells. The stations themselves carry five nets. The corner is close
to its capacity in every top placement so far: a change that moves the
global placer's result can tip it.

Clock arrival at SS on placement parasitics after the tree, against the mean
of the top's registers:

.. list-table::
   :header-rows: 1

   * - Station
     - R37 (ps)
     - trial m (ps)
   * - mean of the top's registers
     - 597.3
     - 543.0
   * - ``u_reset.slice_rst_n[0]``, ``[1]``
     - 736.7, 736.7
     - 547.2, 547.2
   * - ``u_reset.slice_rst_n[2]``, ``[3]``
     - 588.4, 658.2
     - 546.7, 547.0
   * - ``u_reset.tracker_rst_n``
     - 557.6
     - 549.3
   * - ``u_reset.core_rst_n``
     - 550.4
     - 534.4

With the two far sinks gone, the tree's mean came 54 ps earlier and every
station stands within 9 ps of it. Trial m is the top's flow from commit
a29f46e on (``moved_registers`` in the top's settings, applied by
``flow/place.tcl``). Trial m also had the new clock gate clusters and the
BUFx6f free-flop leaves. Its routed result is R49.
