R50 and S52: tracker with one-row macro-grid vias, SIGNOFF PASS
================================================================

R50 rebuilt ``psu_tracker`` from its grid stage with the flow of commit
e30529f (six threads): the M4 to M5 via over each register file's and the
armed table's supply stripe has one row of cuts, 0.216 by 0.024 um, and an
M4 part of 0.238 by 0.024 um inside the 0.096 um stripe (4,568 vias, grid
connected), and the ECO repairs slew and capacitance as well as setup.

* router: 13,594, 2,644, 1,965, 71, 6, 6, 0 violations (44 min);
* ECO: extracted +5.2 ps of setup and +3.8 ps of hold after the repair,
  8 cells new or resized, 22 nets routed again, router clean;
* the abstract stage also wrote the SDC of each mode and the SPEF under each
  corner's name.

S52, its full sign-off run (``--record``, -j 4, 15 min), says
**SIGNOFF PASS psu_tracker: 28 passed**; not applicable: frozen, antenna,
rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - S47 (R42)
     - S52 (R50)
   * - Setup WNS at SS
     - +5.6 ps
     - +5.6 ps
   * - Hold WNS at FF
     - +6.4 ps
     - +3.8 ps
   * - Clock slew at TT
     - 56.8 ps
     - 56.8 ps
   * - Port skew at SS
     - 26.0 ps
     - 31.0 ps
   * - Worst slew at SS
     - 320.9 ps, two clock-gate enables over
     - 279.5 ps, none over
   * - Static drop VDD, VSS
     - 0.210%, 0.226%
     - 0.224%, 0.220%
   * - Power at TT
     - 84.5 mW
     - 84.5 mW
   * - Deck
     - four M4.AUX.3 markers at two macro-grid vias
     - passes; 5 of its 36 judged windows hold 165 of the macro-grid vias'
       0.216 by 0.024 um V4 cuts

The window count comes from the layer 45 shapes of that size in the
windows' GDS that S52 wrote (``build/signoff/psu_tracker/drc``); no other V4
of the tracker has that size.
