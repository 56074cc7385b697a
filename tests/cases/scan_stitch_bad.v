module scan_stitch_bad (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire high;
 wire low_0;
 wire low_1;
 wire q0;
 wire q1;
 wire q2;
 wire q3;

 TIEHIx1_ASAP7_75t_L tie_high (.H(high));
 TIELOx1_ASAP7_75t_L tie_0 (.L(low_0));
 TIELOx1_ASAP7_75t_L tie_1 (.L(low_1));
 SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk),
    .D(q3),
    .QN(q0),
    .SE(scan_en),
    .SI(q0));
 SDFHx1_ASAP7_75t_L flop_1 (.CLK(clk),
    .D(q0),
    .QN(q1),
    .SE(high),
    .SI(q1));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk),
    .D(q1),
    .QN(q2),
    .SE(scan_en),
    .SI(q2));
 SDFHx1_ASAP7_75t_L flop_3 (.CLK(clk),
    .D(q2),
    .QN(q3),
    .SE(scan_en),
    .SI(q3));
 assign scan_out[0] = low_0;
 assign scan_out[1] = low_1;
endmodule
