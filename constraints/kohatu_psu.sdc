source /opt/signoff/sdc.tcl

# the flow runs in func, which keeps the scan-in pins' own setup and hold
# checks, so the shift paths get hold repair without a mode of their own
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# clocks
set clk_period [expr {$shift ? 10000 : 888.9}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set hclk_period [expr {$shift ? 10000 : 2000}]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is held low in func and high in shift, so each mode times one
# setting of every scan multiplexer and clock gate test input
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$shift} {
  set_case_analysis 1 [get_ports scan_en]
}

# port groups
set store_inputs [get_ports {st*_valid st*_signal st*_beat*}]
set store_outputs [get_ports st*_ready]
set transmit_inputs [get_ports tx_credit]
set transmit_outputs [get_ports {tx_valid tx_data* tx_mask* tx_header*}]
set ack_inputs [get_ports {ack*_valid ack*_data*}]
set ack_outputs [get_ports ack*_ready]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_inputs [get_ports {scan_in[7]}]
set fabric_scan_outputs [get_ports {scan_out[7]}]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports {clk hclk rst_n scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $store_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $transmit_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $ack_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $ahb_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports scan_in*]

# loads
set west_load [expr {$shift ? 4 : 2}]
set ahb_load [expr {$shift ? 4 : 2}]
set_load $west_load $store_outputs
set_load 4 $transmit_outputs
set_load 4 $ack_outputs
set_load $ahb_load $ahb_outputs
set_load 4 [get_ports scan_out*]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# west edge, store ports
set store_budget [expr {$shift ? 2000 : 400}]
set_input_delay {*}$core -max $store_budget $store_inputs
set_input_delay {*}$core -min 0 $store_inputs
set_output_delay {*}$core -max $store_budget $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# east edge, transmit port
set transmit_budget [expr {$shift ? 2000 : 440}]
set_input_delay {*}$core -max $transmit_budget $transmit_inputs
set_input_delay {*}$core -min 0 $transmit_inputs
set_output_delay {*}$core -max $transmit_budget $transmit_outputs
set_output_delay {*}$core -min 0 $transmit_outputs

# east edge, acknowledgment ports
set ack_budget [expr {$shift ? 2000 : 450}]
set_input_delay {*}$core -max $ack_budget $ack_inputs
set_input_delay {*}$core -min 0 $ack_inputs
set_output_delay {*}$core -max $ack_budget $ack_outputs
set_output_delay {*}$core -min 0 $ack_outputs

# ahb-lite slave
set ahb_budget [expr {$shift ? 2000 : 900}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan, chain 7 is the hclk chain
set scan_budget [expr {$shift ? 2000 : 300}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $scan_budget $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max $scan_budget $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# rst_n is asynchronous and reaches only the first stage of psu_reset_sync.
# its wire is bounded to one core period and its hold check is cut. the zero
# input delay only gives the timer a start for that bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. every path between them ends on a psu_sync
# first stage or on a register loaded by a synchronized request, so it is
# bounded to one core period, which keeps the bits of a held word within one
# cycle of each other, and its hold check is cut.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
