E44: slice port registers at their pins, and their clocks
=========================================================

S26 left the slice's store inputs at -244.9 ps of setup (SS) and -43.3 ps of
hold (FF), the put output ``out_valid`` at -155.8 ps and the grant input at
-204.5 ps. E44 read those paths, measured where the port registers stood and
when their clocks arrived, and tried the fixes in a scratch checkout of the
flow, from the slice's placement stage to its clock tree stage. Timing is on
placement parasitics.

What the paths showed (S26, and a probe of R25's routed slice)
-------------------------------------------------------------

* ``in_beat[194]`` to ``u_intake.port_beat[194]``: 365 ps from the pin to the
  register at SS, of which three hold buffers took 250 ps. The register's
  clock arrived 34 ps before the reference at SS.
* ``in_beat[570]``: the register's clock arrived 64 ps after the reference
  at FF, so hold wanted 79 ps of data delay there.
* ``out_valid``: the register ``u_output.out_valid_n`` stood at (21.8, 96.9)
  um, 176 um from its pin on the east edge at (197.6, 63.8) um; the wire
  took 204 ps.
* ``out_grant`` to ``u_output.g_select[9].select_copy[4]``: the capture
  register was clocked 83 ps before the reference.
* Port registers from their pins (R25's placement): store median 26 um, 90th
  percentile 45 um; put median 22 um, up to 121 um.
* Clock arrival of the port registers against their mean (R25, routed, SS):
  store median +16.7 ps (up to +43.0), grant median -34.3 ps, put median
  -10.7 ps (down to -51.2). At FF: store +11.4, grant -25.7, put -9.0 ps.

Port budgets count from the mean clock arrival at all the registers (the
sign-off SDC procedure at_mean_arrival picks the register nearest that mean as its reference
pin), so a late store register needs hold delay at its input and an early
grant register loses setup. The 5% derates on the reference's and the
register's clock paths cost about 10% of the latency on top, in both
directions.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - R25's placement, with the new gate clusters (16 flops and at most
       30 um of half perimeter) and the scan_en tree repaired with its case
       lifted
     - 608 gate clones (was 482), scan_en: 16 slew and 7 capacitance
       violations repaired with 89 buffers; hold repair placed 3,142 buffers
       and legalization failed on 25 of them at the west edge (DPL-0036)
   * - b
     - port registers held at their pins through global placement
       (``flow/port_registers.tcl``); port-register leaves delayed up to the
       90th percentile of the port registers' own arrivals
     - 1,236 registers placed within 10 um of the edge; placement setup
       -27.1 ps before repair and -0.2 ps after (R25: -98.5 and -23.4);
       port registers within 430 to 445 ps on the sum of the slow late and
       fast early arrival; after the tree's repair setup -45.9 ps (TNS
       -5,358.8 ps), hold -5.7 ps, 2,689 hold buffers. The store registers
       still stood 41 ps before the reference at SS, because the goal was
       the port registers' own mean and not that of all registers.
   * - c
     - goal: the mean of all registers; store registers to be early by 40 ps
       on the sum, their clock gates moved onto the net in front of their
       leaf buffer
     - the 45 gates loaded the trunk: the rest of the tree came 66 ps later
       at SS and hold after the tree fell to -84.1 ps. Dropped.
   * - d
     - as c, with the store gates on a twin of their leaf buffer instead
     - the twins drove gates spread along the edge and were no faster
       (379 to 427 ps against the goal of 380); after repair setup -41.9 ps
       (TNS -2,940.1 ps), hold -3.9 ps, 2,291 hold buffers. Dropped.

In trial d, read one corner at a time as sign-off reads it, the store path
``in_beat[413]`` had setup -3.3 ps at SS and hold +16.9 ps at FF with two
hold buffers and its port buffer (110 ps at SS): the hold repair had placed
one buffer (about 38 ps at SS, 17 ps at FF) more than the path needed.

Chosen for the slice (commit a29f46e)
-------------------------------------

* Store and put registers held at their pins through global placement
  (``port_register_ports`` in the slice's settings), released afterwards.
* After the tree, each leaf driver of a port register that is early against
  the mean of all registers, on the sum of the slow late and fast early
  arrival, gets BUFx2 delay buffers in front of it until it is within 15 ps
  of that mean (``flow/port_clocks.tcl``). No early offset.
* The slice's route stage repairs slew and capacitance after global route,
  and the slice has an ECO stage (electrical, setup, hold) on its routed
  database.

Left open here: the hold repair's overshoot of one buffer at the store
inputs; the store registers are not clocked early, which trials c and d
did not achieve.
