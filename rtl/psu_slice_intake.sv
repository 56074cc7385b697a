module psu_slice_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         cfg_run,
  input  logic [7:0]   cfg_idle_cycles,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_signal,
  input  logic [655:0] in_beat,
  output logic         beat_valid,
  output logic         beat_signal,
  output logic         beat_close_before,
  output logic [655:0] beat,
  input  logic         beat_taken,
  output logic         idle_expired,
  output logic         busy
);

  logic         accept;
  logic         stage_open;
  logic         stage_load;
  logic         skid_load;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         skid_signal;
  logic         skid_close_before;
  logic [655:0] skid_beat;
  logic         stage_clk;
  logic         skid_clk;

  assign accept = in_valid && in_ready;

  assign stage_open = !beat_valid || beat_taken;
  assign stage_load = stage_open && (skid_valid || accept);
  assign skid_load = accept && !stage_open;

  // in_ready is registered, so a beat accepted while the input register is held waits in the skid register
  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (stage_open) begin
      skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (stage_open) begin
        beat_valid <= skid_valid || accept;
      end
    end
  end

  // the raw port reset drops in_ready one edge ahead of the local reset
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= cfg_run && !skid_valid_next;
    end
  end

  // idle time is counted at the port, and a beat that follows an expired idle time carries the close with it
  logic        accepted;
  logic        accepted_signal;
  logic [15:0] accepted_lanes;
  logic        store_accepted;
  logic [7:0]  idle_limit;
  logic [7:0]  idle_previous;
  logic [7:0]  idle_run;
  logic [7:0]  idle_run_after;
  logic        idle_next_expired;

  // the valid bits are sampled raw because the port leaves little of the cycle
  always_ff @(posedge clk) begin
    accepted_signal <= in_signal;
    for (int l = 0; l < 16; l++) begin
      accepted_lanes[l] <= in_beat[37*l+36];
    end
  end

  assign store_accepted = accepted && !accepted_signal && (|accepted_lanes);

  always_ff @(posedge clk) begin
    idle_limit <= (cfg_idle_cycles == 8'd0) ? 8'd1 : cfg_idle_cycles;
  end

  always_comb begin
    if (store_accepted) begin
      idle_run = 8'd0;
    end else if (idle_previous == 8'hff) begin
      idle_run = 8'hff;
    end else begin
      idle_run = idle_previous + 8'd1;
    end
  end

  assign idle_run_after = (idle_run == 8'hff) ? 8'hff : idle_run + 8'd1;

  // the compare is made a cycle ahead for a run without a store beat, which keeps the idle close short
  assign idle_expired = !store_accepted && idle_next_expired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      idle_previous <= 8'd0;
      idle_next_expired <= 1'b0;
    end else begin
      accepted <= accept;
      idle_previous <= idle_run;
      idle_next_expired <= (idle_run_after >= idle_limit);
    end
  end

  // input register
  psu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (skid_valid) begin
      beat_signal <= skid_signal;
      beat_close_before <= skid_close_before;
      beat <= skid_beat;
    end else begin
      beat_signal <= in_signal;
      beat_close_before <= idle_expired;
      beat <= in_beat;
    end
  end

  // skid register
  psu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_signal <= in_signal;
    skid_close_before <= idle_expired;
    skid_beat <= in_beat;
  end

  assign busy = beat_valid || skid_valid;

endmodule
