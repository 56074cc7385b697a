module psu_tracker_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         run_next,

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

  logic [1:0]       kind [BEATS];
  logic [35:0]      data [BEATS];
  logic [1:0]       kind_next [BEATS];
  logic [35:0]      data_next [BEATS];
  logic [BEATS-1:0] filled;
  logic [BEATS-1:0] held;
  logic [BEATS-1:0] kept;
  logic [BEATS-1:0] free;
  logic [BEATS-1:0] arrival;
  logic             arrived;
  logic             consumed;
  logic             consumed_next;
  logic             head_arrival_next;
  logic [10:0]      kept_id [2];
  logic [1:0]       kept_kind [2];
  logic             take;
  logic             pop;
  logic             stray;
  logic             head_valid;
  logic             head_held;
  logic             head_arrival;
  logic [1:0]       head_kind;
  logic             taken_n;

  arm_state_t  state;
  logic [1:0]  drain_left;
  logic        disarm_seen;
  // the signal ID is read from the head beat, and the top nine bits are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [143:0] payload;
  /* verilator lint_on UNUSEDSIGNAL */

  // a beat taken in the last cycle is still at index 0 and leaves at this
  // edge, and the head registers already hold the next one. This keeps the
  // combining stage out of the buffer's shift path and lets it start from
  // flops. The head is hidden until the sweep ends.
  assign head_valid = head_held || (arrived && head_arrival);
  assign increment_valid = head_valid && head_kind == KIND_INCREMENT && state == ARM_IDLE;
  assign arm_ready = run && !consumed && filled[3] && kind[0] == KIND_ARM_FIRST && state == ARM_IDLE;

  // a continuation beat with no arm ahead of it is dropped
  assign stray = head_valid && head_kind[1] && state == ARM_IDLE;

  // arm payload and its table word {value, remote PE, address, operation}
  assign payload = {data[3], data[2], data[1], data[0]};
  assign arm_word = {payload[134:71], payload[22:11], payload[66:23], payload[70:67]};

  // buffer, oldest beat at index 0
  assign take = (increment_valid && increment_take) || stray || state == ARM_DRAIN;
  assign pop = consumed || state == ARM_DRAIN;

  // the entries in use are a thermometer code. The port inputs arrive late,
  // so the first free entry after the pop is written in every cycle, valid
  // beat or not, and beat_valid goes straight into a flop that adds that
  // entry to the code in the next cycle.
  assign filled = held | (arrived ? arrival : '0);
  assign kept = pop ? {1'b0, filled[BEATS-1:1]} : filled;
  assign free = ~kept & {kept[BEATS-2:0], 1'b1};

  always_comb begin
    for (int i = 0; i < BEATS; i++) begin
      if (free[i]) begin
        kind_next[i] = beat_kind;
        data_next[i] = beat_data;
      end else if (pop && i < BEATS - 1) begin
        kind_next[i] = kind[i + 1];
        data_next[i] = data[i + 1];
      end else begin
        kind_next[i] = kind[i];
        data_next[i] = data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    kind <= kind_next;
    data <= data_next;
  end

  // head of the next cycle, with the arriving beat at the last multiplexer
  assign consumed_next = take && state != ARM_DRAIN;
  assign head_arrival_next = consumed_next ? free[1] : free[0];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      kept_id[i] = pop ? data[i + 1][10:0] : data[i][10:0];
      kept_kind[i] = pop ? kind[i + 1] : kind[i];
    end
  end

  always_ff @(posedge clk) begin
    if (head_arrival_next) begin
      head_id <= beat_data[10:0];
      head_kind <= beat_kind;
    end else begin
      head_id <= consumed_next ? kept_id[1] : kept_id[0];
      head_kind <= consumed_next ? kept_kind[1] : kept_kind[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      arrival <= '0;
      head_held <= 1'b0;
      head_arrival <= 1'b0;
      consumed <= 1'b0;
      taken_n <= 1'b1;
    end else begin
      held <= kept;
      arrival <= free;
      head_held <= run_next && (consumed_next ? kept[1] : kept[0]);
      head_arrival <= run_next && head_arrival_next;
      consumed <= consumed_next;
      taken_n <= !take;
    end
  end

  always_ff @(posedge clk) begin
    arrived <= beat_valid;
  end

  // stored inverted, so that the flop's inverting output drives the pin
  assign taken = !taken_n;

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

  // the offered slot is loaded in every idle cycle and kept from the issue
  // on, so the late issue does not reach these flops
  always_ff @(posedge clk) begin
    if (state == ARM_IDLE) begin
      arm_slot <= issue_slot;
    end
  end

  assign free_request = state == ARM_FREE;

endmodule
