P01: slice placement with the scan enable free
==============================================

The first placement of ``psu_slice`` (RTL of commit 2ee357e) left ``scan_en``
unconstrained by case analysis in the flow's functional constraints, so that
shift paths would get hold repair. Timing repair then buffered the scan enable
as one long chain, and every flop's scan multiplexer hung on it.

::

   worst slack max -2451.9
   tns max -4273009.5
   13   31.5  112.0   66.4  566.4 ^ scan_en (in)
   32   41.2   55.3   82.5  648.9 ^ load_slew759/Y (BUFx16f_ASAP7_75t_R)
   28   37.8   49.5   64.4  713.3 ^ load_slew757/Y (BUFx16f_ASAP7_75t_R)

The functional constraints now hold ``scan_en`` at 0 by case analysis, which
keeps the scan-in pins' own setup and hold checks, and the flow builds a
balanced buffer tree for ``scan_en`` before placement. The shift mode is timed
with ``scan_en`` at 1 in its own mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - P01, scan enable free
     - -2451.9
     - -4,273,009.5
   * - P02, scan enable held
     - -79.8
     - -500.6

Not checked in this run: hold in shift mode, which needs the stitched chains.
