# routing settings of the slice, read by the routing stage

# no repair after global route: on global-route parasitics it bought hold at
# the store inputs for setup, and the fresh global route after it overflowed
# by 1,044 tracks against 193 without it (run R25). The slice's remaining
# misses stand in its sign-off record until its port registers are clocked
# for both corners.
set route_repair 0
