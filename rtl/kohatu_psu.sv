module kohatu_psu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         st0_valid,
  output logic         st0_ready,
  input  logic         st0_signal,
  input  logic [655:0] st0_beat,
  input  logic         st1_valid,
  output logic         st1_ready,
  input  logic         st1_signal,
  input  logic [655:0] st1_beat,
  input  logic         st2_valid,
  output logic         st2_ready,
  input  logic         st2_signal,
  input  logic [655:0] st2_beat,
  input  logic         st3_valid,
  output logic         st3_ready,
  input  logic         st3_signal,
  input  logic [655:0] st3_beat,

  output logic         tx_valid,
  output logic [511:0] tx_data,
  output logic [63:0]  tx_mask,
  output logic [71:0]  tx_header,
  input  logic         tx_credit,

  input  logic         ack0_valid,
  output logic         ack0_ready,
  input  logic [15:0]  ack0_data,
  input  logic         ack1_valid,
  output logic         ack1_ready,
  input  logic [15:0]  ack1_data,

  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  // scan_in[7] starts the hclk chain, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic [3:0]    slice_rst_n;
  logic          tracker_rst_n;
  logic          core_rst_n;

  logic          cfg_run;
  logic [7:0]    cfg_idle_cycles;
  logic [3:0]    slice_busy;

  logic [3:0]    slice_scan_out [4];
  logic [3:0]    tracker_scan_out;

  logic [657:0]  store2_feedthrough;
  logic [657:0]  store3_feedthrough;
  logic          store2_ready;
  logic          store3_ready;

  logic          slice0_out_valid;
  logic          slice0_out_next_valid;
  logic [511:0]  slice0_out_data;
  logic [63:0]   slice0_out_mask;
  logic [71:0]   slice0_out_header;
  logic          slice1_out_valid;
  logic          slice1_out_next_valid;
  logic [511:0]  slice1_out_data;
  logic [63:0]   slice1_out_mask;
  logic [71:0]   slice1_out_header;
  // the top eight bits of a put feedthrough are spare and carry zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [657:0]  put0_feedthrough;
  logic [657:0]  put1_feedthrough;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          put0_grant_return;
  logic          put1_grant_return;

  logic [3:0]    put_valid;
  logic [3:0]    put_next_valid;
  logic [2047:0] put_data;
  logic [255:0]  put_mask;
  logic [287:0]  put_header;
  logic [3:0]    put_grant;

  logic [3:0]    upd_valid;
  logic [7:0]    upd_kind;
  logic [143:0]  upd_data;
  logic [3:0]    upd_taken;

  logic          sig_valid;
  logic          sig_next_valid;
  logic [63:0]   sig_data;
  logic [71:0]   sig_header;
  logic          sig_grant;

  logic          tracker_ready;
  logic          tracker_underflow;
  logic [10:0]   tracker_underflow_id;
  logic          underflow_clear;

  logic          copy_request;
  logic [7:0]    copy_data;
  logic          copy_ack;
  logic          clear_request;
  logic          clear_ack;
  logic          core_underflow;
  logic          core_busy;

  // core reset
  psu_top_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_rst_n   (slice_rst_n),
    .tracker_rst_n (tracker_rst_n),
    .core_rst_n    (core_rst_n)
  );

  // west column: store ports 0 and 1, feedthroughs for store ports 2 and 3
  psu_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         ({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out        (slice_scan_out[0]),
    .cfg_run         (cfg_run),
    .cfg_idle_cycles (cfg_idle_cycles),
    .sts_busy        (slice_busy[0]),
    .in_valid        (st0_valid),
    .in_ready        (st0_ready),
    .in_signal       (st0_signal),
    .in_beat         (st0_beat),
    .ft_in           ({st2_valid, st2_signal, st2_beat}),
    .ft_out          (store2_feedthrough),
    .ft_ret_in       (store2_ready),
    .ft_ret_out      (st2_ready),
    .out_valid       (slice0_out_valid),
    .out_next_valid  (slice0_out_next_valid),
    .out_data        (slice0_out_data),
    .out_mask        (slice0_out_mask),
    .out_header      (slice0_out_header),
    .out_grant       (put0_grant_return),
    .upd_valid       (upd_valid[0]),
    .upd_kind        (upd_kind[1:0]),
    .upd_data        (upd_data[35:0]),
    .upd_taken       (upd_taken[0])
  );

  psu_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         ({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out        (slice_scan_out[1]),
    .cfg_run         (cfg_run),
    .cfg_idle_cycles (cfg_idle_cycles),
    .sts_busy        (slice_busy[1]),
    .in_valid        (st1_valid),
    .in_ready        (st1_ready),
    .in_signal       (st1_signal),
    .in_beat         (st1_beat),
    .ft_in           ({st3_valid, st3_signal, st3_beat}),
    .ft_out          (store3_feedthrough),
    .ft_ret_in       (store3_ready),
    .ft_ret_out      (st3_ready),
    .out_valid       (slice1_out_valid),
    .out_next_valid  (slice1_out_next_valid),
    .out_data        (slice1_out_data),
    .out_mask        (slice1_out_mask),
    .out_header      (slice1_out_header),
    .out_grant       (put1_grant_return),
    .upd_valid       (upd_valid[1]),
    .upd_kind        (upd_kind[3:2]),
    .upd_data        (upd_data[71:36]),
    .upd_taken       (upd_taken[1])
  );

  // second column: store ports 2 and 3, feedthroughs for the puts of slices 0 and 1
  psu_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         ({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out        (slice_scan_out[2]),
    .cfg_run         (cfg_run),
    .cfg_idle_cycles (cfg_idle_cycles),
    .sts_busy        (slice_busy[2]),
    .in_valid        (store2_feedthrough[657]),
    .in_ready        (store2_ready),
    .in_signal       (store2_feedthrough[656]),
    .in_beat         (store2_feedthrough[655:0]),
    .ft_in           ({8'b0, slice0_out_next_valid, slice0_out_valid, slice0_out_header, slice0_out_mask, slice0_out_data}),
    .ft_out          (put0_feedthrough),
    .ft_ret_in       (put_grant[0]),
    .ft_ret_out      (put0_grant_return),
    .out_valid       (put_valid[2]),
    .out_next_valid  (put_next_valid[2]),
    .out_data        (put_data[1535:1024]),
    .out_mask        (put_mask[191:128]),
    .out_header      (put_header[215:144]),
    .out_grant       (put_grant[2]),
    .upd_valid       (upd_valid[2]),
    .upd_kind        (upd_kind[5:4]),
    .upd_data        (upd_data[107:72]),
    .upd_taken       (upd_taken[2])
  );

  psu_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         ({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out        (slice_scan_out[3]),
    .cfg_run         (cfg_run),
    .cfg_idle_cycles (cfg_idle_cycles),
    .sts_busy        (slice_busy[3]),
    .in_valid        (store3_feedthrough[657]),
    .in_ready        (store3_ready),
    .in_signal       (store3_feedthrough[656]),
    .in_beat         (store3_feedthrough[655:0]),
    .ft_in           ({8'b0, slice1_out_next_valid, slice1_out_valid, slice1_out_header, slice1_out_mask, slice1_out_data}),
    .ft_out          (put1_feedthrough),
    .ft_ret_in       (put_grant[1]),
    .ft_ret_out      (put1_grant_return),
    .out_valid       (put_valid[3]),
    .out_next_valid  (put_next_valid[3]),
    .out_data        (put_data[2047:1536]),
    .out_mask        (put_mask[255:192]),
    .out_header      (put_header[287:216]),
    .out_grant       (put_grant[3]),
    .upd_valid       (upd_valid[3]),
    .upd_kind        (upd_kind[7:6]),
    .upd_data        (upd_data[143:108]),
    .upd_taken       (upd_taken[3])
  );

  // puts of slices 0 and 1 at the east edge of the second column
  assign put_data[511:0] = put0_feedthrough[511:0];
  assign put_mask[63:0] = put0_feedthrough[575:512];
  assign put_header[71:0] = put0_feedthrough[647:576];
  assign put_valid[0] = put0_feedthrough[648];
  assign put_next_valid[0] = put0_feedthrough[649];
  assign put_data[1023:512] = put1_feedthrough[511:0];
  assign put_mask[127:64] = put1_feedthrough[575:512];
  assign put_header[143:72] = put1_feedthrough[647:576];
  assign put_valid[1] = put1_feedthrough[648];
  assign put_next_valid[1] = put1_feedthrough[649];

  psu_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (tracker_rst_n),
    .scan_en             (scan_en),
    .scan_in             ({scan_in[6], scan_in[5], tracker_scan_out[0], scan_in[4]}),
    .scan_out            (tracker_scan_out),
    .upd_valid           (upd_valid),
    .upd_kind            (upd_kind),
    .upd_data            (upd_data),
    .upd_taken           (upd_taken),
    .ack_valid           ({ack1_valid, ack0_valid}),
    .ack_ready           ({ack1_ready, ack0_ready}),
    .ack_data            ({ack1_data, ack0_data}),
    .sig_valid           (sig_valid),
    .sig_next_valid      (sig_next_valid),
    .sig_data            (sig_data),
    .sig_header          (sig_header),
    .sig_grant           (sig_grant),
    .sts_ready           (tracker_ready),
    .sts_underflow       (tracker_underflow),
    .sts_underflow_id    (tracker_underflow_id),
    .cfg_underflow_clear (underflow_clear)
  );

  psu_top_egress u_egress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .tx_credit         (tx_credit),
    .put_valid         (put_valid),
    .put_next_valid    (put_next_valid),
    .put_data          (put_data),
    .put_mask          (put_mask),
    .put_header        (put_header),
    .put_grant         (put_grant),
    .signal_valid      (sig_valid),
    .signal_next_valid (sig_next_valid),
    .signal_data       (sig_data),
    .signal_header     (sig_header),
    .signal_grant      (sig_grant),
    .tx_valid          (tx_valid),
    .tx_data           (tx_data),
    .tx_mask           (tx_mask),
    .tx_header         (tx_header)
  );

  // core side of the register crossings
  psu_top_config_copy u_config_copy (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .copy_request      (copy_request),
    .copy_data         (copy_data),
    .copy_ack          (copy_ack),
    .clear_request     (clear_request),
    .clear_ack         (clear_ack),
    .tracker_ready     (tracker_ready),
    .tracker_underflow (tracker_underflow),
    .slice_busy        (slice_busy),
    .idle_cycles       (cfg_idle_cycles),
    .underflow_clear   (underflow_clear),
    .core_ready        (cfg_run),
    .underflow         (core_underflow),
    .busy              (core_busy)
  );

  psu_top_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .copy_request  (copy_request),
    .copy_data     (copy_data),
    .copy_ack      (copy_ack),
    .clear_request (clear_request),
    .clear_ack     (clear_ack),
    .core_ready    (cfg_run),
    .underflow     (core_underflow),
    .busy          (core_busy),
    .underflow_id  (tracker_underflow_id)
  );

  // scan chains 0 to 3 run through one slice each, 4 to 6 through the tracker; the flow stitches
  // the top's own flops, and chain 7 holds the hclk domain
  assign scan_out[0] = slice_scan_out[0][3];
  assign scan_out[1] = slice_scan_out[1][3];
  assign scan_out[2] = slice_scan_out[2][3];
  assign scan_out[3] = slice_scan_out[3][3];
  assign scan_out[4] = tracker_scan_out[1];
  assign scan_out[5] = tracker_scan_out[2];
  assign scan_out[6] = tracker_scan_out[3];
  assign scan_out[7] = 1'b0;

endmodule
