# closure settings of the tracker, read by the clock-tree and routing stages
# after the level's settings

# one trunk buffer at the tracker's centre drove eleven leaf buffers and a
# bank register 40 to 104 um south-west of it (run R178). Its far end gave
# that register a clock slew of 156.7 ps at TT, and 35 of g_port[3]'s port
# registers came 60 ps after the mean arrival at SS (S179). A trunk whose
# farthest leaf buffer lies beyond this reach (um) is split in two by the
# sides of its leaves (flow/cts.tcl).
set clock_trunk_reach 50.0
