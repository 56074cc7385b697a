R25 and S26: slice on its second clock tree, routed clean, and its first full sign-off run
=========================================================================================

``psu_slice`` was taken from its placement of G10 (RTL of aea3f8f) through a
clock tree without the hold margin, as T17 had shown, routing, extraction,
GDS and its views, and then through a whole ``signoff run`` with
``--record`` (S26). The tree is the flow's since commit 7f7cdeb, where the
slice's closure settings give it no hold margin. It took 5 minutes, inserted
2,361 hold buffers and left -116.4 ps of setup and -2.8 ps of hold on
placement parasitics, as in T17.

Routing took three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repair after global route
     - Outcome
   * - 1
     - inside an incremental global route
     - stopped after 46 minutes with GRT-0232 (congestion too high) when the
       incremental route closed
   * - 2
     - on global-route parasitics, then a fresh global route (commit
       7f7cdeb)
     - setup -212.9 to -244.0 ps, hold -46.5 to -29.5 ps with 880 more hold
       buffers, overflow 193 to 1,044 tracks; the router was killed by the
       kernel (17.4 GB) while four routers shared the machine
   * - 3
     - left out (``ROUTE_REPAIR=0``, commit b1122e7)
     - overflow 193 tracks, router clean after 13 iterations

::

   Number of violations = 24045, 7524, 6718, 739, 378, 245, 144, 33, 19, 19, 17, 17, 0
   [INFO DRT-0267] cpu time = 10:39:04, elapsed time = 01:50:03, memory = 17128.30 (MB), peak = 20682.39 (MB)
   [INFO ANT-0002] Found 0 net violations.

The repair after global route bought hold at the cost of setup and of
congestion, so the slice of this pass is routed without it, and its timing
misses stand as the tree and global route left them.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (first tree)
     - R25 (second tree)
   * - Global-route overflow
     - 2,820 tracks
     - 193 tracks
   * - Router violations
     - 9,205 after four capped iterations
     - 0 after 13
   * - Setup WNS at SS, extracted
     - -402.5 ps (TNS -49,370.3 ps)
     - -245.0 ps (TNS -38,547.5 ps)
   * - Hold WNS at FF, extracted
     - -33.9 ps
     - -43.3 ps (TNS -9,112.5 ps)
   * - Utilization, routed
     - 55.4%
     - 53.2%

The worst setup paths are the store inputs into their port registers
(``in_beat[194]`` to ``u_intake.port_beat[194]``) and the grant input into the
output buffer's select copies (``out_grant`` to
``u_output.g_select[9].select_copy[4]``). The worst hold paths are the store
inputs as well. On global-route parasitics a port register stood 18 ps before
the mean clock arrival at SS and still needed four hold buffers for FF, whose
detours at the crowded west edge then cost 72 to 85 ps each at SS. The port
registers' clocking across the corners, not the logic, sets these paths.

S26, the slice's first full sign-off run, passed 23 checks, among them drc
(44 of 220 windows, 29,068 markers in 13 rules that stock blocks break too
were not judged), lvs, routing, grid, equiv, gatesim, bench, coverage and
mutants. Four fail, and each failing item stands in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst item
     - Cause
   * - slack
     - setup -244.9 ps at SS (550 endpoints), hold -43.3 ps at FF (694),
       ``out_valid`` -155.8 ps at SS
     - the store inputs' port registers and the grant, with no repair after
       global route
   * - ir
     - VDD 0.815%, VSS 0.884% against 0.4%, at the logic above the band
     - the first grid, which the tracker has left (I21)
   * - clocks
     - slew 87.1 ps against 60 ps at TT, 246 of 7,975 pins
     - leaf loads in the output buffer's ring registers
   * - electrical
     - slew 684 ps against 320 ps on the ``scan_en`` tree, 718 pins at SS;
       2 drivers over their capacitance; ``scan_in[0]`` with no buffer
     - no repair after global route

The scan shift simulation passed on the routed netlist (four chains of 1,993
and 1,994 flops, 129 or 130 bits each), and on the tracker's routed netlist of
R23 as well.
