S29: the top's first full sign-off run, on R27
==============================================

``kohatu_psu`` as routed in R27 (621 router markers, the partitions' views of
R25 and R23) went through a whole ``signoff run`` with ``--record`` on four
cores (commit 19bde3c with the partitions' configurations of that commit).
It set the work of the next top run, R30.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - 4 of 6: 14 constant outputs and 51 unread inputs not listed
     - the register map's zero bits, ``hresp`` and the undecoded AHB address
       and data bits; listed under ``[[allow]]`` with the map's reasons
   * - equiv, rtl
     - 5 of 6: four partition scan inputs differ from the RTL
     - the stitch put the top's flops in front of ``u_slice0``, ``u_slice1``
       and two tracker chains, so those partition pins saw a top flop where
       the RTL has a port
   * - crossings
     - 6 of 8: 44 unlisted, ``rst_n`` shift entry unused
     - the constant header fields leave the partitions with no arc; the shift
       mode is not searched
   * - routing, lvs
     - 4 of 31, and 39 shorts
     - the 621 markers of the capped router, among them ``clk`` and
       ``rst_n`` taken across ``u_slice2``
   * - parasitics, electrical ``port_buffers``
     - 2,672 nets without parasitics, 2,672 ports with no buffer
     - the store and acknowledgment ports abut the partition pins
   * - electrical slew
     - 405 pins over at SS, worst 1.42 ns at the reset stations' ``SE``
     - no repair after global route, and ``scan_en``'s tree is left alone
       under case analysis
   * - clocks
     - 11 of 16: port skew 177.6 ps at SS at two reset stations, slew 83.6
       ps at TT at 75 of 751 clock pins
     - the stations stood in the middle channel behind eight wire repeaters;
       one BUFx4 drives each leaf of 20 free flops
   * - slack
     - 21 of 30: setup -254.3 ps at SS (grant into ``u_slice1``), hold
       -36.6 ps at FF (``st1_beat`` into ``u_slice1``), output setup -88.8
       ps (``scan_out[0]`` from ``u_slice0``)
     - the slices' own port paths (S26), and a chain that ends in
       ``u_slice0`` far from the scan outputs
   * - ir
     - 0 of 2: 6.09% and 5.79% at ``u_tracker`` against 1.6%
     - see below

Everything else passed: lock, design, size, placement, grid, corners, bench,
exceptions, constrained, sdc, power, macros, coverage and gatesim, and lvs
apart from the shorts, so the abutted store and acknowledgment nets are
connected.

Pins over a partition
---------------------

The floorplan put ``clk`` and ``rst_n`` at the middle of the north edge,
which after the strip was widened lies over ``u_slice2``. A partition blocks
M1 to M6, so both nets were routed across the slice with no track to use.
Global route's whole overflow of 2,566 tracks was on ``clk``, ``rst_n`` and
one ``rst_n`` repeater net (707 gcells of capacity zero). With ``clk`` over
the channel between the slice columns and ``rst_n`` over the strip, R30's
global route had no overflow. The floorplan check now fails a pin over a
block unless it abuts the block's own pin; on R27 it reports
``FAIL pins_clear_of_blocks: 2 pins: clk over u_slice2, rst_n over u_slice2``.

Drop at the tracker
-------------------

Sign-off's solver ties each supply pin shape of a hardened block to one node
at the block's centre and draws the block's whole current there, that is at
the midpoints of the tracker's seventeen M6 straps, 2.4 um from the nearest
top M7 strap. The project's own solver (``scripts/check_top_ir.sh``) gives
6.07% and 5.80% with the current drawn that way, within 0.02% of sign-off,
and 1.58% and 1.28% with each partition's current spread over sinks every
2.7 um along its M6 pins. The top's own cells see 2.71 mV and 5.49 mV.

What followed
-------------

The reset flops are fixed at the strip's west edge beside the middle channel
(an exclusive region of eight flops made the global placer diverge,
GPL-0304), the free flops' leaf buffer is BUFx8 at the top, the route stage
repairs slew and capacitance after global route with ``scan_en``'s case
lifted, and the top's flops go behind the partition chains. These went into
R30 (pins, repair, stitch) and R32 (all of them).
