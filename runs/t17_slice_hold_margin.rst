T17: slice clock tree without the hold margin
=============================================

Run R13's global route overflowed by 2,820 tracks, up from 8 at placement
(G10), and the overflow sat at the west and east pin edges. The clock tree of
T11 (tree 4) had repaired hold to a 10 ps margin with 5,606 buffers. T17
repeated that tree on the same placement (the flow of commit 769f552, with
the slice's ``hold_margin`` set to 0 in a scratch copy) and global-routed the
result without repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold margin 10 ps (T11, R13)
     - Hold margin 0 (T17)
   * - Hold endpoints before repair
     - 4,178
     - 1,397
   * - Hold buffers inserted
     - 5,606
     - 2,361
   * - Setup WNS after repair, placement parasitics
     - -135.3 ps
     - -116.4 ps
   * - Hold WNS after repair
     - -1.7 ps
     - -2.8 ps
   * - Global-route overflow
     - 2,820 tracks in 1,610 gcells
     - 196 tracks in 123 gcells
   * - Setup WNS at global route, no repair
     - -347.4 ps
     - -389.5 ps

Most of the hold buffers are bought by the margin, not by the skew, and they
crowd the pin edges where the store and put ports enter. The margin stands in
the specification to cover flat timing, which reads hold a few picoseconds
worse than the partition alone. The next tree keeps no margin inside the
partition and leaves the flat check to find the boundary paths that need
one, or gives the margin only to the port registers. Neither has been run
through routing.
