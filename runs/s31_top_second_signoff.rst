S31: the top's second full sign-off run, on R30, cut off
=========================================================

``kohatu_psu`` as routed in R30 (router clean, the partitions' views of R25
and R23) went into a whole ``signoff run`` with ``--record`` on eight cores, with
the sign-off configuration of commit 82df67d. The machine that ran it was shut down while the run was in
its deck and mutant checks, so the run wrote no ``report.json`` and recorded
nothing in runs/signoff.csv. What it had printed by then is below; nothing
else of it is known.

.. list-table::
   :header-rows: 1

   * - Check
     - Result printed
     - Against S29 (R27)
   * - lock, design, bench, coverage, gatesim, macros, grid, routing, power,
       corners, sdc, constrained, exceptions
     - pass
     - routing and lvs had failed on 39 shorts of the capped router; routing
       now passes all six items
   * - electrical
     - fail: slew over at 146 pins at SS, worst 0.428 ns at
       ``u_egress.tx_data[117]/D``; 2,673 ports with no buffer
     - 405 pins, worst 1.42 ns; 2,672 ports
   * - slack
     - fail: setup -260.6 ps at SS (``st3_beat[194]`` into ``u_slice3``),
       output setup -28.4 ps (``scan_out[1]`` from
       ``u_reset.slice_rst_n[1]``), hold -47.8 ps at FF (``st1_beat[570]``
       into ``u_slice1``)
     - -254.3, -88.8 and -36.6 ps
   * - clocks
     - fail: port skew 126.7 ps at SS at 77 of 660 port registers; clock
       slew 64.6 ps at TT at 17 pins
     - 177.6 ps; 83.6 ps at 75 pins
   * - size, placement, antenna, ir, drc, lvs, parasitics, equiv, rtl,
       structure, crossings, mutants, levels, record
     - not reported before the machine stopped
     - ir 6.09% and 5.79%, parasitics 2,672 nets (S29)

The repair after global route took the worst slew from 1.42 to 0.428 ns; what
is left is on routed wires that the repair saw only as global-route
estimates, and wants a repair on the extracted database. The setup and hold
misses are the slices' own store-port paths (S26), unchanged by the top. The
output setup miss moved from ``scan_out[0]`` behind ``u_slice0`` (S29) to the
end of chain 1, whose last flop is now a reset station, since the top's flops
stand behind the partition chains; the station stands in the middle channel,
far from the scan outputs.

The one port more without a buffer than in S29 was not identified before the
machine stopped; the project's abutted-port check
(``scripts/check_abutted_ports.sh``) was not run on R30.

Flat timing of R30 (F30)
------------------------

``scripts/flat_timing.sh`` ran on the routed netlists and SPEF of R30 and of
the partitions (R25, R23), on two threads:

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Worst slack
     - Endpoints missing
   * - ``func`` setup at SS
     - -296.5 ps (TNS -59,019.6 ps)
     - 1,019
   * - ``func`` hold at FF
     - -66.9 ps
     - 2,917
   * - ``shift`` setup at SS
     - +556.4 ps
     - 0
   * - ``shift`` hold at FF
     - -18.9 ps
     - 65

The port-register skew check across the levels failed 33 of 38 interfaces
against 60 ps, worst 174.6 ps at ``u_slice0``'s scan interface (F28: 253.0 ps,
32 of 38). The bus plan table (doc/bus_plan.rst) was written again from R30
and F30: 22 segments.
