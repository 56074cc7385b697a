R68: the slice with the grant's picks, and its ECO
==================================================

R60 left the slice's worst paths on the grant's cone: the grant arrived at its
pin 420 ps into the cycle and ran 150 um west to the read pointer's
multiplexer, then back east through a one-hot decoder to 17 select copies and
to one head clock gate with 41 clones (record r60_slice_hold_cells). R68
builds the slice from synthesis on RTL in which the output buffer decodes its
next state for both values of the grant ahead of it, and the grant only picks
between the two at each register and gate that it reaches (commit 3e0c569).
Each pick is an instance of ``psu_slice_pick``, which synthesis maps one
instance at a time and flattens afterwards, and the head register has one
clock gate for each data word and one for the mask and header, each with its
own pick on its enable.

Also in this run:

* ``out_valid`` and ``out_next_valid``: their registers are held in a row
  segment that reaches their pins' edge. In R60 the rows were taken by height
  alone, and both registers stood at the east end of a segment 140 um west of
  their pins (S62: -70.4 ps of output setup at SS).
* The tree stage's hold repair stopped with RSZ-3009 at ``input574``, the
  port buffer of ``in_beat[608]``, whose only load was its register's kept
  HB cell. The kept cells are now freed while hold repair runs, in the tree
  stage and in the ECO, and kept again afterwards.
* The port-clock balance keyed its leaf drivers by a string, which lost the
  escapes in the new head gates' names (``u_output.g_select\[N\]``), so
  ``findInst`` found nothing; the keys are lists now.

A first attempt also gave ``repair_design`` a maximum wire length of 50 um,
for the feedthrough: the placement took 4,480 more cells (34,075), setup
before repair fell from -26.6 to -46.3 ps and the feedthrough's estimated
worst slack from +14.2 to +4.6 ps. It was dropped before the tree stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - R60
     - R68
   * - Synthesized cells, clock gates
     - 28,431 (trial), 13
     - 28,746, 29
   * - Placement setup before and after repair
     - -137.2 ps, +3.2 ps
     - -26.6 ps, +5.7 ps (29,595 cells, 49.5%)
   * - After the tree's repair: setup, hold
     - -50.9 ps, -6.8 ps; 1,217 hold buffers
     - -4.3 ps, -10.5 ps; 132 hold buffers (the repair stopped with
       RSZ-0066 at -5.4 ps)
   * - Store hold after the HB cells
     - worst -9.3 ps, median +3.4 ps
     - worst -6.4 ps, median +4.7 ps; setup worst +10.4 ps
   * - Global route: setup, hold
     - -349.2 ps, -52.8 ps
     - -411.8 ps, -63.7 ps; 101 tracks of overflow
   * - After the electrical repair and a fresh global route
     - -218.2 ps, -22.6 ps
     - -577.1 ps (TNS -16.9 ns), -99.1 ps; 66 tracks
   * - Detailed route
     - 0 after nine iterations, 39 min
     - 29,410, 8,540, 6,789, 574, 99, 47, 26, 23, 23, 0 violations,
       71 min at eight threads beside CI run C69
   * - Extracted, before the ECO
     - -227.6 ps, -22.4 ps
     - -528.8 ps (TNS -18.6 ns), -89.0 ps (TNS -8.5 ns)
   * - ECO repair on the extraction
     - -101.2 ps, -5.1 ps; 849 cells
     - -14.4 ps (TNS -15.4 ps, worst ``ft_out[622]``), -7.7 ps; 1,801
       cells, 1,542 of them hold buffers

After the fresh global route the worst path ran from ``u_output.room`` into
the ring's data registers: the room decides between the bypass and the staging
read, and a BUFx2 (``place5144``) drove 12 multiplexer gates over a box of 85
by 44 um, so that the NOR2 behind it read 737 ps at SS. With placement
parasitics and ideal clocks the same path met with +115.7 ps. The ECO's
repair on the extraction left five endpoints at the feedthrough.

The ECO rerouted all 31,863 of the slice's nets from their guides, at about
4.5 minutes an iteration: 35,980, 12,462, 10,367, 2,435, 1,448, 1,211, 983,
856, 751, 678, 395, 191, 138, 106, 89 and 87 violations in its first 16
iterations. The machine that ran it was shut down there, so R68 has no routed
ECO database and no sign-off run; the slice was built again from synthesis
(R76).

T74: the top's new steps on the old views
-----------------------------------------

While the slice's ECO routed, a trial of the top (T74) ran the flow with two
new steps on R60's and R50's views: a repeater beside each partition output
pin whose net reaches further than 50 um with more than 200 ps of estimated
slew (445 nets), and partition clocks set ahead of or behind the top's
registers by instance. Its tree stage's balance, on the sum of SS late and FF
early arrivals::

   offsets: u_slice0 -75 u_slice1 -75 u_tracker 45
   step 3: top registers 803.7, u_slice0 pin 350.8 registers 741.7, ...
     u_slice2 ... registers 825.8, u_slice3 ... registers 833.0,
     u_tracker pin 523.9 registers 898.3

The slices of the store ports stood 62 ps ahead of the top's registers as
intended. The tracker's offset had the wrong sign: its acknowledgment ports
are inputs, so standing 94.6 ps behind took their hold from -12.7 ps (R63) to
-38.6 ps after the tree. The tracker's offset is now -45.
