F16: flat timing on the placed netlists
=======================================

``scripts/flat_timing.sh`` ran on netlists written from the placed databases
of the three levels (slice and tracker from about 19:55, the top of run P09),
without parasitics and with ideal clocks, because no level had a clock tree
then. It read the top's netlist with the slice's four times and the
tracker's once, in one sta session for each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - WNS across a partition boundary (ps)
   * - func
     - slow
     - setup
     - +156.7
     - 0
     - 0
     - +273.5
   * - func
     - fast
     - hold
     - -17.2
     - -18,778.4
     - 3,869
     - -0.9
   * - shift
     - slow
     - setup
     - +712.0
     - 0
     - 0
     - +712.0
   * - shift
     - fast
     - hold
     - -17.2
     - -935.7
     - 209
     - +0.1

The hold misses sit at SRAM inputs inside the partitions, which no hold
repair had touched at placement. The only boundary miss (-0.9 ps) is a store
input into the slice's port register. These figures say nothing about the
routed design: they only show that the script links the levels, and the bus
plan table (doc/bus_plan.rst) takes its slack column from this run. A second
run with SPEF estimated from placement read +0.8 ps of setup (+41.1 ps across
boundaries) and -9.4 ps of hold, and showed that ``read_spef -path`` joins
the levels' parasitics at the partition pins.
