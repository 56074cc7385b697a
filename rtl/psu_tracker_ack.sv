module psu_tracker_ack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_next,

  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [15:0] ack_data,

  output logic        head_valid,
  output logic [10:0] head_id,
  output logic [4:0]  head_count,
  input  logic        head_take
);

  logic [15:0] entry [3];
  logic [15:0] entry_next [3];
  logic [2:0]  filled;
  logic [2:0]  held;
  logic [2:0]  kept;
  logic [2:0]  free;
  logic [2:0]  arrival;
  logic [2:0]  arrival_next;
  logic        arrived;
  logic        consumed;
  logic        consumed_next;
  logic        head_held;
  logic        head_arrival;

  // entries in use as a thermometer code, with ack_valid going straight
  // into a flop that adds the written entry in the next cycle
  assign filled = held | (arrived ? arrival : '0);
  assign kept = consumed ? {1'b0, filled[2:1]} : filled;
  assign free = ~kept & {kept[1:0], 1'b1};
  assign arrival_next = ack_ready ? free : '0;

  // the first free entry is written whether or not an acknowledgment
  // arrives, which keeps ack_valid off the entry enables
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (free[i]) begin
        entry_next[i] = ack_data;
      end else if (consumed && i < 2) begin
        entry_next[i] = entry[i + 1];
      end else begin
        entry_next[i] = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
    arrived <= ack_valid;
  end

  // an acknowledgment taken in the last cycle leaves at this edge, and the
  // head registers already hold the next one
  assign head_valid = head_held || (arrived && head_arrival);
  assign consumed_next = head_valid && head_take;

  always_ff @(posedge clk) begin
    head_id <= consumed_next ? entry_next[1][10:0] : entry_next[0][10:0];
    head_count <= consumed_next ? entry_next[1][15:11] : entry_next[0][15:11];
  end

  // ready is a register, high only when one more acknowledgment fits while
  // the one that the combining stage may take in this cycle is still here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      arrival <= '0;
      head_held <= 1'b0;
      head_arrival <= 1'b0;
      consumed <= 1'b0;
      ack_ready <= 1'b0;
    end else begin
      held <= kept;
      arrival <= arrival_next;
      head_held <= consumed_next ? kept[1] : kept[0];
      head_arrival <= consumed_next ? arrival_next[1] : arrival_next[0];
      consumed <= consumed_next;
      ack_ready <= run_next && !kept[2] && !(ack_valid && arrival_next[2]);
    end
  end

endmodule
