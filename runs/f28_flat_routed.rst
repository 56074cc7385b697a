F28: flat timing, port skew and the bus plan on the routed levels
================================================================

Flat timing (``scripts/flat_timing.sh``) read the final netlists and SPEF of
the top of R27, the slice of R25 for all four copies and the tracker of R23,
with propagated clocks, at one corner a session. The port-register skew check
(``scripts/check_port_skew.sh``) ran on the same inputs at the slow corner in
``func``, and the bus plan table (doc/bus_plan.rst) was written again from the
routed top and the slow flat run's boundary pins.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - WNS
     - TNS
     - Failing endpoints
     - Worst across a partition boundary
   * - ``func``, SS, setup
     - -306.7 ps
     - -74,140.2 ps
     - 1,011
     - -306.7 ps
   * - ``func``, FF, hold
     - -55.2 ps
     - -42,179.4 ps
     - 2,817
     - -55.2 ps
   * - ``shift``, SS, setup
     - +512.5 ps
     - 0
     - 0
     - +512.5 ps
   * - ``shift``, FF, hold
     - -20.1 ps
     - -390.9 ps
     - 72
     - -20.1 ps

Flat timing reads setup 51 ps worse than the top's own report on the slice
views (-255.3 ps) and 62 ps worse than the slice alone (-244.9 ps), and hold
12 ps worse than either (-43.3 ps in the slice, -38.9 ps at the top). The
worst paths cross the slice's store and put interfaces, where the slice's
registers and the top's do not meet as the budgets assume.

The skew check failed 32 of 38 interfaces against its 60 ps bound. Inside one
interface the slice's own port registers spread 74 to 84 ps, so the bound
cannot hold with the slice's present tree, and the registers at the two ends
of the put stream spread up to 114.8 ps. The worst spread, 253.0 ps, is at a
slice's scan and reset pins, which meet the top's reset station at 728.0 ps:

::

   u_slice0   store_port            659    480.2    564.0     0        -        -     83.8 FAIL
   u_slice0   put_stream            690    469.7    546.7   650    493.3    584.5    114.8 FAIL
   u_slice0   scan                    8    475.0    548.9     1    728.0    728.0    253.0 FAIL
   port skew FAIL: 38 interfaces measured, 32 failed, 0 without registers, worst spread 253.0 ps at u_slice0 scan, bound 60 ps, corner slow, mode func

The bus plan table now gives each of its 22 segments with routed layers and
flat slack. The IR split waits for the top's own sign-off run.
