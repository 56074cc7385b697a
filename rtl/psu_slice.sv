module psu_slice #(
  parameter int LANES_PER_CYCLE = 16,
  parameter int OUT_ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         cfg_run,
  input  logic [7:0]   cfg_idle_cycles,
  output logic         sts_busy,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_signal,
  input  logic [655:0] in_beat,
  input  logic [657:0] ft_in,
  output logic [657:0] ft_out,
  input  logic         ft_ret_in,
  output logic         ft_ret_out,
  output logic         out_valid,
  output logic         out_next_valid,
  output logic [511:0] out_data,
  output logic [63:0]  out_mask,
  output logic [71:0]  out_header,
  input  logic         out_grant,
  output logic         upd_valid,
  output logic [1:0]   upd_kind,
  output logic [35:0]  upd_data,
  input  logic         upd_taken
);

  // feedthrough, buffered by the flow
  assign ft_out = ft_in;
  assign ft_ret_out = ft_ret_in;

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // local copy of the core reset
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // input register
  logic         beat_valid;
  logic         beat_signal;
  logic         beat_close_before;
  logic [655:0] beat;
  logic         beat_taken;
  logic         idle_expired;
  logic         intake_busy;

  psu_slice_intake u_intake (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .cfg_run           (cfg_run),
    .cfg_idle_cycles   (cfg_idle_cycles),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_signal         (in_signal),
    .in_beat           (in_beat),
    .beat_valid        (beat_valid),
    .beat_signal       (beat_signal),
    .beat_close_before (beat_close_before),
    .beat              (beat),
    .beat_taken        (beat_taken),
    .idle_expired      (idle_expired),
    .busy              (intake_busy)
  );

  // crossbar
  logic         merged_valid;
  logic         merged_signal;
  logic         merged_close_before;
  logic [511:0] merged_data;
  logic [15:0]  merged_mask;
  logic [63:0]  merged_header;
  logic         merged_store;
  logic         merged_full;
  logic         merged_same_header;
  logic         merged_taken;
  logic [63:0]  open_header;
  logic         crossbar_busy;

  psu_slice_crossbar #(
    .LANES_PER_CYCLE (LANES_PER_CYCLE)
  ) u_crossbar (
    .clk                 (clk),
    .rst_n               (local_rst_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_signal         (beat_signal),
    .beat_close_before   (beat_close_before),
    .beat                (beat),
    .beat_taken          (beat_taken),
    .merged_valid        (merged_valid),
    .merged_signal       (merged_signal),
    .merged_close_before (merged_close_before),
    .merged_data         (merged_data),
    .merged_mask         (merged_mask),
    .merged_header       (merged_header),
    .merged_store        (merged_store),
    .merged_full         (merged_full),
    .merged_same_header  (merged_same_header),
    .merged_taken        (merged_taken),
    .open_header         (open_header),
    .busy                (crossbar_busy)
  );

  // line builder
  logic         closed_valid;
  logic [511:0] closed_data;
  logic [15:0]  closed_mask;
  logic [63:0]  closed_header;
  logic         closed_taken;
  logic         event_increment;
  logic [10:0]  event_signal_id;
  logic         event_arm;
  logic         event_room;
  logic         arm_free;
  logic         builder_busy;
  logic         idle_close_request;

  // the idle close waits until every beat accepted before it has been merged
  assign idle_close_request = idle_expired && !intake_busy && !crossbar_busy;

  psu_slice_builder u_builder (
    .clk                 (clk),
    .rst_n               (local_rst_n),
    .scan_en             (scan_en),
    .merged_valid        (merged_valid),
    .merged_signal       (merged_signal),
    .merged_close_before (merged_close_before),
    .merged_data         (merged_data),
    .merged_mask         (merged_mask),
    .merged_header       (merged_header),
    .merged_store        (merged_store),
    .merged_full         (merged_full),
    .merged_same_header  (merged_same_header),
    .merged_taken        (merged_taken),
    .idle_close_request  (idle_close_request),
    .open_header         (open_header),
    .closed_valid        (closed_valid),
    .closed_data         (closed_data),
    .closed_mask         (closed_mask),
    .closed_header       (closed_header),
    .closed_taken        (closed_taken),
    .event_increment     (event_increment),
    .event_signal_id     (event_signal_id),
    .event_arm           (event_arm),
    .event_room          (event_room),
    .arm_free            (arm_free),
    .busy                (builder_busy)
  );

  // arm payload from a signal request, whose lanes 0 to 2 land on words 0 to 2
  logic [134:0] arm_payload;

  assign arm_payload = {
    merged_data[63:0],
    merged_data[67:64],
    merged_header[51:11],
    merged_data[70:68],
    merged_header[63:52],
    merged_header[10:0]
  };

  // update port
  logic taken_increment;
  logic update_busy;

  psu_slice_update u_update (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .event_increment (event_increment),
    .event_signal_id (event_signal_id),
    .event_arm       (event_arm),
    .arm_payload     (arm_payload),
    .event_room      (event_room),
    .arm_free        (arm_free),
    .upd_valid       (upd_valid),
    .upd_kind        (upd_kind),
    .upd_data        (upd_data),
    .upd_taken       (upd_taken),
    .taken_increment (taken_increment),
    .busy            (update_busy)
  );

  // staging queue and bypass
  logic         room;
  logic         staging_read;
  logic         put_valid;
  logic [511:0] put_data;
  logic [15:0]  put_mask;
  logic [63:0]  put_header;
  logic         staging_busy;

  psu_slice_staging u_staging (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .closed_valid   (closed_valid),
    .closed_data    (closed_data),
    .closed_mask    (closed_mask),
    .closed_header  (closed_header),
    .closed_taken   (closed_taken),
    .room           (room),
    .read           (staging_read),
    .put_valid      (put_valid),
    .put_data       (put_data),
    .put_mask       (put_mask),
    .put_header     (put_header),
    .busy           (staging_busy)
  );

  // output buffer
  logic output_busy;

  psu_slice_output #(
    .OUT_ENTRIES (OUT_ENTRIES)
  ) u_output (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .put_valid       (put_valid),
    .put_data        (put_data),
    .put_mask        (put_mask),
    .put_header      (put_header),
    .taken_increment (taken_increment),
    .staging_read    (staging_read),
    .room            (room),
    .out_valid       (out_valid),
    .out_next_valid  (out_next_valid),
    .out_data        (out_data),
    .out_mask        (out_mask),
    .out_header      (out_header),
    .out_grant       (out_grant),
    .busy            (output_busy)
  );

  // status, stored inverted so that the flop's QN output drives the pin
  logic sts_busy_n;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sts_busy_n <= 1'b1;
    end else begin
      sts_busy_n <= !(intake_busy || crossbar_busy || builder_busy || update_busy || staging_busy || output_busy);
    end
  end

  assign sts_busy = !sts_busy_n;

endmodule
