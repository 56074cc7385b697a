R75 to S78: every level built again on a new machine
====================================================

The machine that ran R68's ECO was shut down with its build folder, so every
level was built again from committed files (commit fecb65e), each stage keyed
on its inputs' content as before.

R75 and S78: the tracker on the current flow
--------------------------------------------

R75 built ``psu_tracker`` from synthesis to its views on four threads. Its
last signed-off layout (R50) was built with the flow of commit e30529f; the
flow has changed since in the tree stage (the kept port hold cells are freed
while hold repair runs, and the port-clock balance keys its leaf drivers as
lists), so R75 is the first tracker on the current flow.

* synthesis 31,415 cells as before; placement +6.3 ps of setup and -10.6 ps
  of hold after repair, 53.9%, SLVT 8.7%;
* after the tree's repair +2.8 ps and +7.2 ps; global route -65.6 ps and
  -5.4 ps, after the repair -4.1 ps and -0.7 ps, no overflow;
* router: 13,917, 2,615, 2,040, 89, 6, 4, 4, 0 violations (the route stage
  took 93 minutes on four threads beside the slice's stages);
* ECO on the extraction: -7.8 ps and +1.1 ps before its repair, +5.2 ps and
  +1.1 ps after it, 28 cells new or resized, 74 nets routed again (315, 49,
  20, 0 violations); utilization 56.1% as routed.

S78, its full sign-off run (``signoff run signoff/psu_tracker.toml -j 8
--record``, 16 minutes), says **SIGNOFF PASS psu_tracker: 28 passed**; not
applicable: frozen, antenna, rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - S52 (R50)
     - S78 (R75)
   * - Setup WNS at SS
     - +5.6 ps
     - +5.0 ps (``g_port[3].u_port.head_id[9]`` to
       ``g_ack[1].u_ack.head_count[2]``)
   * - Hold WNS at FF
     - +3.8 ps
     - +1.1 ps (``g_bank[4].u_bank.result_data[4]`` to ``result_2_data[4]``)
   * - Output setup at SS, output hold at FF
     - 
     - +51.5 ps, +27.3 ps
   * - Clock slew at TT
     - 56.8 ps
     - 55.8 ps
   * - Port skew at SS
     - 31.0 ps
     - 30.3 ps, 0 of 2,490 port registers over 44.4 ps
   * - Worst slew at SS
     - 279.5 ps, none over
     - 305.5 ps at ``u_fire.u_next_gate.u_icg/ENA``, none over
   * - Static drop VDD, VSS
     - 0.224%, 0.220%
     - 0.224%, 0.221%
   * - Power at TT
     - 84.5 mW
     - 84.5 mW
   * - Deck
     - passes its 36 judged windows
     - passes its 36 judged windows (258 rules); 21,004 markers in 14 rules
       that the tool does not judge, as before

The hold margin is thinner than R50's (+1.1 ps against +3.8 ps): the flow
gives the tracker no hold margin of its own, and the top's flat timing will
judge its ports again.
