# closure settings of the top, read by the clock-tree and routing stages after
# the level's settings

# the store and acknowledgment ports abut the partition pins, so a hold buffer
# on them has no row to stand in. Their hold is closed inside the partitions
# against the mean clock arrival, and the top adds no margin beyond the
# uncertainty.
set hold_margin 0

# the top's flops are nearly all free of clock gates, so a leaf buffer drives
# a whole cluster of 20: with BUFx4 they saw 83.6 ps of clock transition at TT
# against the 60 ps limit (run S29)
set free_clock_buffer BUFx8_ASAP7_75t_L
