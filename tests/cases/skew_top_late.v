module skew_top (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire launched;
  wire put;
  wire signal;
  wire [7:0] late_clk;

  DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk), .D(din), .QN(launched));
  skew_slice u_slice0 (.clk(clk), .in_data(launched), .out_data(put));
  skew_tracker u_tracker (.clk(clk), .upd_data(put), .sig_data(signal));

  // the capture register's clock passes eight buffers that no other register sees
  BUFx2_ASAP7_75t_L late0 (.A(clk), .Y(late_clk[0]));
  BUFx2_ASAP7_75t_L late1 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_L late2 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_L late3 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_L late4 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_L late5 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_L late6 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx2_ASAP7_75t_L late7 (.A(late_clk[6]), .Y(late_clk[7]));
  DFFHQNx1_ASAP7_75t_L capture_reg (.CLK(late_clk[7]), .D(signal), .QN(dout));
endmodule
