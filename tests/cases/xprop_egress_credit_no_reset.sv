module psu_top_egress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tx_credit,
  input  logic [3:0]    put_valid,
  input  logic [3:0]    put_next_valid,
  input  logic [2047:0] put_data,
  input  logic [255:0]  put_mask,
  input  logic [287:0]  put_header,
  output logic [3:0]    put_grant,
  input  logic          signal_valid,
  input  logic          signal_next_valid,
  input  logic [63:0]   signal_data,
  input  logic [71:0]   signal_header,
  output logic          signal_grant,
  output logic          tx_valid,
  output logic [511:0]  tx_data,
  output logic [63:0]   tx_mask,
  output logic [71:0]   tx_header
);

  logic [7:0]   credit_count;
  logic         credit_available;
  logic [1:0]   last_slice;
  logic [1:0]   position [4];
  logic [3:0]   ahead [4];
  logic         signal_eligible;
  logic [3:0]   put_eligible;
  logic [3:0]   put_won;
  logic         signal_grant_next;
  logic [3:0]   put_grant_next;
  logic         granted;
  logic         signal_select;
  logic [3:0]   put_select;
  logic [511:0] head_data;
  logic [63:0]  head_mask;
  logic [71:0]  head_header;

  // stream rule: a source granted in this cycle needs a second entry
  assign signal_eligible = signal_grant ? signal_next_valid : signal_valid;
  assign put_eligible = (put_grant & put_next_valid) | (~put_grant & put_valid);

  // round robin order from registers only, because the valids arrive late over long wires
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      position[slice] = 2'(slice) - last_slice - 2'd1;
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int other = 0; other < 4; other++) begin
        ahead[slice][other] = position[other] < position[slice];
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      put_won[slice] = put_eligible[slice] & ~|(put_eligible & ahead[slice]);
    end
  end

  // the counter is charged one cycle after the decision, from the grant registers, so the late
  // valids never reach it; the grant in flight is subtracted here instead
  assign granted = signal_grant | (|put_grant);
  assign credit_available = granted ? credit_count > 8'd1 : credit_count != 8'd0;

  // signal writes ahead of puts
  assign signal_grant_next = credit_available & signal_eligible;
  assign put_grant_next = put_won & {4{credit_available & ~signal_eligible}};

  always_ff @(posedge clk) begin
    credit_count <= credit_count + 8'(tx_credit) - 8'(granted);
    if (!rst_n) begin
      last_slice <= 2'd0;
      tx_valid <= 1'b0;
    end else begin
      if (|put_grant_next) begin
        last_slice <= {put_grant_next[3] | put_grant_next[2], put_grant_next[3] | put_grant_next[1]};
      end
      tx_valid <= granted;
    end
  end

  // the transmit multiplexer gets its own copy of the grants, so the grants fed back into the
  // decision do not carry the 650 select loads; keep stops synthesis from merging the copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      signal_grant <= 1'b0;
      put_grant <= 4'b0000;
    end else begin
      signal_grant <= signal_grant_next;
      put_grant <= put_grant_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      signal_select <= 1'b0;
      put_select <= 4'b0000;
    end else begin
      signal_select <= signal_grant_next;
      put_select <= put_grant_next;
    end
  end

  // head of the granted source, zero when nothing is granted
  always_comb begin
    head_data = {448'b0, signal_data} & {512{signal_select}};
    head_mask = 64'hff & {64{signal_select}};
    head_header = signal_header & {72{signal_select}};
    for (int slice = 0; slice < 4; slice++) begin
      head_data = head_data | (put_data[512*slice +: 512] & {512{put_select[slice]}});
      head_mask = head_mask | (put_mask[64*slice +: 64] & {64{put_select[slice]}});
      head_header = head_header | (put_header[72*slice +: 72] & {72{put_select[slice]}});
    end
  end

  always_ff @(posedge clk) begin
    tx_data <= head_data;
    tx_mask <= head_mask;
    tx_header <= head_header;
  end

endmodule
