module psu_slice_output #(
  parameter int OUT_ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         put_valid,
  input  logic [511:0] put_data,
  input  logic [15:0]  put_mask,
  input  logic [63:0]  put_header,
  input  logic         taken_increment,
  input  logic         staging_read,
  output logic         room,
  output logic         out_valid,
  output logic         out_next_valid,
  output logic [511:0] out_data,
  output logic [63:0]  out_mask,
  output logic [71:0]  out_header,
  input  logic         out_grant,
  output logic         busy
);

  localparam int COUNT_BITS = $clog2(OUT_ENTRIES + 2);
  localparam int BEHIND = OUT_ENTRIES - 1;
  localparam int POINTER_BITS = (BEHIND > 1) ? $clog2(BEHIND) : 1;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    next_pointer = (pointer == POINTER_BITS'(BEHIND - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // every put enters the ring, and the head register loads only from the ring, so a put reaches the head a
  // cycle after it arrives, which the wait for its increment hides
  logic                    head_valid;
  logic [COUNT_BITS-1:0]   out_count;
  logic [POINTER_BITS-1:0] ring_read;
  logic [POINTER_BITS-1:0] ring_write;
  logic [511:0]            ring_data [BEHIND];
  logic [15:0]             ring_mask [BEHIND];
  logic [63:0]             ring_header [BEHIND];

  for (genvar e = 0; e < BEHIND; e++) begin : g_ring
    logic         entry_clk;
    logic [511:0] entry_data;
    logic [15:0]  entry_mask;
    logic [63:0]  entry_header;

    psu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (put_valid && (ring_write == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= put_data;
      entry_mask <= put_mask;
      entry_header <= put_header;
    end

    assign ring_data[e] = entry_data;
    assign ring_mask[e] = entry_mask;
    assign ring_header[e] = entry_header;
  end

  // release: the puts whose increments were taken are the oldest ones in the buffer
  logic [6:0]            taken_ahead;
  logic [COUNT_BITS-1:0] released_count;
  logic                  release_put;

  assign release_put = (taken_ahead != 7'd0 || taken_increment) && (out_count != released_count || put_valid);

  // next state for both values of out_grant, with the reset folded in. The grant only picks between the
  // two at each register and clock gate that it reaches, in a pick of its own that synthesis keeps apart,
  // so that every pick can stand beside its register.
  logic                    ring_waiting;
  logic [COUNT_BITS-1:0]   count_next;
  logic [COUNT_BITS-1:0]   released_next;
  logic                    load_kept;
  logic [POINTER_BITS-1:0] read_next;

  assign ring_waiting = (out_count > COUNT_BITS'(head_valid));
  assign count_next = out_count + COUNT_BITS'(put_valid);
  assign released_next = released_count + COUNT_BITS'(release_put);
  assign load_kept = !head_valid && ring_waiting;
  assign read_next = next_pointer(ring_read);

  typedef struct packed {
    logic                    head_valid;
    logic [COUNT_BITS-1:0]   out_count;
    logic [COUNT_BITS-1:0]   released_count;
    logic [POINTER_BITS-1:0] ring_read;
    logic                    room;
    logic                    out_valid;
    logic                    out_next_valid;
  } grant_state_t;

  grant_state_t      granted;
  grant_state_t      kept;
  grant_state_t      selected;
  logic              granted_load;
  logic              kept_load;
  logic [BEHIND-1:0] granted_select;
  logic [BEHIND-1:0] kept_select;

  // room counts a staging read in flight, which already owns a place in the buffer
  always_comb begin
    granted.head_valid = ring_waiting;
    granted.out_count = count_next - 1'b1;
    granted.released_count = released_next - 1'b1;
    granted.ring_read = ring_waiting ? read_next : ring_read;
    granted.room = (count_next + COUNT_BITS'(staging_read)) <= COUNT_BITS'(OUT_ENTRIES);
    granted.out_valid = ring_waiting && (released_next > COUNT_BITS'(1));
    granted.out_next_valid = ring_waiting && (released_next > COUNT_BITS'(2));
    granted_load = ring_waiting;

    kept.head_valid = head_valid || ring_waiting;
    kept.out_count = count_next;
    kept.released_count = released_next;
    kept.ring_read = load_kept ? read_next : ring_read;
    kept.room = (count_next + COUNT_BITS'(staging_read)) < COUNT_BITS'(OUT_ENTRIES);
    kept.out_valid = (head_valid || ring_waiting) && (released_next != '0);
    kept.out_next_valid = (head_valid || ring_waiting) && (released_next > COUNT_BITS'(1));
    kept_load = load_kept;

    if (!rst_n) begin
      granted = '0;
      kept = '0;
      granted.room = 1'b1;
      kept.room = 1'b1;
      granted_load = 1'b0;
      kept_load = 1'b0;
    end

    granted_select = '0;
    granted_select[granted.ring_read] = 1'b1;
    kept_select = '0;
    kept_select[kept.ring_read] = 1'b1;
  end

  psu_slice_pick #(.WIDTH($bits(grant_state_t))) u_state_pick (
    .select (out_grant),
    .one    (granted),
    .zero   (kept),
    .picked (selected)
  );

  // the port registers are stored inverted because the kit's flops have a QN output only, which then
  // drives the pin without an inverter
  logic out_valid_n;
  logic out_next_valid_n;

  always_ff @(posedge clk) begin
    head_valid <= selected.head_valid;
    out_count <= selected.out_count;
    released_count <= selected.released_count;
    ring_read <= selected.ring_read;
    room <= selected.room;
    out_valid_n <= !selected.out_valid;
    out_next_valid_n <= !selected.out_next_valid;
  end

  assign out_valid = !out_valid_n;
  assign out_next_valid = !out_next_valid_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write <= '0;
      taken_ahead <= 7'd0;
    end else begin
      if (put_valid) begin
        ring_write <= next_pointer(ring_write);
      end
      taken_ahead <= taken_ahead + 7'(taken_increment) - 7'(release_put);
    end
  end

  // head register, in 17 groups: one for each data word and one for the mask and header
  // the head multiplexer selects by one-hot copies of the read pointer, one in each group, because a single
  // select net spanning 650 bits misses the period after routing. Synthesis keeps the copies apart
  // (select_copy), and each group has its own clock gate.
  logic              head_clk [17];
  logic [BEHIND-1:0] group_select [17];

  for (genvar g = 0; g < 17; g++) begin : g_select
    logic              load;
    logic [BEHIND-1:0] select_next;
    logic [BEHIND-1:0] select_copy;

    psu_slice_pick u_load_pick (
      .select (out_grant),
      .one    (granted_load),
      .zero   (kept_load),
      .picked (load)
    );

    psu_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (head_clk[g])
    );

    psu_slice_pick #(.WIDTH(BEHIND)) u_select_pick (
      .select (out_grant),
      .one    (granted_select),
      .zero   (kept_select),
      .picked (select_next)
    );

    always_ff @(posedge clk) begin
      select_copy <= select_next;
    end

    assign group_select[g] = select_copy;
  end

  logic [511:0] head_data;
  logic [15:0]  head_mask;
  logic [63:0]  head_header;

  always_comb begin
    head_data = '0;
    head_mask = '0;
    head_header = '0;
    for (int e = 0; e < BEHIND; e++) begin
      for (int w = 0; w < 16; w++) begin
        head_data[32*w +: 32] = head_data[32*w +: 32] | (ring_data[e][32*w +: 32] & {32{group_select[w][e]}});
      end
      head_mask = head_mask | (ring_mask[e] & {16{group_select[16][e]}});
      head_header = head_header | (ring_header[e] & {64{group_select[16][e]}});
    end
  end

  logic [511:0] out_data_n;
  logic [15:0]  head_mask_n;
  logic [63:0]  head_header_n;

  for (genvar w = 0; w < 16; w++) begin : g_head
    always_ff @(posedge head_clk[w]) begin
      out_data_n[32*w +: 32] <= ~head_data[32*w +: 32];
    end
  end

  always_ff @(posedge head_clk[16]) begin
    head_mask_n <= ~head_mask;
    head_header_n <= ~head_header;
  end

  assign out_data = ~out_data_n;

  // transmit format, four mask bits a word, kind 2'b01 and a line-aligned byte address
  for (genvar w = 0; w < 16; w++) begin : g_mask
    assign out_mask[4*w +: 4] = {4{!head_mask_n[w]}};
  end

  assign out_header = {2'b01, ~head_header_n[63:11], 6'd0, ~head_header_n[10:0]};

  assign busy = (out_count != '0);

endmodule
