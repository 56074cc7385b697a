create_clock -name clk -period 888.9 [get_ports clk]
set_input_delay 0 -clock clk [get_ports din]
set_output_delay 0 -clock clk [get_ports dout]
