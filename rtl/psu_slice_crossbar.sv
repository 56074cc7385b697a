module psu_slice_crossbar #(
  parameter int LANES_PER_CYCLE = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_signal,
  input  logic         beat_close_before,
  input  logic [655:0] beat,
  output logic         beat_taken,
  output logic         merged_valid,
  output logic         merged_signal,
  output logic         merged_close_before,
  output logic [511:0] merged_data,
  output logic [15:0]  merged_mask,
  output logic [63:0]  merged_header,
  output logic         merged_store,
  output logic         merged_full,
  output logic         merged_same_header,
  input  logic         merged_taken,
  input  logic [63:0]  open_header,
  output logic         busy
);

  localparam int LANES = LANES_PER_CYCLE;
  localparam int PASSES = 16 / LANES;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;

  logic                 hold;
  logic [PASS_BITS-1:0] pass;
  logic                 pass_first;
  logic                 pass_last;

  // a complete beat waiting for the line builder freezes every stage behind it
  assign hold = merged_valid && !merged_taken;
  assign pass_first = (pass == '0);
  assign pass_last = (pass == PASS_BITS'(PASSES - 1));
  assign beat_taken = beat_valid && !hold && pass_last;

  generate
    if (PASSES > 1) begin : g_pass_count
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pass <= '0;
        end else if (beat_valid && !hold) begin
          pass <= pass_last ? '0 : pass + 1'b1;
        end
      end
    end else begin : g_single_pass
      assign pass = '0;
    end
  endgenerate

  // lanes of this pass
  logic [36:0] beat_lane [16];
  logic [36:0] lane [LANES];

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      beat_lane[l] = beat[37*l +: 37];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane[l] = beat_lane[4'(pass * LANES + l)];
    end
  end

  // lane to word match
  logic [LANES-1:0] hit [16];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      for (int l = 0; l < LANES; l++) begin
        hit[w][l] = lane[l][36] && (lane[l][35:32] == w[3:0]);
      end
    end
  end

  // last writer select, the highest matching lane wins
  logic [LANES-1:0] select [16];
  logic [15:0]      word_hit;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      word_hit[w] = !beat_signal && (|hit[w]);
      for (int l = 0; l < LANES; l++) begin
        if (beat_signal) begin
          select[w][l] = (4'(pass * LANES + l) == w[3:0]);
        end else begin
          select[w][l] = hit[w][l] && !(|(hit[w] >> (l + 1)));
        end
      end
    end
  end

  // match register
  logic              match_valid;
  logic              match_signal;
  logic              match_close_before;
  logic              match_first;
  logic              match_last;
  logic [31:0]       match_lane [LANES];
  logic [LANES-1:0]  match_select [16];
  logic [15:0]       match_hit;
  logic [63:0]       match_header;
  logic              match_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else if (!hold) begin
      match_valid <= beat_valid;
    end
  end

  psu_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (beat_valid && !hold),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_signal <= beat_signal;
    match_close_before <= beat_close_before;
    match_first <= pass_first;
    match_last <= pass_last;
    match_hit <= word_hit;
    match_header <= beat[655:592];
    for (int l = 0; l < LANES; l++) begin
      match_lane[l] <= lane[l][31:0];
    end
    for (int w = 0; w < 16; w++) begin
      match_select[w] <= select[w];
    end
  end

  // word multiplexers
  logic [31:0] word_data [16];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      word_data[w] = '0;
      for (int l = 0; l < LANES; l++) begin
        word_data[w] = word_data[w] | ({32{match_select[w][l]}} & match_lane[l]);
      end
    end
  end

  // merged register, which also collects the passes of a beat
  logic        merged_clk;
  logic [15:0] next_mask;
  logic        same_header;

  assign next_mask = match_first ? match_hit : (merged_mask | match_hit);

  // the header compare is done a stage early against the header that the open put will hold, which is
  // that of the beat ahead when the line builder takes it as a store beat
  assign same_header = (merged_valid && merged_store) ? (match_header == merged_header) : (match_header == open_header);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else if (!hold) begin
      merged_valid <= match_valid && match_last;
    end
  end

  psu_clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (match_valid && !hold),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_signal <= match_signal;
    merged_close_before <= match_close_before;
    merged_header <= match_header;
    merged_mask <= next_mask;
    merged_store <= !match_signal && (|next_mask);
    merged_full <= &next_mask;
    merged_same_header <= same_header;
    for (int w = 0; w < 16; w++) begin
      if (match_first || match_hit[w]) begin
        merged_data[32*w +: 32] <= word_data[w];
      end
    end
  end

  assign busy = match_valid || merged_valid;

endmodule
