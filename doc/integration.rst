Kohatu-PSU integration notes
============================

These notes are for chip integration, which places four copies of
``kohatu_psu`` in the NIC, one for each scale-up port group. They give what
a copy needs from its surroundings and what it gives them. The behaviour at
the ports is in the Kohatu-PSU interface; the derivations are in the
Kohatu-PSU design specification. Figures name the run that made them (the
run table is ``runs/runs.rst``), and the sign-off state of each level, with
what is still open, is in the README.

Views
-----

``make handoff`` builds every view from the repository's files. Each level's
are under ``build/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``6_final.gds``
     - the top's GDS holds the partitions' GDS merged; the memories are
       black boxes with an abstract only (``fakeram7_64x256``,
       ``fakeram_256x128``, ``fakeregfile_128x64`` of the kit's platform)
   * - abstract
     - ``LEVEL.lef``
     - pins, obstructions on the occupied layers, supply pins
   * - timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT and FF, each written in an OpenROAD session with that corner
       alone and from constraints without a driving cell on the clock, so
       no arc carries the clock port's driver and the fast view has the
       fast clock-to-output
   * - netlist
     - ``6_final.v`` (``6_final_pg.v`` with supplies)
     - the partitions are instances of their own netlists
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - one extraction: ASAP7 has one set of extraction rules, so the three
       files are the same extraction under each corner's name
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode's constraints as the timer holds them on the routed layout,
       with the port budgets' reference pins resolved; the source is
       ``constraints/LEVEL.sdc``

The top is one hardened block to the NIC: ``kohatu_psu.lef`` and
``kohatu_psu_*.lib`` are its abstract and timing model, and a NIC that times
it flat reads each level's netlist and parasitics instead (``-path`` for
each partition instance).

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 577.152 x 230.040 um (2.51 to 1, 132,768 um2) as built in R153, the outline at RTL freeze, origin at the lower left
   * - layers used
     - signals on M1 to M7, M7 only over the partitions; supply on M8 and M9
       with pins on M9
   * - track grids
     - the kit's, with M4 and M6 symmetric about each partition's middle;
       partition origins on multiples of 0.192 um
   * - west edge
     - store ports ``st0_*`` to ``st3_*`` on M4 and M6, at the slices'
       pins (``st0``/``st2`` on ``u_slice0``'s edge, ``st1``/``st3`` on
       ``u_slice1``'s)
   * - east edge
     - transmit port ``tx_*`` on M4 and M6 over the top region, north of the
       tracker; acknowledgment ports ``ack0_*`` and ``ack1_*`` on the
       tracker's east edge at the die's east edge
   * - north edge
     - ``clk`` on M5 over the channel between the slice columns, with
       ``scan_out[0]`` and ``scan_out[1]`` beside it (0.768 um west and
       east); ``rst_n``, the AHB-Lite port (``h*``) and the other scan
       ports on M5 over the strip east of the second slice column
   * - south edge
     - no pins

The store and acknowledgment ports abut the partitions' pins: the top adds
no wire or buffer on them, and their buffer stands inside the partition.
The SM-side FIFOs must abut the west edge: their outputs drive the store
pins directly, within the 400 ps the specification allows. The link layer
is one partition away on the east edge, with 440 ps (transmit) and 450 ps
(acknowledgment) outside the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Pin
   * - ``clk``
     - 888.9 ps (1.125 GHz); 10 ns in ``shift``
     - 25 ps, 8 ps
     - north edge, over the channel between the slice columns
   * - ``hclk``
     - 2.0 ns (500 MHz); 10 ns in ``shift``
     - 60 ps, 8 ps
     - north edge, over the strip

The two clocks are asynchronous; the crossings are handshakes through
two-stage synchronizers (specification, section Clock domain crossings).
Port budgets count from the mean clock arrival at the block's registers, so
the NIC's registers at the other end of a port must be clocked within the
block's insertion delay as the timing model gives it (``min_clock_tree_path``
and ``max_clock_tree_path`` of each clock pin in ``kohatu_psu_*.lib``). On R153 that is, for ``clk`` at the top's own registers, 222.2 to 281.9 ps
at SS and 130.2 to 163.9 ps at FF (rising); the partitions' registers stand at
their clock pin's latency plus their own insertion delay (slice 186.0 to
299.1 ps at SS and 125.0 to 187.9 ps at FF, R149; tracker 193.2 to 259.5 ps
and 126.5 to 171.2 ps, R148, from each level's timing views).
The top's flow balances each partition's clock pin against the top's
registers on the sum of the SS late and FF early arrivals, with
``u_slice0`` and ``u_slice1`` set 75 ps and ``u_tracker`` 45 ps of that sum
ahead of the top's registers, so that the abutted store and acknowledgment
inputs keep their hold (``flow/kohatu_psu/closure.tcl``); the specification
(section Clocking) does not yet derive these offsets. For ``hclk``, 107.2 to
118.5 ps at SS and 67.0 to 75.4 ps at FF.

Resets
------

``rst_n`` (core, active low) may be asserted and released at any time, and
``rst_n`` must be held low for at least five ``clk`` cycles. It passes a
two-stage synchronizer and one reset station for each partition,
and the core enters and leaves reset at most five ``clk`` edges after
``rst_n`` changes. After the release the tracker clears its counts in 128
cycles; ``ack0_ready`` rises 131 edges after the release and the store
readies two edges later (132 cycles measured, top bench run
``core_reset``). ``hresetn`` resets the register block only and is used
synchronously, so it must be released on an ``hclk`` edge.

The link is reset with ``rst_n``. After the release it must not return its
first transmit credit before it has sampled ``ack0_ready`` high, so that no
credit reaches a counter still held in reset. The credit counter is zero
after ``rst_n``; a credit returned in cycle c can be spent in cycle c+3.
The link's credit and acknowledgment state is reset with ``rst_n`` as well.

Scan
----

Eight chains, ``scan_in[k]`` to ``scan_out[k]``, shift at 100 MHz in the
``shift`` mode with ``scan_en`` held at 1 and both clocks running (10 ns
each). Every flop inverts (``SDFH`` has only ``QN``), so a chain of N flops
delivers the bit shifted in N shifts earlier, inverted when N is odd. The
chain lengths and their parity are in ``build/kohatu_psu/reports/scan_chains.txt``
and in the specification (section Scan). In ``func``, ``scan_en`` must be
held at 0.

Power
-----

One supply pair, ``VDD`` (0.7 V at TT) and ``VSS``, with pins on the M9
straps (1.6 um wide, 25 um pitch). The block's static drop limit is 2% a rail,
shared as 0.4% inside a partition and 1.6% at the top; it is measured with
the supply fed at the bumps, every 50 um, each bump modelled as the M9 strap
under its pad. What the NIC's own package and bump grid drop comes on top.
IR analysis takes 3 mW for each ``fakeram7_64x256`` and ``fakeram_256x128``
and 1.5 mW for each ``fakeregfile_128x64``, 51 mW for the 21 memories.

Port budgets
------------

The top's port budgets are the specification's limits (store ports 400 ps
in and out, transmit 440 ps, acknowledgment 450 ps, AHB-Lite 900 ps on
``hclk``), with a driver of ``BUFx4_ASAP7_75t_L`` and loads of 2 to 4 fF.
Each partition's budgets, with their derivation, are in the specification,
section Partition port budgets; the flat timing across the levels and the bus
plan (``doc/bus_plan.rst``) show what each segment achieves.

Known misses and limits
-----------------------

The block is not signed off: ``psu_tracker`` says SIGNOFF PASS (S152, and
S127, S84 and S78 before it), and ``psu_slice`` (S154) and ``kohatu_psu``
(S155) do not. At the block's ports the top meets setup (+21.3 ps at SS) and
hold (+2.3 ps at FF) through the partitions' views (S155), and one pin of
the top is 5.0 ps over the slew limit at SS. Flat timing reads -60.2 ps of
setup at the boundary (``u_slice1``'s update port into the tracker, F156)
and -22.2 ps of hold at FF at the store inputs of ``u_slice0`` and
``u_slice1``. Inside the block, the slice misses setup by 0.9 ps at one store
port register and hold by 7.7 ps at FF at 38 others after its ECO (S154),
and has 13 pins over the slew limit at SS. The die is the outline at
RTL freeze, 577.152 by 230.040 um. The misses of each
level, with their figures and causes, are in the README (Open items) and in
``signoff/pending``.
