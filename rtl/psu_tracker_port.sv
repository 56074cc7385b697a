module psu_tracker_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic [35:0]  beat_data,
  output logic         taken,

  output logic [10:0]  head_id,
  output logic         increment_valid,
  input  logic         increment_take,
  output logic         arm_ready,
  output logic [123:0] arm_word,
  input  logic         arm_issue,
  input  logic [7:0]   issue_slot,
  output logic [7:0]   arm_slot,

  input  logic         answer_valid,
  input  logic         answer_accept,
  output logic         free_request,
  input  logic         free_done,
  input  logic         disarm_event
);

  localparam int BEATS = 8;

  localparam logic [1:0] KIND_INCREMENT = 2'b00;
  localparam logic [1:0] KIND_ARM_FIRST = 2'b01;

  typedef enum logic [2:0] {
    ARM_IDLE,
    ARM_WAIT,
    ARM_FREE,
    ARM_HELD,
    ARM_DRAIN
  } arm_state_t;

  logic [1:0]  kind [BEATS];
  logic [35:0] data [BEATS];
  logic [3:0]  count;
  logic [3:0]  position;
  logic        consumed;
  logic        take;
  logic        pop;
  logic        stray;
  logic        head_valid;
  logic [1:0]  head_kind;

  arm_state_t  state;
  logic [1:0]  drain_left;
  logic        disarm_seen;
  // the signal ID is read from the head beat, and the top nine bits are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [143:0] payload;
  /* verilator lint_on UNUSEDSIGNAL */

  // a beat taken in the last cycle is still at index 0 and leaves at this
  // edge, so the next one is presented. This keeps the combining stage out
  // of the buffer's shift path.
  assign head_valid = count > {3'b000, consumed};
  assign head_id = consumed ? data[1][10:0] : data[0][10:0];
  assign head_kind = consumed ? kind[1] : kind[0];
  assign increment_valid = run && head_valid && head_kind == KIND_INCREMENT && state == ARM_IDLE;
  assign arm_ready = run && !consumed && count >= 4'd4 && kind[0] == KIND_ARM_FIRST && state == ARM_IDLE;

  // a continuation beat with no arm ahead of it is dropped
  assign stray = run && head_valid && head_kind[1] && state == ARM_IDLE;

  // arm payload and its table word {value, remote PE, address, operation}
  assign payload = {data[3], data[2], data[1], data[0]};
  assign arm_word = {payload[134:71], payload[22:11], payload[66:23], payload[70:67]};

  // buffer, oldest beat at index 0
  assign take = (increment_valid && increment_take) || stray || state == ARM_DRAIN;
  assign pop = consumed || state == ARM_DRAIN;
  assign position = count - {3'b000, pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < BEATS; i++) begin
      if (beat_valid && position == 4'(i)) begin
        kind[i] <= beat_kind;
        data[i] <= beat_data;
      end else if (pop && i < BEATS - 1) begin
        kind[i] <= kind[i + 1];
        data[i] <= data[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      consumed <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (beat_valid && position != 4'(BEATS)) begin
        count <= position + 4'd1;
      end else begin
        count <= position;
      end
      consumed <= take && state != ARM_DRAIN;
      taken <= take;
    end
  end

  // arm in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ARM_IDLE;
      drain_left <= 2'd0;
      disarm_seen <= 1'b0;
    end else begin
      case (state)
        ARM_IDLE: begin
          if (arm_ready && arm_issue) begin
            state <= ARM_WAIT;
            disarm_seen <= disarm_event;
          end
        end
        ARM_WAIT: begin
          if (answer_valid && answer_accept) begin
            state <= ARM_DRAIN;
            drain_left <= 2'd3;
          end else if (answer_valid) begin
            state <= ARM_FREE;
          end
          if (disarm_event) begin
            disarm_seen <= 1'b1;
          end
        end
        ARM_FREE: begin
          if (free_done && (disarm_seen || disarm_event)) begin
            state <= ARM_IDLE;
          end else if (free_done) begin
            state <= ARM_HELD;
          end
          if (disarm_event) begin
            disarm_seen <= 1'b1;
          end
        end
        ARM_HELD: begin
          if (disarm_event) begin
            state <= ARM_IDLE;
          end
        end
        ARM_DRAIN: begin
          drain_left <= drain_left - 2'd1;
          if (drain_left == 2'd0) begin
            state <= ARM_IDLE;
          end
        end
        default: begin
          state <= ARM_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ARM_IDLE && arm_ready && arm_issue) begin
      arm_slot <= issue_slot;
    end
  end

  assign free_request = state == ARM_FREE;

endmodule
