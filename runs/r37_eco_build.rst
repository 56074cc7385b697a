R37 and S38: the ECO stage in the flow, the tracker repaired and the top rebuilt on its views
=============================================================================================

With the ECO stage of E33 in the flow (commit 72fcf78), ``make`` repaired the
routed tracker (setup) and rebuilt the top from its floorplan on the
tracker's new timing views, through routing and the top's own ECO
(electrical and setup), on eight threads. The slice keeps R25's database: it
has no ECO settings, and only its final stage ran again (its script changed),
with the same GDS.

Tracker
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 (S24, S35)
     - R37 (S38)
   * - Cells changed by the ECO, nets routed again
     - 
     - 34 resized to a faster threshold, one buffer, pins swapped on two;
       104 nets, 345, 22, 19, 1, 0 violations (10 min 5 s on eight
       threads)
   * - Setup at SS, sign-off
     - -26.5 ps, 17 endpoints
     - +4.6 ps
   * - Hold at FF, sign-off
     - +4.3 ps
     - +4.4 ps
   * - Power at TT on the bench workload
     - 84.47 mW
     - 84.47 mW
   * - Checks passed
     - 27, slack and clocks open
     - 27, clocks open (78.4 ps of clock slew at TT at 14 pins)

The tracker's views changed by up to 0.2 ps in their arcs, so the top was
built again from its floorplan. The scan shift simulation passed on the
repaired netlist (four chains of 1,361, 1,361, 1,361 and 1,360 flops).

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - R30 (R34)
     - R37
   * - Setup at SS after placement repair, TNS
     - -135.5 ps, -1,649.5 ps
     - -135.5 ps, -1,934.7 ps
   * - Hold buffers after the tree
     - 43
     - 61
   * - Global-route overflow, wire length
     - 0, 485,898 um
     - 0, 490,734 um
   * - Electrical repair after global route
     - 98 buffers on 58 nets
     - 66 buffers on 41 nets
   * - Router violations by iteration
     - 4,126, 1,167, 747, 42, 10, 9, 9, 0
     - 3,974, 1,045, 701, 54, 7, 7, 0 (20 min 21 s, 18.1 GB)
   * - Extracted, before the ECO: setup, hold
     - -261.4 ps, -49.5 ps
     - -271.0 ps, -33.4 ps
   * - ECO: electrical repair
     - 
     - 28 slew violations found, 27 buffers, two cells resized
   * - ECO: setup repair
     - 
     - 33 cells resized (18 up, 15 to a faster threshold), pins swapped on
       eight; the worst paths end inside the slices and stay
   * - ECO routing
     - 
     - 143 nets, 1,457, 85, 52, 0 violations (16 min 57 s, 21.0 GB)
   * - Slew over the limit after extraction (flow's report)
     - 146 pins at SS in sign-off (S31)
     - two pins, 339.3 and 324.8 ps against 320 ps
   * - Setup and hold after extraction (flow's report)
     - -261.4 ps, -49.5 ps
     - -271.4 ps, -33.0 ps

The abutted-port check passed all 2,672 store and acknowledgment ports of
R37 (726 of them reach cells of the top, 53 are unconnected or supply).
