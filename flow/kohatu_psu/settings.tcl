# synthesis
set top kohatu_psu
set partitions {psu_slice psu_tracker}
set macros {}
set clock_period_ps 888.9
# ABC made 36% of the top's cells SLVT, so SLVT is left to timing repair
set logic_flavours {LVT RVT}

# floorplan
set channel_limit 12.0
# the strip east of the second column takes u_slice3's 1,318 put and
# feedthrough wires north to the egress on its own vertical tracks, so it is
# top region and not a channel
set strip_width 30.0
set block_halo 2.0
set macro_halo $block_halo

# placement
set top_routing_layer M7
set place_density 0.60
set cell_padding 1
set tree_nets {scan_en}
# OpenROAD counts the partitions into the top's utilization
set repair_max_utilization 90
# store and acknowledgment ports abut the partition pins that buffer them
set unbuffered_ports {st* ack*}
# the partitions' scan outputs are constant until their chains are stitched,
# so the top's scan outputs have no path yet
set unstitched_endpoints {scan_out*}
# nets that a partition output drives further than this (um), with more
# than this slew (ps), get a repeater beside the pin, as repair_design leaves
# them
set partition_repeater_length 50.0
set partition_repeater_slew 200.0
set partition_repeater_cell BUFx6f_ASAP7_75t_L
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
# the stations of u_slice0 and u_slice1 stand beside those of u_slice2 and
# u_slice3 in the top region: placed in the middle channel, their clock came
# 131.5 ps after the mean of the top's port registers at SS (S39), and they
# ended scan chains 0 and 1 far from the scan outputs
set moved_registers {{{u_reset.slice_rst_n\[0\]*} 452.0 140.0} {{u_reset.slice_rst_n\[1\]*} 452.0 140.5}}
