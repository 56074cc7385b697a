R46, R48, R51 and R54: slice rebuilds on the new grid and clock settings, stopped
================================================================================

Both runs rebuilt ``psu_slice`` from synthesis with the flow of E44 (port
registers held at their pins through global placement, port-register clock
leaves balanced to the mean of all registers, gate clusters bounded by their
half perimeter, scan_en's tree repaired with its case lifted, M5 supply pairs
at 1.8 um from I43). Each was stopped at its first global route, which is
where the flow judges a placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - R25 (S26's slice)
     - R46 (commit a29f46e)
     - R48 (commit f11cd4f)
   * - Port registers
     - where the placer put them
     - within 10 um of the edge, packed
     - within 40 um of the edge, about 5 um apart
   * - Hold cells
     - BUFx2
     - BUFx2
     - the kit's HB cells free as well
   * - Placement setup, before and after repair
     - -98.5 and -23.4 ps
     - -27.1 and -0.2 ps
     - -131.2 and +0.1 ps
   * - After the tree's repair: setup, hold
     - -116.4 ps, -2.8 ps
     - -43.8 ps, -6.1 ps
     - -62.4 ps, -40.4 ps
   * - Hold buffers after the tree
     - 2,361
     - 2,617
     - 982, and the repair stopped (RSZ-0066)
   * - Global-route overflow
     - 193 tracks
     - 10,217 tracks
     - 280 tracks
   * - Setup and hold at global route
     - -212.9 ps and -29.5 ps (R25's second attempt)
     - -283.6 ps and -36.2 ps
     - -217.9 ps and -115.5 ps

R46: packed within 10 um of the edge, 1,236 port registers and the store
inputs' 2,617 hold buffers overflowed global route at both pin edges (x 0
to 20 um and 170 to 200 um, y 20 to 60 um; 4,443 tracks on M2 alone). The
run was stopped before detailed routing.

R48: spread over 40 um, the edges routed globally with 280 tracks of
overflow. With the kit's HB hold buffers free, the hold repair chose cells of
up to 70 ps at SS, which the store paths' setup could not take, and it
stopped at -40.1 ps of hold (TNS -15.0 ns) after 982 buffers. The HB cells were barred again
(commit b6fa0bf). The worst setup path after the tree was no longer a store
input but the grant into the clock gate enables of the output buffer's head
register (``out_grant`` to ``u_output.u_head_gate.u_icg_clone33/ENA``,
-62.4 ps): split by their flops' half perimeter, that gate's clones spread
across the output buffer, and the grant's fan-out tree reaches them all
before the gates' early clock. The run was stopped after its global route.

R51 (commit b6fa0bf) is R48 with the flow's own hold buffers. The tree's
repair placed 2,634 hold buffers and left setup at -107.5 ps (TNS -15.2 ns)
and hold at -7.2 ps; the worst paths were the store inputs again, each
through three hold buffers and its port buffer (about 200 ps at SS). Global
route then overflowed by 2,949 tracks, and read setup -158.9 ps and hold
-73.9 ps (TNS -32.0 ns): the port-register balance was struck on placement
parasitics. The run was stopped before detailed routing.

What the three runs show: at the store inputs the hold window (the input may
change at the mean clock arrival, and the 5% derates take about 17 ps at FF
from the register's and the reference's clock paths) costs two or three
hold buffers an input, some 2,000 in all, and those buffers, not the
registers, crowd the west edge. Packing the registers at the pin moves that
crowd into the rows the pins' wires cross.

R54 (commits eefbfc0 to 3da6515) leaves the port registers to the placer and
keeps the balance of their clock leaves, the grid, the bounded gate clusters
and the scan_en repair. Placement: setup -81.8 ps before repair and -7.2 ps
after, hold -5.7 ps. The tree: 572 gate clones, 36 clock delay buffers, 2,734
hold buffers, setup -119.4 ps (TNS -12.8 ns) and hold -8.1 ps after repair
(R25: -116.4 ps, -11.6 ns, -2.8 ps), and no slew, capacitance or fanout
violator left. Its first attempt stopped in the tree stage when the legalizer
could not place the hold buffers at the west edge within its default reach
(DPL-0036), and again in the routing stage after the electrical repair; with
a reach of 60 by 30 um (``repair_displacement``, commits 287bc49 and
3da6515) both passed. Global route overflowed by 1,701 tracks (R25: 193) and
read setup -368.9 ps and hold -122.4 ps; after the electrical repair and a
fresh global route, setup -241.6 ps (TNS -79.0 ns) and hold -63.4 ps. The
router's first iteration stood at 41,500 violations when the run was stopped
to free the machine for the top's sign-off run (R25's first iteration:
24,045). Why global route reads hold so much worse than the tree's
placement estimate was not analysed.
