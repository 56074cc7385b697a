source /opt/signoff/sdc.tcl

# the flow runs in func, which keeps the scan-in pins' own setup and hold
# checks, so the shift paths get hold repair without a mode of their own
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# clock
set clk_period [expr {$shift ? 10000 : 888.9}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the staging SRAMs have a typical view only, so their delays and setup checks
# take the widest spread of the kit's BUFx2 (LVT) between the corners: SS/TT
# up to 1.52 and FF/TT down to 0.70
set_timing_derate -early -cell_delay 0.70 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.52 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_check 1.52 [get_lib_cells */fakeram7_64x256]

# scan_en is held low in func and high in shift, so each mode times one
# setting of every scan multiplexer and clock gate test input
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$shift} {
  set_case_analysis 1 [get_ports scan_en]
}

# port groups
set store_inputs [get_ports {in_valid in_signal in_beat*}]
set store_outputs [get_ports in_ready]
set put_outputs [get_ports {out_valid out_next_valid out_data* out_mask* out_header*}]
set grant_inputs [get_ports out_grant]
set through_inputs [get_ports ft_in*]
set through_outputs [get_ports ft_out*]
set return_inputs [get_ports ft_ret_in]
set return_outputs [get_ports ft_ret_out]
set update_outputs [get_ports {upd_valid upd_kind* upd_data*}]
set update_inputs [get_ports upd_taken]
set config_inputs [get_ports {cfg_run cfg_idle_cycles*}]
set status_outputs [get_ports sts_busy]
set reset_inputs [get_ports rst_n]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# drivers, with none on the clock port while the abstract's timing views are
# written, because write_timing_model would add its delay to every arc
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $store_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $grant_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $through_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $return_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $update_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $config_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $reset_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $scan_inputs

# loads
set_load 4 [all_outputs]

set core [at_mean_arrival clk]

# the budgets below are shares of one core cycle between a slice, the top and
# the next slice, and in shift mode every port has 2000 ps
proc budget {shift func} {
  expr {$shift ? 2000 : $func}
}

# own store stream, west edge. u_slice2 and u_slice3 are reached through the
# feedthrough of the slice west of them, so the input arrives late.
set_input_delay {*}$core -max [budget $shift 680] $store_inputs
set_input_delay {*}$core -min 0 $store_inputs
set_output_delay {*}$core -max [budget $shift 723.9] $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# put stream, east edge
set_output_delay {*}$core -max [budget $shift 663.9] $put_outputs
set_output_delay {*}$core -min 0 $put_outputs
set_input_delay {*}$core -max [budget $shift 420] $grant_inputs
set_input_delay {*}$core -min 0 $grant_inputs

# feedthrough, forward from west to east, 240 ps from pin to pin
set_input_delay {*}$core -max [budget $shift 420] $through_inputs
set_input_delay {*}$core -min 0 $through_inputs
set_output_delay {*}$core -max [budget $shift 203.9] $through_outputs
set_output_delay {*}$core -min 0 $through_outputs

# feedthrough return, east to west, 240 ps from pin to pin
set_input_delay {*}$core -max [budget $shift 160] $return_inputs
set_input_delay {*}$core -min 0 $return_inputs
set_output_delay {*}$core -max [budget $shift 463.9] $return_outputs
set_output_delay {*}$core -min 0 $return_outputs

# update port, south edge to the tracker
set_output_delay {*}$core -max [budget $shift 663.9] $update_outputs
set_output_delay {*}$core -min 0 $update_outputs
set_input_delay {*}$core -max [budget $shift 600] $update_inputs
set_input_delay {*}$core -min 0 $update_inputs

# configuration and status, south edge
set_input_delay {*}$core -max [budget $shift 500] $config_inputs
set_input_delay {*}$core -min 0 $config_inputs
set_output_delay {*}$core -max [budget $shift 600] $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# reset from the top's reset stations
set_input_delay {*}$core -max [budget $shift 250] $reset_inputs
set_input_delay {*}$core -min 0 $reset_inputs

# scan
set_input_delay {*}$core -max [budget $shift 500] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [budget $shift 500] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
