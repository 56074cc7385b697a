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
# and FF early arrivals), from scripts/derive_partition_offsets.py on the
# port-register skew and flat hold of R187 (P191, F190): the offsets that
# give the largest worst margin over the 60 ps skew bound and the hold of the
# abutted store and acknowledgment inputs at FF. No whole-partition offsets
# meet both: the derivation's worst margin is -20.7 ps (the tracker's update
# port skew), against -42.7 ps with the offsets of R187.
set partition_clock_offsets {u_slice0 -110 u_slice1 -110 u_slice2 -35 u_slice3 -35 u_tracker -50}
