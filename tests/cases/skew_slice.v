module skew_slice (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;

  wire held;

  DFFHQNx1_ASAP7_75t_L in_reg (.CLK(clk), .D(in_data), .QN(held));
  DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clk), .D(held), .QN(out_data));
endmodule
