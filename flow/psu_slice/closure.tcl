# closure settings of the slice, read by the clock-tree and routing stages
# after the level's settings

# no hold margin inside the slice: the 10 ps margin of the first tree bought
# 5,606 hold buffers that crowded the west and east pin edges and overflowed
# global route by 2,820 tracks (runs R13 and T17). Flat timing judges the
# paths across the slice's boundary instead.
set hold_margin 0

# the store inputs' hold buffers crowd the west edge beyond the legalizer's
# default reach of 500 sites and 100 rows: with 2,734 of them it failed
# (DPL-0036, run R54; E44 trial a also), and again after the route stage's
# electrical repair. It may move repair buffers 60 um across and 30 um along
# the edge, in the tree and the routing stages.
set repair_displacement {60 30}

# the store inputs may change at the mean clock arrival, so their port
# registers need some 35 ps of data delay at FF. Each gets one sized delay
# cell (flow/port_hold.tcl) in place of the two or three BUFx2 that the hold
# repair chose, which crowded the west edge: on R46's tree (trial E59) 655 cells took hold
# from -44.6 ps to -3.6 ps with setup at -19.2 ps worst and +25.6 ps median.
set port_hold_ports {in_beat* in_valid in_signal}
set port_hold_margin 15.0
set port_hold_guard 15.0

# a trunk buffer whose farthest leaf buffer lies beyond this reach (um) is
# split in two by the sides of its leaves (flow/cts.tcl)
set clock_trunk_reach 50.0

# the slice's clock wires are estimated with the platform's average figure,
# not the flow's M5 figure: the routed trunk to the west column of leaf
# buffers ran on M2 to M5 and came 53 to 67 ps after its driver at SS, where
# the tree builder had read it on M5 (run R123)
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
}
