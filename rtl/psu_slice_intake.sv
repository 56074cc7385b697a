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

  // the store port leaves little of the cycle, so its pins go straight into the port register, which loads
  // in every cycle with ready high, and everything that looks at a beat starts one cycle later from there
  logic         ready;
  logic         ready_before;
  logic         port_clk;
  logic         port_valid;
  logic         port_signal;
  logic         port_close_before;
  logic [655:0] port_beat;
  logic         port_done;
  logic         port_pending;

  psu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_valid <= in_valid;
    port_signal <= in_signal;
    port_close_before <= idle_expired;
    port_beat <= in_beat;
  end

  // a beat held with ready low stays in the port register until the crossbar takes it
  assign port_pending = port_valid && !port_done;

  // skid register, for the beat in the port register when a stall meets a new beat behind it
  logic         skid_valid;
  logic         skid_valid_next;
  logic         skid_signal;
  logic         skid_close_before;
  logic [655:0] skid_beat;
  logic         skid_clk;
  logic         port_taken;
  logic         port_move;
  logic         port_left;

  assign beat_valid = skid_valid || port_pending;
  assign beat_signal = skid_valid ? skid_signal : port_signal;
  assign beat_close_before = skid_valid ? skid_close_before : port_close_before;

  // the beat multiplexer selects by copies of skid_valid, one for each lane and one for the header, because
  // the single register's net spanning 656 bits missed the period after routing. Synthesis keeps the copies
  // apart (select_copy).
  for (genvar g = 0; g < 17; g++) begin : g_beat_select
    localparam int LOW = 37 * g;
    localparam int WIDTH = (g < 16) ? 37 : 64;

    logic select_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_copy <= 1'b0;
      end else begin
        select_copy <= skid_valid_next;
      end
    end

    assign beat[LOW +: WIDTH] = select_copy ? skid_beat[LOW +: WIDTH] : port_beat[LOW +: WIDTH];
  end

  assign port_taken = port_pending && !skid_valid && beat_taken;
  assign port_move = port_pending && !port_taken && ready;
  assign port_left = port_pending && !port_taken && !ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (port_move) begin
      skid_valid_next = 1'b1;
    end else if (skid_valid && beat_taken) begin
      skid_valid_next = 1'b0;
    end
  end

  psu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (port_move),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_signal <= port_signal;
    skid_close_before <= port_close_before;
    skid_beat <= port_beat;
  end

  // in_valid is seen a cycle late, so ready is raised only if the beat that may be accepted now and the one
  // that may be accepted next both find a place even when the crossbar stalls. cfg_run comes late too, so it
  // joins last, behind a kept net.
  (* keep *) logic ready_room;
  logic            ready_next;

  assign ready_room = ready ? !skid_valid_next : !(skid_valid_next && port_left);
  assign ready_next = cfg_run && ready_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      port_done <= 1'b1;
      ready_before <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      port_done <= !ready && (port_done || port_taken);
      ready_before <= ready;
    end
  end

  // ready has a second copy that drives only the pin, and keep stops synthesis from merging the two. The raw
  // port reset drops both one edge ahead of the local reset.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // the pin copy is stored inverted because the kit's flops have a QN output only, which then drives the
  // pin without an inverter in the short time that the port budget leaves
  logic in_ready_n;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      in_ready_n <= 1'b1;
    end else begin
      in_ready_n <= !ready_next;
    end
  end

  assign in_ready = !in_ready_n;

  // idle time is counted at the port, and a beat that follows an expired idle time carries the close with it
  logic        store_accepted;
  logic        lane_valid;
  logic [7:0]  idle_limit;
  logic [7:0]  idle_previous;
  logic [7:0]  idle_run;
  logic [7:0]  idle_run_after;
  logic        idle_next_expired;

  always_comb begin
    lane_valid = 1'b0;
    for (int l = 0; l < 16; l++) begin
      lane_valid = lane_valid || port_beat[37*l+36];
    end
  end

  assign store_accepted = ready_before && port_valid && !port_signal && lane_valid;

  logic [7:0] idle_cycles;

  always_ff @(posedge clk) begin
    idle_cycles <= cfg_idle_cycles;
    idle_limit <= (idle_cycles == 8'd0) ? 8'd1 : idle_cycles;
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
      idle_previous <= 8'd0;
      idle_next_expired <= 1'b0;
    end else begin
      idle_previous <= idle_run;
      idle_next_expired <= (idle_run_after >= idle_limit);
    end
  end

  assign busy = beat_valid;

endmodule
