G05: slice global route
=======================

The first global route of ``psu_slice`` (RTL of commit 2ee357e, before the
port registers) finished with congestion:

::

   [WARNING GRT-0115] Global routing finished with congestion.
   violation type: Vertical congestion
   comment: capacity:21 usage:22 overflow:1
   bbox = (127.1100, 51.3000) - (127.6800, 51.8700) on Layer -

All 13 overflowing gcells (16 tracks of overflow in total) lie in one gcell
row at y = 51.3 um, along the lower edge of the SRAM row, and the nets there
are the staging buses (``u_staging.low_data``, ``high_data``, ``tag_data``)
and the put data into the output buffer. The feedthrough band along the south
edge had no overflow, so the band's 25.65 um holds the 659 feedthrough wires
as the specification derives.

Setup at global route was -170.1 ps against +0.1 ps at placement (P04 is a
later RTL), which is the wire load of the staging buses.

The next step is to widen the logic channel under the SRAM row or spread the
staging multiplexers, and to judge it again at global route. Detailed routing
has not been run.
