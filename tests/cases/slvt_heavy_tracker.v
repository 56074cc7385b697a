module psu_tracker_lane(a, b, y);
  input a;
  input b;
  output y;
  wire n;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_SL u_inv (.A(n), .Y(y));
endmodule

module psu_tracker(clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output [1:0] y;
  output z;
  wire \u_flop.q ;
  wire one;
  psu_tracker_lane u_lane0 (.a(a), .b(b), .y(y[0]));
  psu_tracker_lane u_lane1 (.a(b), .b(a), .y(y[1]));
  DFFHQNx1_ASAP7_75t_L \u_flop.reg[0] (.CLK(clk), .D(a), .QN(\u_flop.q ));
  BUFx2_ASAP7_75t_R u_buf (.A(\u_flop.q ), .Y(z));
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(one), .Y());
  TIEHIx1_ASAP7_75t_L u_tie (.H(one));
  TAPCELL_ASAP7_75t_L u_tap ();
  FILLER_ASAP7_75t_L u_fill ();
  DECAPx2_ASAP7_75t_L u_decap ();
  fakeram_256x128 u_counts ();
endmodule
