# closure settings of the slice, read by the clock-tree and routing stages
# after the level's settings

# no hold margin inside the slice: the 10 ps margin of the first tree bought
# 5,606 hold buffers that crowded the west and east pin edges and overflowed
# global route by 2,820 tracks (runs R13 and T17). Flat timing judges the
# paths across the slice's boundary instead.
set hold_margin 0
