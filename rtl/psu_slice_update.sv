module psu_slice_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         event_increment,
  input  logic [10:0]  event_signal_id,
  input  logic         event_arm,
  input  logic [134:0] arm_payload,
  output logic         event_room,
  output logic         arm_free,
  output logic         upd_valid,
  output logic [1:0]   upd_kind,
  output logic [35:0]  upd_data,
  input  logic         upd_taken,
  output logic         taken_increment,
  output logic         busy
);

  localparam int CREDITS = 8;

  // event queue, an arm entry stands for the arm register
  logic [11:0] queue_entry [8];
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  logic [3:0]  queue_count;
  logic        queue_empty;

  assign queue_empty = (queue_count == 4'd0);

  // every consumed beat adds at most two events
  assign event_room = (queue_count <= 4'd6);

  // arm register
  logic         arm_busy;
  logic [134:0] arm;
  logic [1:0]   arm_beat;
  logic         arm_clk;

  assign arm_free = !arm_busy;

  psu_clock_gate u_arm_gate (
    .clk         (clk),
    .enable      (event_arm),
    .test_enable (scan_en),
    .gated_clk   (arm_clk)
  );

  always_ff @(posedge arm_clk) begin
    arm <= arm_payload;
  end

  // beats sent and not yet taken
  logic       flight_increment [8];
  logic [2:0] flight_read;
  logic [2:0] flight_write;
  logic [3:0] flight_count;
  logic       credit;

  logic       taken;

  // upd_taken arrives late in the cycle, so it goes straight into a register without reset, which is safe
  // because the tracker holds it low in reset and sends no pulse until a beat has been sent
  always_ff @(posedge clk) begin
    taken <= upd_taken;
  end

  assign credit = (flight_count != 4'(CREDITS));
  assign taken_increment = taken && flight_increment[flight_read];

  // sender, every event enters the queue and an increment that finds it empty leaves in the same cycle
  logic        head_valid;
  logic        head_arm;
  logic [10:0] head_signal_id;
  logic        send;
  logic        pop;
  logic [1:0]  push_count;
  logic [1:0]  arm_kind;
  logic [35:0] arm_data;
  logic [143:0] arm_beats;

  assign head_valid = !queue_empty || event_increment;
  assign head_arm = !queue_empty && queue_entry[queue_read][11];
  assign head_signal_id = queue_empty ? event_signal_id : queue_entry[queue_read][10:0];
  assign send = head_valid && credit;
  assign pop = send && (!head_arm || arm_beat == 2'd3);
  assign push_count = 2'(event_increment) + 2'(event_arm);

  assign arm_beats = {9'd0, arm};
  assign arm_data = arm_beats[36*arm_beat +: 36];

  always_comb begin
    case (arm_beat)
      2'd0: arm_kind = 2'b01;
      2'd3: arm_kind = 2'b11;
      default: arm_kind = 2'b10;
    endcase
  end

  // kind and data load in every cycle, so only upd_valid waits for the close decision. The port registers are
  // stored inverted because the kit's flops have a QN output only, which then drives the pin without an inverter.
  logic        upd_valid_n;
  logic [1:0]  upd_kind_n;
  logic [35:0] upd_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid_n <= 1'b1;
      upd_kind_n <= 2'b11;
    end else begin
      upd_valid_n <= !send;
      upd_kind_n <= ~(head_arm ? arm_kind : 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    upd_data_n <= ~(head_arm ? arm_data : {25'd0, head_signal_id});
  end

  assign upd_valid = !upd_valid_n;
  assign upd_kind = ~upd_kind_n;
  assign upd_data = ~upd_data_n;

  // queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
      arm_busy <= 1'b0;
      arm_beat <= 2'd0;
    end else begin
      queue_write <= queue_write + 3'(push_count);
      queue_count <= queue_count + 4'(push_count) - 4'(pop);
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      if (send && head_arm) begin
        arm_beat <= arm_beat + 2'd1;
      end
      if (event_arm) begin
        arm_busy <= 1'b1;
      end else if (pop && head_arm) begin
        arm_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_increment) begin
      queue_entry[queue_write] <= {1'b0, event_signal_id};
    end else if (event_arm) begin
      queue_entry[queue_write] <= {1'b1, 11'd0};
    end
    if (event_increment && event_arm) begin
      queue_entry[queue_write + 3'd1] <= {1'b1, 11'd0};
    end
  end

  // flight record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_read <= 3'd0;
      flight_write <= 3'd0;
      flight_count <= 4'd0;
    end else begin
      if (send) begin
        flight_write <= flight_write + 3'd1;
      end
      if (taken) begin
        flight_read <= flight_read + 3'd1;
      end
      flight_count <= flight_count + 4'(send) - 4'(taken);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      flight_increment[flight_write] <= !head_arm;
    end
  end

  assign busy = !queue_empty || arm_busy || (flight_count != 4'd0);

endmodule
