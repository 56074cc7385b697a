R13: slice routed on the first clock tree
=========================================

``psu_slice`` was routed from the clock tree of run T11 (tree 4, commit
6bb906c of the flow) to reach a routed database and GDS in the first full
pass. Global route overflowed by 2,820 tracks in 1,610 gcells, nearly all of
them at the west pin edge (x 0 to 40 um) and the east pin edge (x 160 to
200 um), where the store and put ports enter. A first attempt with repair
after global route and 12 router iterations was stopped when its first
iteration alone had passed 35 minutes, so the run was repeated with the
repair left out and the router capped (``ROUTE_REPAIR=0``,
``ROUTE_ITERATIONS=3``), on nine threads:

::

   [INFO DRT-0199]   Number of violations = 34521.
   [INFO DRT-0199]   Number of violations = 16438.
   [INFO DRT-0199]   Number of violations = 16708.
   [INFO DRT-0199]   Number of violations = 9205.
   [INFO DRT-0267] cpu time = 12:35:55, elapsed time = 01:46:37, peak = 22344.79 (MB)
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (T11)
     - Routed and extracted (R13)
   * - Setup WNS at SS
     - -135.3 ps
     - -402.5 ps
   * - Setup TNS
     - -14,401.8 ps
     - -49,370.3 ps
   * - Hold WNS at FF
     - -1.7 ps
     - -33.9 ps
   * - Utilization (cells over the free core)
     - 49.8% at placement
     - 55.4%
   * - Router violations
     - 
     - 9,205 (5,845 pin access, 2,244 shorts, 898 spacing, 137 cut shorts)

The worst setup paths are still the store inputs into their port registers,
now through three hold buffers and routed detours:

::

   Startpoint: in_beat[209] (input port clocked by clk)
   Endpoint: u_intake.port_beat[209]$_DFF_P_     -402.5 slack (VIOLATED)

The GDS was written (no orphan cells, the SRAMs as empty cells) and the views
were written from this database, so the top can be built on them, but the
slice is not a routed design that could pass sign-off. Run T17 shows that the
10 ps hold margin bought most of the 5,606 hold buffers that crowd the pin
edges; the next slice pass starts from a tree without it, and routes with the
repair after global route.
