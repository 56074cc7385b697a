# closure settings of the top, read by the clock-tree and routing stages after
# the level's settings

# the store and acknowledgment ports abut the partition pins, so a hold buffer
# on them has no row to stand in. Their hold is closed inside the partitions
# against the mean clock arrival, and the top adds no margin beyond the
# uncertainty.
set hold_margin 0

# the free flops' leaf buffer: BUFx4 leaves of 20 flops gave 60.6 ps of clock
# slew at TT against the 60 ps limit (S39)
set free_clock_buffer BUFx6f_ASAP7_75t_L

# partition clocks ahead of the top's registers (ps, on the sum of SS late
# and FF early arrivals, about three times the shift at FF). On R63 at FF the
# abutted store inputs of u_slice0 and u_slice1 missed hold by 23.3 ps with
# 255 ps of setup left at SS, and the tracker's abutted acknowledgment inputs
# missed by 12.7 ps with 42.6 ps of setup left.
set partition_clock_offsets {u_slice0 -75 u_slice1 -75 u_tracker -45}
