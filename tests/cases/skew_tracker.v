module skew_tracker (clk, upd_data, sig_data);
  input clk;
  input upd_data;
  output sig_data;

  wire held;

  DFFHQNx1_ASAP7_75t_L upd_reg (.CLK(clk), .D(upd_data), .QN(held));
  DFFHQNx1_ASAP7_75t_L sig_reg (.CLK(clk), .D(held), .QN(sig_data));
endmodule
