R148 to C150: every level built again, and the slice's ECO on its own wires
==========================================================================

The machine was replaced again and its build folder lost, so every level
was built from committed files with an empty build folder: the tracker
(R148, four threads) and the slice (R149, ten threads to the routing stage)
side by side, then the top on their views (R153, eight threads). CI on a
clean clone of a87f578 with an empty HOME passed 14 of 14 on the new
machine (C150, about 15 minutes), and again on 211a37e (C160) and 3c00632 (C161).

R148 and S152: the tracker
--------------------------

Synthesis to views on four threads, as R124: global route -65.6 ps and
-5.4 ps, after the repair -4.1 ps and -0.7 ps with no overflow; the ECO read
+5.2 ps and +1.1 ps after swapping 28 cells between threshold flavours in
place. Its ECO stage ran three times, because the ECO script changed twice
while it ran (see below); the last run wrote the same final database, so
its GDS and views stayed up to date. S152 (``signoff run
signoff/psu_tracker.toml -j 4 --record``) says **SIGNOFF PASS psu_tracker:
28 passed**, setup +5.0 ps at SS and hold +1.1 ps at FF, 84.5 mW.

R149: the slice, routed
-----------------------

The slice's stages before the tree ran on ten threads this time (R123's on
other counts), and its placement came out different from R134's. The
routing stage's global route read -174.4 ps and -22.5 ps with 83 tracks of
overflow, and -52.7 ps, -5.0 ps and 50 tracks after the repair (R134:
-117.9 ps, -9.5 ps, 45 tracks). The router ended with 0 violations (43
minutes). Extracted, the routed slice read -26.4 ps of setup (TNS
-0.22 ns) and -8.2 ps of hold (R134: -115.2 ps and -16.2 ps).

The slice's ECO on its own wires
--------------------------------

The committed ECO (two rounds, each routed globally afresh) repaired R149
to +0.2 ps and -7.3 ps on the old wires' extraction (108 cells new or
resized, 14 swapped in place), and the fresh global route of every net then
read -39.3 ps and -18.2 ps (TNS -0.22 ns and -0.40 ns). The routed wires
were better than any global route of them, so the repair was losing to the
reroute of 35,000 nets that it had not touched.

Two answers were tried on R149's routed database:

* Repair once more on the fresh global route's own estimate, with the
  changes routed by the incremental global route (the option
  ``eco_repair_on_route``). Both tries stopped in ``global_route
  -end_incremental`` with ``[ERROR GRT-0232] Routing congestion too high``
  after the fresh route's 64 tracks of overflow, the second also with
  ``-allow_congestion`` (trial T151, four threads). Not taken.
* Route only the nets of the new, resized and moved cells again, on
  incremental guides, and keep every other wire (``eco_fresh_route 0``,
  now the slice's setting). R90's ECO on incremental guides had not
  converged, but it changed thousands of cells; this one changed 108.

The second needed two fixes to the ECO script. The router's DRT-1231 stop
names its pin in the log only, so the retry found no cell to free
(``router stopped: DRT-1231``, ``nets of 0 cells routed again``); the router
now runs under ``tee`` and the retry reads the pin from that file. The first
version passed the router's command to ``tee`` in braces, so its report path
stayed ``$out/...`` and the tracker's ECO stopped with ODB-0269; it is now a
list. The incremental route also allows the overflow that the routing stage
leaves (``-allow_congestion``).

R149's ECO on ten threads, from ``build/psu_slice/reports/eco.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1 setup, hold (ps)
     - Round 2 setup, hold (ps)
   * - Extracted, before the repair
     - -26.4, -8.2
     - 0.0, -7.2
   * - After the repair, on the old wires
     - +0.2, -7.3 (108 cells, 216 nets routed again)
     - 0.0, -7.2 (9 cells, 17 nets)
   * - Router
     - DRT-1231 twice (``u_output.g_ring[1].entry_data[19]`` D,
       ``u_builder.open_data[352]`` SI), then 2,297, 381, 344 and 182
       violations, at 182 until its 64th iteration
     - 86, 2, 2, 0 violations

The first round's router stopped at 182 violations, 100 of them V5 cut
spacing on five nets from the round's own long-wire buffers to
``u_builder.closed_data`` registers (``net8183``: ``wire8230`` to
``closed_data[364]``); the second round's router cleared them. The final
stage read +0.1 ps and -7.1 ps on its extraction, with 13 pins over the
slew limit at SS.

S154: the slice's sign-off
--------------------------

``signoff run signoff/psu_slice.toml -j 5 --record`` on R149:

.. list-table::
   :header-rows: 1

   * - Figure
     - S138 on R134
     - S154 on R149
   * - Setup at SS
     - -105.3 ps, 106 endpoints, -3.69 ns
     - -0.9 ps, 1 endpoint (``in_beat[611]`` to ``u_intake.port_beat[611]``)
   * - Output setup at SS
     - -5.4 ps (``out_data[170]``)
     - met
   * - Hold at FF
     - -16.4 ps, 57 endpoints
     - -7.7 ps, 38 endpoints (``in_beat[222]`` to
       ``u_intake.port_beat[222]``); TT -0.4 ps (1)
   * - Slew pins at SS, TT, FF
     - 59, 29, 15, worst 581.7 ps
     - 13, 10, 10, worst 512.4 ps (``_26588_/A``)

Causes, read on R149's final database:

* Hold and setup miss at opposite ends of the store port registers'
  clock spread (41.2 ps about their mean against the slice's 44.4 ps). The
  hold misses are clocked 49 ps after the input budget's reference register
  at FF (``u_intake.port_beat[222]`` at 203.9 ps against 154.4 ps), behind
  the west trunk's twin and three ``port_clock_delay`` BUFx2 of the
  port-clock balance. The setup miss (``in_beat[611]``) is clocked 48 ps
  before its reference at SS and has 95 ps of input buffer, hold buffer and
  HB3xp67 port hold cell after the 680 ps input delay. The ECO's hold repair
  inserted 49 buffers in its first round and none in its second, on 34
  endpoints (RSZ-0066). In a scratch session on R149's final database with
  the ECO's settings, ``repair_timing -hold`` again inserted none for 31
  endpoints; with ``-allow_setup_violations`` it cleared hold with 31
  buffers and left setup at -24.3 ps, so each of those buffers costs some
  path more setup than it has (which paths was not read).
* Slew: long nets that the repair has left: ``wire7824``, a BUFx16f at
  (54, 65) um, drives ``u_builder.closed_data[397]`` at (190, 90) um on
  44.5 fF; BUFx2 cells in the north strip (``place5307``, ``place5280``)
  drive 30 to 36 fF; ``wire6353`` drives four scan-enable tree buffers on
  46.3 fF. The ECO's electrical repair saw these in both rounds and left
  them. A scratch session on R149's final database shows why: on the
  extraction ``repair_design -slew_margin 10`` finds 18 nets (RSZ-0034) and
  changes none, with EST-0027 (no estimated parasitics, so it sizes on
  wire-load models), and on the placement estimate none of the 13 pins is
  over the limit at all. The routed nets are longer than any estimate of
  them, so they need a repair that reads the routed wire (a repeater placed
  along the route, or a stronger driver), which the ECO does not yet have.

R153 and S155: the top on R149 and R148
---------------------------------------

``make kohatu_psu-handoff NUM_THREADS=8`` built the top from its floorplan
(routing stage 17 minutes, ECO 12 minutes). Global route had no overflow;
the routing stage's router and the ECO's ended at 0 violations. The ECO's
extraction read +20.9 ps and +2.5 ps before its electrical repair (108
cells, 187 nets routed again on incremental guides), and the final stage
+21.7 ps and +2.3 ps.

``signoff run signoff/kohatu_psu.toml -j 7 --record`` (48 minutes, the deck
44 of them)::

   SIGNOFF FAIL kohatu_psu (not signed off): 24 passed; failed: slack, electrical; open: ir, parasitics, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - S140 on R139
     - S155 on R153
   * - Setup at SS
     - +14.1 ps (``tx_credit``)
     - +21.3 ps (``ack1_data[0]`` into the tracker)
   * - Hold at FF
     - -13.8 ps, 29 store inputs into ``u_slice0`` and ``u_slice1``
     - +2.3 ps (``st1_beat[222]`` into ``u_slice1``); the pending row
       is removed
   * - Slew
     - met at every corner
     - 1 pin at SS, ``place4269/A`` 325.0 ps against 320 ps
   * - Clock port skew at SS, clock slew at TT
     - 20.3 ps, 44.4 ps
     - 12.8 ps, 36.4 ps
   * - Power at TT
     - 261.2 mW
     - 260.2 mW

The slew pin is the input of a placement repair buffer, whose net the ECO's
reroute left 1.5% over the limit; the ECO repairs nets within 20% of the
limits on the old wires' extraction, and this one was not among them. The
'tool:' items were tried again and read as before: the ir check's lumped
partition current (4.081% and 3.927%) and the 2,672 abutted ports without
parasitics and port buffers. ``levels`` is open for the slice.

F156, P157, SC158 and the own checks
------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - F141 (R139, R134, R124)
     - F156 (R153, R149, R148)
   * - ``func`` SS setup
     - -105.3 ps, 376 endpoints (boundary -40.8 ps)
     - -60.2 ps, 18 endpoints, all at the boundary
   * - ``func`` FF hold
     - -24.9 ps (952)
     - -22.2 ps (742)
   * - ``shift`` SS setup, FF hold
     - +560.6 ps, -3.0 ps (2)
     - +573.1 ps, -3.5 ps (2)

The worst setup path runs from ``u_slice1``'s update port register to
``u_tracker/g_port[1].u_port.data[277]``: a BUFx5 at the top
(``place4192``) drives 43.6 fF straight into the tracker's input, and the
tracker's input hold buffer (``hold5540``) then takes 292 ps on that slew.
Flat hold misses at the store inputs of ``u_slice0`` and ``u_slice1``
(-21.8 and -22.2 ps, 364 and 376 endpoints; the slice's own miss is -7.7 ps
against its budget's reference register) and at two acknowledgment inputs
of the tracker (-4.0 ps). The bus plan from R153 and F156 has 5 negative
segments of 22 (R139: 6): put stream 1 through ``u_slice3``'s feedthrough
and on to the top logic -10.1 ps, update ports 0 and 1 -3.6 and -60.2 ps,
and the acknowledgment ports -8.1 ps; the scan chains are now +62.3 ps.

P157: 7 of 38 interfaces over 60 ps (P142: 10), worst 111.3 ps, all at
``u_slice2`` and ``u_slice3``. Their registers stand about 52 ps after
those of ``u_slice0`` and ``u_slice1`` at SS (mean insertion 576.8 and
581.2 ps against 524.6 and 524.9 ps), because only ``u_slice0`` and
``u_slice1`` have a partition clock offset (-75), and every interface of
those two passes.

The own drop check read 0.792% and 0.727% with S155's power,
``scripts/check_implementation.sh`` passed 9 of 9 (IR split worst 1.016%
at ``u_tracker``; utilization 55.2% and 56.1%; SLVT 8.3% and 8.6%), the
abutted-port check passed all 2,672 ports, and ``SCAN_JOBS=3
scripts/scan_shift.sh`` passed all eight chains (SC158, about 40 minutes).

T159: the same clock offset for all four slices (trial)
-------------------------------------------------------

In a scratch checkout, the top was built again from its tree stage on R149
and R148 with ``partition_clock_offsets {u_slice0 -75 u_slice1 -75 u_slice2
-75 u_slice3 -75 u_tracker -45}`` (five threads). The balance then gave
``u_slice2`` and ``u_slice3`` two and one delay buffers (four and three in
R153). The final stage read +8.0 ps and +2.2 ps on the partitions' views
(R153: +21.7 ps and +2.3 ps) and no pin over the slew limit.

.. list-table::
   :header-rows: 1

   * - Check
     - R153 (F156, P157)
     - T159
   * - Port-register skew, SS
     - 7 of 38 over 60 ps, worst 111.3 ps
     - 0 of 38, worst 56.0 ps (``u_slice3``'s update port)
   * - ``func`` SS setup, flat
     - -60.2 ps (18)
     - -42.1 ps (26), at the update ports of ``u_slice0`` and ``u_slice1``
   * - ``func`` FF hold, flat
     - -22.2 ps (742)
     - -34.0 ps (1,366): store inputs of ``u_slice0`` and ``u_slice1``
       -33.6 and -34.0 ps, acknowledgment inputs -17.1 ps
   * - ``shift`` FF hold, flat
     - -3.5 ps (2)
     - -6.7 ps (25)

Flat hold is worse because the input budgets count from the register nearest
the block's mean clock arrival (``at_mean_arrival``), which stood 11 ps
earlier (``u_slice1``'s ``u_output.g_ring[2].entry_data[436]`` at 273.0 ps
at FF, against 284.0 ps), while the store port registers of ``u_slice0``
and ``u_slice1`` stayed where they were. A whole sign-off run on it in the
scratch checkout (``signoff run signoff/kohatu_psu.toml -j 7``, not
recorded, with this pass's pending rows) read SIGNOFF FAIL, 25 passed,
failed only on the top's slew row, which had no miss under it there: setup
+8.2 ps at SS (``st2_beat[633]`` into ``u_slice2``, the store inputs that
the earlier clock takes from), hold +2.2 ps at FF, the slew limit met at
every corner, DRC and LVS pass, 260.2 mW. The trial is not in the flow.
