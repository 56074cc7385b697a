module psu_slice_output #(
  parameter int OUT_ENTRIES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         put_valid,
  input  logic [511:0] put_data,
  input  logic [15:0]  put_mask,
  input  logic [63:0]  put_header,
  input  logic         taken_increment,
  output logic [$clog2(OUT_ENTRIES+1)-1:0] out_count_next,
  output logic         out_valid,
  output logic         out_next_valid,
  output logic [511:0] out_data,
  output logic [63:0]  out_mask,
  output logic [71:0]  out_header,
  input  logic         out_grant,
  output logic         busy
);

  localparam int COUNT_BITS = $clog2(OUT_ENTRIES + 1);
  localparam int BEHIND = OUT_ENTRIES - 1;
  localparam int POINTER_BITS = (BEHIND > 1) ? $clog2(BEHIND) : 1;

  // the head register drives the port, the entries behind it form a small ring
  logic [15:0]             head_mask;
  logic [63:0]             head_header;
  logic [511:0]            behind_data [BEHIND];
  logic [15:0]             behind_mask [BEHIND];
  logic [63:0]             behind_header [BEHIND];
  logic [POINTER_BITS-1:0] behind_read;
  logic [POINTER_BITS-1:0] behind_write;
  logic [COUNT_BITS-1:0]   out_count;
  logic                    head_valid;
  logic                    behind_empty;
  logic                    head_from_behind;

  logic head_load;
  logic behind_pop;
  logic behind_push;

  assign head_valid = (out_count != '0);
  assign behind_empty = (out_count <= COUNT_BITS'(1));
  assign out_count_next = out_count + COUNT_BITS'(put_valid) - COUNT_BITS'(out_grant);
  assign head_load = (!head_valid || out_grant) && (!behind_empty || put_valid);
  assign behind_pop = head_load && !behind_empty;
  assign behind_push = put_valid && !(head_load && behind_empty);

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    next_pointer = (pointer == POINTER_BITS'(BEHIND - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_read <= '0;
      behind_write <= '0;
      out_count <= '0;
      head_from_behind <= 1'b0;
    end else begin
      if (behind_pop) begin
        behind_read <= next_pointer(behind_read);
      end
      if (behind_push) begin
        behind_write <= next_pointer(behind_write);
      end
      out_count <= out_count_next;
      // a copy of the count that only drives the wide head multiplexer
      head_from_behind <= (out_count_next > COUNT_BITS'(1));
    end
  end

  // head register
  logic head_clk;

  psu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_behind) begin
      out_data <= behind_data[behind_read];
      head_mask <= behind_mask[behind_read];
      head_header <= behind_header[behind_read];
    end else begin
      out_data <= put_data;
      head_mask <= put_mask;
      head_header <= put_header;
    end
  end

  // entries behind the head
  for (genvar e = 0; e < BEHIND; e++) begin : g_behind
    logic         entry_clk;
    logic [511:0] entry_data;
    logic [15:0]  entry_mask;
    logic [63:0]  entry_header;

    psu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (behind_push && (behind_write == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= put_data;
      entry_mask <= put_mask;
      entry_header <= put_header;
    end

    assign behind_data[e] = entry_data;
    assign behind_mask[e] = entry_mask;
    assign behind_header[e] = entry_header;
  end

  // release: the puts whose increments were taken are the oldest ones in the buffer
  logic [6:0]            taken_ahead;
  logic [COUNT_BITS-1:0] released_count;
  logic [COUNT_BITS-1:0] released_next;
  logic                  release_put;

  assign release_put = (taken_ahead != 7'd0 || taken_increment) && (out_count != released_count || put_valid);
  assign released_next = released_count + COUNT_BITS'(release_put) - COUNT_BITS'(out_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_ahead <= 7'd0;
      released_count <= '0;
      out_valid <= 1'b0;
      out_next_valid <= 1'b0;
    end else begin
      taken_ahead <= taken_ahead + 7'(taken_increment) - 7'(release_put);
      released_count <= released_next;
      out_valid <= (released_next != '0);
      out_next_valid <= (released_next > COUNT_BITS'(1));
    end
  end

  // transmit format, kind 2'b01 and a line-aligned byte address
  for (genvar w = 0; w < 16; w++) begin : g_mask
    assign out_mask[4*w +: 4] = {4{head_mask[w]}};
  end

  assign out_header = {2'b01, head_header[63:11], 6'd0, head_header[10:0]};

  assign busy = head_valid;

endmodule
