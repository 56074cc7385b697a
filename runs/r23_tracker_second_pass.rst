R23 and S24: tracker on its second power grid, and its second full sign-off run
================================================================================

``psu_tracker`` was rebuilt from its grid stage with the grid of study I21
(flow of commit 2eed552, RTL of aea3f8f), through placement, the clock tree,
routing, extraction, GDS and its views, and then through a whole ``signoff
run`` with ``--record`` (S24).

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 and S15, first grid
     - R23 and S24, second grid
   * - Cells after placement
     - 30,887
     - 30,913
   * - Hold buffers, tree and global route
     - not recorded
     - 974 and 72
   * - Setup WNS at global route, before and after repair
     - -38.8 and -10.2 ps
     - -66.2 and -9.2 ps
   * - Global-route overflow
     - 0
     - 0
   * - Router violations by iteration
     - 12,519, 1,901, 1,530, 43, 4, 4, 0
     - 14,090, 2,669, 2,055, 66, 4, 4, 0
   * - Router time on four threads, peak memory
     - 1 h 42 min, 13.1 GB
     - 1 h 34 min, 13.4 GB
   * - Setup WNS at SS, extracted (S24)
     - -32.1 ps, 97 endpoints
     - -26.5 ps, 17 endpoints, -0.23 ns in all
   * - Hold WNS at FF (S24)
     - +3.4 ps
     - +4.3 ps
   * - Static drop, VDD and VSS (S24)
     - 1.23% and 0.87%
     - 0.215% and 0.201%, at the pins of banks 7 and 1
   * - Power at TT on the bench workload
     - 83.7 mW
     - 84.5 mW
   * - Utilization, routed
     - 56.0%
     - 56.0%

S24 passed 26 checks, among them ir, drc (36 of 154 windows, 21,006 markers
in 14 rules that stock blocks break too were not judged), lvs, routing,
gatesim, coverage and mutants. Two items fail:

::

   OPEN  slack   fail setup/func/SS: -0.026527 ns, g_port[2].u_port.arrived$_DFF_P_/QN to u_fire.u_table.u_macro/wd_in[9]; 17 of 12180 endpoints miss
   FAIL  clocks  fail slew/func/TT: 78.4 ps (at most 60), u_fire.head_slot[4]$_DFF_P_/CLK; 14 of 5443 pins over

The worst setup paths now end at the armed table SRAM's write data, which the
SDC derates by 10% as a typical-only view. The clock slew miss is new with
this placement: one leaf of 14 flops near the fire logic, which the tree
builder left above the sign-off limit because the flow gives it none. Both
stand in signoff/pending. The port registers passed the skew check at every
corner (31.4 ps at SS against 44.4 ps).
