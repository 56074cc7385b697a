# synthesis
set top psu_slice
set partitions {}
set macros {fakeram7_64x256}
set clock_period_ps 888.9
set logic_flavours {LVT RVT SLVT}
set keep_registers {*select_copy*}
# each of the grant's picks keeps its own cells, beside its register
set kept_modules {psu_slice_pick}

# floorplan
# the height gives the die its 2.5 to 1 outline with two slice rows and the
# middle channel, and is 0.168 + 0.192 n um so that the M4 and M6 track grids
# stay symmetric under MX
set die_height 109.032
set core_margin 1.08
set utilization 0.48
set macro_halo 2.0
# the tag SRAM carries the fewest live bits, so it stands farthest from the
# output buffer at the east edge
set sram_order {*u_tag* *u_data_low* *u_data_high*}
set pin_channel 15.0
# the width at RTL freeze, from which the top's outline and die-area goal
# follow: left to the utilization, the cells added since widened the slice to
# 198.528 um (run R94) and the top to 133,128 um2
set freeze_die_width 197.760
set feedthrough_repeater_cell BUFx6f_ASAP7_75t_L
set feedthrough_entry_spread 48.0
set band_track_share 0.75
set m6_strap_share 0.13
set slot_start 1.6
set slot_pitch 0.096

# placement
# the port registers are left to the placer: held at their pins, packed
# within 10 um of the edge they overflowed global route by 10,217 tracks (run
# R46), and spread over 40 um with the store inputs' hold buffers by 2,949
# (run R51)
# out_valid and out_next_valid are the exception: their registers drive only
# their pins, and left to the placer out_valid's stood 176 um from its pin
# among the grant logic (run S26, -155.8 ps of output setup at SS), so those
# two are held within 10 um of the east edge through global placement
set port_register_ports {out_valid out_next_valid}
set port_register_depth 10.0
set port_register_pitch 0.0
set top_routing_layer M6
set place_density 0.60
set cell_padding 1
set tree_nets {scan_en}
set repair_max_utilization 70
set unstitched_endpoints {}
set unbuffered_ports {ft_in* ft_out* ft_ret_in ft_ret_out}
set tree_group 16
set tree_leaf_cell BUFx4_ASAP7_75t_L
set tree_trunk_cell BUFx8_ASAP7_75t_L

# clock tree and repair
# the port registers' clock leaves are balanced, on every port but these
set port_clock_skip {clk rst_n scan_en scan_in* scan_out* ft_in* ft_out* ft_ret_in ft_ret_out}
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set hold_margin 10

# global route
set routing_adjustment 0.25
set routing_iterations 10
