// b_middle keeps SI on its own QN, so chain 1 must fail, while chain 0 passes
// with its middle flop clocked through an ICG whose enable is low
module scan_broken_link (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire low;
 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(low),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L a_first (.CLK(clk),
    .D(b2),
    .QN(a0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx2_ASAP7_75t_R a_middle (.CLK(gated_clk),
    .D(a2),
    .QN(a1),
    .SE(scan_en),
    .SI(a0));
 SDFHx1_ASAP7_75t_SL a_last (.CLK(clk),
    .D(b0),
    .QN(a2),
    .SE(scan_en),
    .SI(a1));
 SDFHx1_ASAP7_75t_L b_first (.CLK(clk),
    .D(a1),
    .QN(b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L b_middle (.CLK(gated_clk),
    .D(a0),
    .QN(b1),
    .SE(scan_en),
    .SI(b1));
 SDFHx1_ASAP7_75t_L b_last (.CLK(clk),
    .D(b1),
    .QN(b2),
    .SE(scan_en),
    .SI(b1));
 BUFx2_ASAP7_75t_L out_a (.A(a2),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L out_b (.A(b2),
    .Y(scan_out[1]));
endmodule
