G09: slice global route, head multiplexer
=========================================

``psu_slice`` was placed at +0.3 ps and global-routed at commit 05e90f9 with
the flow of commit 2c003d2 (typical views, the ``scan_en`` bisection tree and
the 320 ps transition limit). Setup fell to -90.2 ps at global route, and
every one of the ten worst paths starts at the output buffer's read pointer:

::

   Startpoint: u_output.ring_read[0]$_DFFE_PP_
   Endpoint: u_output.out_data_n[121]$_DFF_P_
    163.5  163.5 ^ u_output.ring_read[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     88.3  251.8 ^ place6930/Y (BUFx3_ASAP7_75t_L)
    152.9  404.7 ^ place6918/Y (BUFx5_ASAP7_75t_L)
    114.3  519.0 ^ place6913/Y (BUFx5_ASAP7_75t_L)
    166.7  685.8 ^ place6912/Y (BUFx2_ASAP7_75t_L)
    ...
   -90.2   slack (VIOLATED)

The pointer selects one of five ring entries for all 592 bits of the head
register (512 data, 16 mask and 64 header bits), so each of its three bits
fans out to several hundred multiplexer inputs spread over the east half of
the slice. Four buffer levels with long wires took 520 ps before the
multiplexer.

The head multiplexer now selects by one-hot copies of the pointer, one copy for
each 32-bit data word and one for the mask and header (17 copies of 5 bits,
85 flops). Each copy drives about 32 AND-OR inputs per entry. Synthesis would
merge equal registers, so the flow marks the copies ``keep``
(``keep_registers`` in the slice settings). The top bench passes unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (G09)
     - After
   * - Slice logic cells at synthesis
     - 27,039
     - 24,098
   * - Setup WNS at placement
     - +0.3 ps
     - -23.4 ps
   * - Setup WNS at global route
     - -90.2 ps
     - -177.2 ps
   * - Setup TNS at global route
     - -4,338.4 ps
     - -13,579.8 ps
   * - Global-route overflow
     - 11 tracks
     - 8 tracks

The after column is run G10 (commit aea3f8f, the same flow). No path from the
read pointer is left among the worst, but the next paths of the same kind
took their place, and they are worse. Both start at one builder register and
fan out over a whole line:

::

   Startpoint: u_builder.open_valid$_SDFFE_PN0P_
   Endpoint: u_builder.closed_data[253]$_DFF_P_          -177.2 slack
   Startpoint: u_builder.closed_valid$_SDFFE_PN0P_
   Endpoint: u_output.g_ring[2].entry_data[162]$_DFF_P_  -132.3 slack

Their cells are slowed by the routed wires (a NOR2x1 at 205 ps and a BUFx2 at
209 ps), and no repair runs at this stage. At placement the only misses were
``out_valid`` and ``out_next_valid`` (-23.4 ps), whose output buffers stand
far from their pins. The routing stage now repairs on global-route
parasitics before the detailed route, and that result decides whether the
builder needs copies of these registers as well.

Global-route overflow was 11 tracks in G09 (M2 1, M3 2, M4 3, M5 5), at the
mouth of the shared SRAM channel, and 8 in G10 (M2 2, M4 2, M5 3, M6 1).
