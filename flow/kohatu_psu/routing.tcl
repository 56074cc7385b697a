# routing settings of the top, read by the routing stage

# no repair after global route: the top's worst paths end at the partitions'
# port registers, whose slack the top cannot repair, and its hold needs only
# the few buffers placed after the tree (runs T20 and R27). The repair would
# cost a second global route of the whole die.
set route_repair 0
