# synthesis
set top psu_tracker
set partitions {}
set macros {fakeregfile_128x64 fakeram_256x128}
set clock_period_ps 888.9
set logic_flavours {LVT RVT SLVT}

# floorplan
# the tracker sits in the die's south-east corner below the top region
set die_height 100.008
set core_margin 1.08
set utilization 0.54
set macro_halo 2.0
set min_channel 10.0
# the width at RTL freeze, from which the top's outline and die-area goal
# follow: left to the utilization, the cells that the bank queues and the
# increment rank added widened the tracker to 145.344 um (run R163) and the
# top to 134,060 um2 (S173)
set freeze_die_width 139.776

# placement
set top_routing_layer M6
set place_density 0.65
set cell_padding 1
set tree_nets {scan_en}
set repair_max_utilization 70
set unstitched_endpoints {}
set unbuffered_ports {}
set tree_group 16
set tree_leaf_cell BUFx4_ASAP7_75t_L
set tree_trunk_cell BUFx8_ASAP7_75t_L

# clock tree and repair
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set hold_margin 10

# global route
set routing_adjustment 0.25
set routing_iterations 10
