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

# the count banks and the armed table have a typical view only, so their
# delays and setup checks take the widest spread of the kit's BUFx2 (LVT)
# between the corners: SS/TT up to 1.52 and FF/TT down to 0.70
set_timing_derate -early -cell_delay 0.70 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.52 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_check 1.52 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# scan_en is held low in func and high in shift, so each mode times one
# setting of every scan multiplexer and clock gate test input
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$shift} {
  set_case_analysis 1 [get_ports scan_en]
}

# port groups
set update_inputs [get_ports {upd_valid* upd_kind* upd_data*}]
set update_outputs [get_ports upd_taken*]
set ack_inputs [get_ports {ack_valid* ack_data*}]
set ack_outputs [get_ports ack_ready*]
set signal_outputs [get_ports {sig_valid sig_next_valid sig_data* sig_header*}]
set grant_inputs [get_ports sig_grant]
set status_outputs [get_ports {sts_ready sts_underflow sts_underflow_id*}]
set config_inputs [get_ports cfg_underflow_clear]
set reset_inputs [get_ports rst_n]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# drivers, with none on the clock port while the abstract's timing views are
# written, because write_timing_model would add its delay to every arc
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $update_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $ack_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $grant_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $config_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $reset_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $scan_inputs

# loads
set_load 4 [all_outputs]

set core [at_mean_arrival clk]

# the budgets below are shares of one core cycle between the tracker, the top
# and the slices, and in shift mode every port has 2000 ps
proc budget {shift func} {
  expr {$shift ? 2000 : $func}
}

# update ports from the four slices, several hundred microns away
set_input_delay {*}$core -max [budget $shift 600] $update_inputs
set_input_delay {*}$core -min 0 $update_inputs
set_output_delay {*}$core -max [budget $shift 663.9] $update_outputs
set_output_delay {*}$core -min 0 $update_outputs

# acknowledgment ports, east edge against the die's east edge
set_input_delay {*}$core -max [budget $shift 470] $ack_inputs
set_input_delay {*}$core -min 0 $ack_inputs
set_output_delay {*}$core -max [budget $shift 470] $ack_outputs
set_output_delay {*}$core -min 0 $ack_outputs

# signal-write stream to the egress
set_output_delay {*}$core -max [budget $shift 663.9] $signal_outputs
set_output_delay {*}$core -min 0 $signal_outputs
set_input_delay {*}$core -max [budget $shift 300] $grant_inputs
set_input_delay {*}$core -min 0 $grant_inputs

# status and underflow clear
set_output_delay {*}$core -max [budget $shift 600] $status_outputs
set_output_delay {*}$core -min 0 $status_outputs
set_input_delay {*}$core -max [budget $shift 500] $config_inputs
set_input_delay {*}$core -min 0 $config_inputs

# reset from the top's reset stations
set_input_delay {*}$core -max [budget $shift 250] $reset_inputs
set_input_delay {*}$core -min 0 $reset_inputs

# scan
set_input_delay {*}$core -max [budget $shift 500] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [budget $shift 500] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
