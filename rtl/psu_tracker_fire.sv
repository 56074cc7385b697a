module psu_tracker_fire (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  bank_fire,
  input  logic [15:0]  bank_token,
  input  logic [127:0] bank_slot,

  output logic         table_busy,
  input  logic         arm_write,
  input  logic [7:0]   arm_slot,
  input  logic [123:0] arm_word,

  output logic         sig_valid,
  output logic         sig_next_valid,
  output logic [63:0]  sig_data,
  output logic [71:0]  sig_header,
  input  logic         sig_grant,
  output logic         taken_valid,
  output logic [7:0]   taken_slot,

  output logic [7:0]   map_read,
  output logic [7:0]   map_read_next,
  output logic [4:0]   map_read_row,
  input  logic [7:0]   map_valid,
  input  logic [87:0]  map_id,
  output logic         disarm_valid,
  output logic [10:0]  disarm_id,
  input  logic         disarm_take
);

  localparam int POOL = 4;

  logic         fresh_valid [2];
  logic [7:0]   fresh_slot [2];
  logic [255:0] pending;
  logic         any_pending;
  logic         pending_found;
  logic         pending_several;
  logic         clear_lowest;
  logic         set_any;
  logic [7:0]   pending_slot;
  logic         room;
  logic         fire_read;
  logic [7:0]   read_slot;
  logic [1:0]   pick;
  logic [255:0] set_mask;
  logic [255:0] clear_mask;
  logic [2:0]   pool;

  logic         read_valid;
  logic [7:0]   read_valid_slot;
  // the top four bits of a table word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] table_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         head_valid;
  logic [123:0] head_word_n;
  logic [7:0]   head_slot;
  logic         next_valid;
  logic [123:0] next_word_n;
  logic         head_valid_next;
  logic         next_valid_next;
  logic         sig_valid_n;
  logic         sig_next_valid_n;
  logic [7:0]   next_slot;
  logic         keep_head;
  logic         head_load;
  logic         next_load;
  logic         head_clock;
  logic         next_clock;

  logic         map_early;
  logic [7:0]   map_early_slot;

  logic [10:0]  disarm [POOL];
  logic [10:0]  disarm_next [POOL];
  logic [2:0]   disarm_count;
  logic [2:0]   disarm_count_next;
  logic         disarm_taken_next;
  logic         disarm_push;
  logic [10:0]  disarm_push_id;
  logic [2:0]   disarm_position;
  logic         disarm_taken;

  // fires of this cycle, at most one on each set port
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      fresh_valid[t] = 1'b0;
      fresh_slot[t] = 8'd0;
      for (int i = 0; i < 16; i++) begin
        if (bank_fire[i] && bank_token[i] == 1'(t)) begin
          fresh_valid[t] = 1'b1;
          fresh_slot[t] = fresh_slot[t] | bank_slot[8*i +: 8];
        end
      end
    end
  end

  // lowest pending slot. Whether any is pending is kept in its own register,
  // so that the arm write that waits for it sees it early in the cycle.
  psu_tracker_lowest #(
    .BITS (8)
  ) u_pending (
    .request (pending),
    .any     (pending_found),
    .several (pending_several),
    .index   (pending_slot)
  );

  // a table read needs a place in the output buffer and in the pool of
  // writes whose disarm has not yet entered its bank queue. A grant in this
  // cycle is not counted, to keep the arm write path short.
  assign room = {1'b0, head_valid} + {1'b0, next_valid} + {1'b0, read_valid} <= 2'd1
                && pool < 3'(POOL);

  always_comb begin
    pick = 2'd0;
    read_slot = pending_slot;
    if (fresh_valid[0]) begin
      pick = 2'd1;
      read_slot = fresh_slot[0];
    end else if (fresh_valid[1]) begin
      pick = 2'd2;
      read_slot = fresh_slot[1];
    end
  end

  assign fire_read = room && (fresh_valid[0] || fresh_valid[1] || any_pending);
  assign table_busy = fire_read;

  // pending-fire bits of the fires that are not read at once
  assign set_any = (fresh_valid[0] && !(fire_read && pick == 2'd1))
                   || (fresh_valid[1] && !(fire_read && pick == 2'd2));
  assign clear_lowest = fire_read && pick == 2'd0 && pending_found;

  always_comb begin
    set_mask = '0;
    clear_mask = '0;
    if (fresh_valid[0] && !(fire_read && pick == 2'd1)) begin
      set_mask[fresh_slot[0]] = 1'b1;
    end
    if (fresh_valid[1] && !(fire_read && pick == 2'd2)) begin
      set_mask[fresh_slot[1]] = 1'b1;
    end
    if (clear_lowest) begin
      clear_mask[pending_slot] = 1'b1;
    end
  end

  // whether any bit stays pending is found without the 256-bit masks, so the
  // fires of this cycle reach the register through a few gates only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      any_pending <= 1'b0;
    end else begin
      pending <= (pending & ~clear_mask) | set_mask;
      any_pending <= set_any || (clear_lowest ? pending_several : pending_found);
    end
  end

  // armed table, written by an arm when no fire reads it
  psu_sram_256x128 u_table (
    .clk   (clk),
    .ce    (fire_read || arm_write),
    .we    (!fire_read),
    .addr  (fire_read ? read_slot : arm_slot),
    .wdata ({4'd0, arm_word}),
    .rdata (table_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fire_read;
    end
  end

  always_ff @(posedge clk) begin
    read_valid_slot <= read_slot;
  end

  // output buffer of head and next, loaded straight from the table output
  assign keep_head = head_valid && !sig_grant;
  assign head_load = !keep_head && (next_valid || read_valid);
  assign next_load = read_valid && (keep_head ? !next_valid : next_valid);

  assign head_valid_next = keep_head || next_valid || read_valid;
  assign next_valid_next = keep_head ? next_valid || read_valid : next_valid && read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      next_valid <= next_valid_next;
    end
  end

  // the pins have copies of their own, and these and the two entries are
  // stored inverted, so that the kit's inverting flop outputs drive the pins
  // with no gate between
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sig_valid_n <= 1'b1;
      sig_next_valid_n <= 1'b1;
    end else begin
      sig_valid_n <= !head_valid_next;
      sig_next_valid_n <= !next_valid_next;
    end
  end

  // the two entries are wide and loaded only for a signal write
  psu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  psu_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge head_clock) begin
    if (next_valid) begin
      head_word_n <= next_word_n;
      head_slot <= next_slot;
    end else begin
      head_word_n <= ~table_data[123:0];
      head_slot <= read_valid_slot;
    end
  end

  always_ff @(posedge next_clock) begin
    next_word_n <= ~table_data[123:0];
    next_slot <= read_valid_slot;
  end

  assign sig_valid = !sig_valid_n;
  assign sig_next_valid = !sig_next_valid_n;
  assign sig_data = ~head_word_n[123:60];
  assign sig_header = {2'b10, ~head_word_n[59:48], ~head_word_n[47:4], 3'b000, 7'd0, ~head_word_n[3:0]};

  // slot map read of a taken write, in the bank that holds its map entry.
  // The bank learns of it a cycle ahead, so that it asks for no token then.
  // Both bank selects are registered, because they gate the bank pops and
  // the token requests.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_early <= 1'b0;
      map_read_next <= '0;
      map_read <= '0;
    end else begin
      map_early <= sig_grant && head_valid;
      for (int b = 0; b < 8; b++) begin
        map_read_next[b] <= sig_grant && head_valid && head_slot[2:0] == 3'(b);
      end
      map_read <= map_read_next;
    end
  end

  always_ff @(posedge clk) begin
    map_early_slot <= head_slot;
    map_read_row <= map_early_slot[7:3];
  end

  assign taken_valid = map_early;
  assign taken_slot = map_early_slot;

  // disarms wait here for room in their bank queue
  always_comb begin
    disarm_push = map_valid != '0;
    disarm_push_id = '0;
    for (int b = 0; b < 8; b++) begin
      if (map_valid[b]) begin
        disarm_push_id = disarm_push_id | map_id[11*b +: 11];
      end
    end
  end

  // a disarm taken in the last cycle leaves at this edge, and the head
  // registers already hold the next one
  assign disarm_position = disarm_count - {2'b00, disarm_taken};
  assign disarm_count_next = disarm_position + {2'b00, disarm_push};
  assign disarm_taken_next = disarm_valid && disarm_take;

  always_comb begin
    for (int i = 0; i < POOL; i++) begin
      if (disarm_push && disarm_position == 3'(i)) begin
        disarm_next[i] = disarm_push_id;
      end else if (disarm_taken && i < POOL - 1) begin
        disarm_next[i] = disarm[i + 1];
      end else begin
        disarm_next[i] = disarm[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    disarm <= disarm_next;
    disarm_id <= disarm_taken_next ? disarm_next[1] : disarm_next[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disarm_count <= 3'd0;
      disarm_taken <= 1'b0;
      disarm_valid <= 1'b0;
      pool <= 3'd0;
    end else begin
      disarm_count <= disarm_count_next;
      disarm_taken <= disarm_taken_next;
      disarm_valid <= disarm_count_next > {2'b00, disarm_taken_next};
      pool <= pool + {2'b00, fire_read} - {2'b00, disarm_take};
    end
  end

endmodule
