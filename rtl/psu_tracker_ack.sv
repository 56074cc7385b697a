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
  logic [1:0]  count;
  logic [1:0]  position;
  logic        push;
  logic        consumed;

  // an acknowledgment taken in the last cycle leaves at this edge, and the
  // next one is presented meanwhile
  assign push = ack_valid && ack_ready;
  assign position = count - {1'b0, consumed};

  assign head_valid = count > {1'b0, consumed};
  assign head_id = consumed ? entry[1][10:0] : entry[0][10:0];
  assign head_count = consumed ? entry[1][15:11] : entry[0][15:11];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (push && position == 2'(i)) begin
        entry[i] <= ack_data;
      end else if (consumed && i < 2) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  // ready is a register, high only when one more acknowledgment fits while
  // the one that the combining stage may take in this cycle is still here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      consumed <= 1'b0;
      ack_ready <= 1'b0;
    end else begin
      count <= position + {1'b0, push};
      consumed <= head_valid && head_take;
      ack_ready <= run_next && position + {1'b0, push} < 2'd3;
    end
  end

endmodule
