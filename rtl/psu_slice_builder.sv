module psu_slice_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         merged_valid,
  input  logic         merged_signal,
  input  logic         merged_close_before,
  input  logic [511:0] merged_data,
  input  logic [15:0]  merged_mask,
  input  logic [63:0]  merged_header,
  input  logic         merged_store,
  input  logic         merged_full,
  input  logic         merged_same_header,
  output logic         merged_taken,
  input  logic         idle_close_request,
  output logic [63:0]  open_header,
  output logic         closed_valid,
  output logic [511:0] closed_data,
  output logic [15:0]  closed_mask,
  output logic [63:0]  closed_header,
  input  logic         closed_taken,
  output logic         event_increment,
  output logic [10:0]  event_signal_id,
  output logic         event_arm,
  input  logic         event_room,
  input  logic         arm_free,
  output logic         busy
);

  logic         open_valid;
  logic [511:0] open_data;
  logic [15:0]  open_mask;
  logic         open_full;

  // beat classification
  logic store_beat;
  logic signal_beat;
  logic empty_beat;
  logic same_line;
  logic merge;
  logic replace;
  logic merge_full;
  logic new_full;

  assign store_beat = merged_valid && merged_store;
  assign signal_beat = merged_valid && merged_signal;
  assign empty_beat = merged_valid && !merged_signal && !merged_store;
  assign same_line = open_valid && !open_full && !merged_close_before && merged_same_header;
  assign merge = store_beat && same_line;
  assign replace = store_beat && !same_line;
  assign merge_full = &(open_mask | merged_mask);
  assign new_full = merged_full;

  // close and stall decisions
  logic closed_free;
  logic beat_close;
  logic beat_blocked;
  logic spare_close;
  logic close;

  assign closed_free = !closed_valid || closed_taken;
  assign beat_close = (merge && merge_full) || (replace && (open_valid || new_full)) || ((signal_beat || (empty_beat && merged_close_before)) && open_valid);
  assign beat_blocked = (beat_close && !closed_free) || ((beat_close || signal_beat) && !event_room) || (signal_beat && !arm_free);
  assign merged_taken = merged_valid && !beat_blocked;

  // a put that filled while an older one closed, or whose idle time ran out, closes in a cycle without a beat
  assign spare_close = (!merged_valid || empty_beat) && open_valid && (open_full || idle_close_request) && closed_free && event_room;
  assign close = (beat_close && merged_taken) || spare_close;

  assign event_increment = close;
  assign event_signal_id = open_valid ? open_header[10:0] : merged_header[10:0];
  assign event_arm = signal_beat && merged_taken;

  // open put
  logic open_load;
  logic open_clk;

  assign open_load = merged_taken && ((merge && !merge_full) || (replace && (open_valid || !new_full)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (open_load) begin
      open_valid <= 1'b1;
    end else if (close || (merged_taken && signal_beat)) begin
      open_valid <= 1'b0;
    end
  end

  psu_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_load),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_header <= merged_header;
    open_full <= replace && new_full;
    open_mask <= merge ? (open_mask | merged_mask) : merged_mask;
    for (int w = 0; w < 16; w++) begin
      if (!merge || merged_mask[w]) begin
        open_data[32*w +: 32] <= merged_data[32*w +: 32];
      end
    end
  end

  // closed put, taken from the open put, from the merge or from a beat that fills a line alone
  logic closed_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_valid <= 1'b0;
    end else if (close) begin
      closed_valid <= 1'b1;
    end else if (closed_taken) begin
      closed_valid <= 1'b0;
    end
  end

  psu_clock_gate u_closed_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gated_clk   (closed_clk)
  );

  always_ff @(posedge closed_clk) begin
    if (!open_valid) begin
      closed_header <= merged_header;
      closed_mask <= merged_mask;
    end else begin
      closed_header <= open_header;
      closed_mask <= merge ? (open_mask | merged_mask) : open_mask;
    end
    for (int w = 0; w < 16; w++) begin
      if (!open_valid || (merge && merged_mask[w])) begin
        closed_data[32*w +: 32] <= merged_data[32*w +: 32];
      end else begin
        closed_data[32*w +: 32] <= open_data[32*w +: 32];
      end
    end
  end

  assign busy = open_valid || closed_valid;

endmodule
