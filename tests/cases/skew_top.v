module skew_top (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire launched;
  wire put;
  wire signal;
  wire [1:0] late_clk;

  DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk), .D(din), .QN(launched));
  skew_slice u_slice0 (.clk(clk), .in_data(launched), .out_data(put));
  skew_tracker u_tracker (.clk(clk), .upd_data(put), .sig_data(signal));

  // two buffers on the capture register's clock keep its skew within the bound
  BUFx2_ASAP7_75t_L late0 (.A(clk), .Y(late_clk[0]));
  BUFx2_ASAP7_75t_L late1 (.A(late_clk[0]), .Y(late_clk[1]));
  DFFHQNx1_ASAP7_75t_L capture_reg (.CLK(late_clk[1]), .D(signal), .QN(dout));
endmodule
