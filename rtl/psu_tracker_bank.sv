module psu_tracker_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep,
  input  logic [6:0]  sweep_row,

  input  logic        a_valid,
  input  logic [1:0]  a_need,
  input  logic [17:0] a_group,
  input  logic        b_valid,
  input  logic [1:0]  b_need,
  input  logic [17:0] b_group,
  input  logic [1:0]  arm_port,
  output logic [1:0]  room,

  output logic [1:0]  need,
  input  logic        grant,
  input  logic [1:0]  token,

  input  logic        map_read,
  input  logic        map_steal,
  input  logic        steal_next,
  input  logic [4:0]  map_read_row,
  input  logic        map_write,
  input  logic [4:0]  map_write_row,
  input  logic [10:0] map_write_id,
  output logic        map_valid,
  output logic [10:0] map_id,

  input  logic [31:0] arm_slots,
  output logic [1:0]  fire,
  output logic [1:0]  fire_token,
  output logic [15:0] fire_slot,
  output logic [1:0]  underflow,
  output logic [6:0]  underflow_row,
  output logic        answer_valid,
  output logic        answer_accept,
  output logic [1:0]  answer_port
);

  localparam int DEPTH = 3;

  localparam logic [1:0] OP_ARM = 2'b01;
  localparam logic [1:0] OP_DISARM = 2'b10;
  localparam logic [1:0] OP_CLEAR = 2'b11;

  // bank queue, oldest at index 0
  logic        queue_valid [DEPTH];
  logic [6:0]  queue_row [DEPTH];
  logic [8:0]  queue_delta [DEPTH][2];
  logic [1:0]  queue_op [DEPTH];
  logic        queue_half [DEPTH];
  logic [1:0]  queue_port [DEPTH];
  logic [1:0]  queue_need [DEPTH];
  logic        queue_other;

  logic        head_from_queue;
  logic        head_valid;
  logic [6:0]  head_row;
  logic [8:0]  head_delta [2];
  logic [1:0]  head_op;
  logic        head_half;
  logic [1:0]  head_port;
  logic [1:0]  head_need;
  logic        stolen;
  logic        head_waits;
  logic        pass;
  logic        pop_ready;
  logic        pop;
  logic        pop_head;
  logic        pop_second;
  logic        pop_queue;
  logic        drop_second;
  logic        a_insert;
  logic        b_insert;
  logic [6:0]  next_row [DEPTH];
  logic        next_half [DEPTH];

  // group sent to the read
  logic [6:0]  pop_row;
  logic [8:0]  pop_delta [2];
  logic [1:0]  pop_op;
  logic        pop_half;
  logic [1:0]  pop_port;

  // new groups
  logic        new_valid [2];
  logic [6:0]  new_row [2];
  logic        new_half [2];
  logic [8:0]  new_delta [2];
  logic [1:0]  new_op [2];
  logic [1:0]  new_need [2];

  // queue update
  logic        shift_valid [DEPTH];
  logic [6:0]  shift_row [DEPTH];
  logic [8:0]  shift_delta [DEPTH][2];
  logic [1:0]  shift_op [DEPTH];
  logic        shift_half [DEPTH];
  logic [1:0]  shift_port [DEPTH];
  logic [1:0]  shift_need [DEPTH];
  logic [1:0]  count;
  logic [2:0]  free;
  logic [1:0]  shift_count;

  // read, execute and write stages
  logic        read_valid;
  logic [6:0]  read_row;
  logic [8:0]  read_delta [2];
  logic [1:0]  read_op;
  logic        read_half;
  logic [1:0]  read_port;
  logic [1:0]  read_token;
  logic        read_map;

  // the top bit of the word is a spare bit, written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        execute_valid;
  logic [6:0]  execute_row;
  logic [8:0]  execute_delta [2];
  logic [1:0]  execute_op;
  logic        execute_half;
  logic [1:0]  execute_port;
  logic [1:0]  execute_token;
  logic        execute_map;
  logic [2:1]  execute_match;
  logic [1:0]  execute_count_write;
  logic [1:0]  execute_slot_write;
  logic [62:0] read_data;

  logic [6:0]  result_row;
  logic [51:0] result_data;
  logic        result_valid;
  logic [51:0] result_2_data;

  logic [51:0] base;
  logic [51:0] result;
  logic [1:0]  result_fire;
  logic [1:0]  result_underflow;
  logic        result_accept;
  logic [7:0]  arm_slot;

  logic [63:0] write_word;
  logic [63:0] write_mask;
  logic [6:0]  write_address;

  // combining buffer entries A and B of this bank
  assign new_valid[0] = a_valid;
  assign new_valid[1] = b_valid;
  assign new_need[0] = a_need;
  assign new_need[1] = b_need;
  for (genvar n = 0; n < 2; n++) begin : g_new
    logic [17:0] group;
    assign group = n == 0 ? a_group : b_group;
    assign new_row[n] = group[6:0];
    assign new_half[n] = group[7];
    assign new_delta[n] = {group[15], group[15:8]};
    assign new_op[n] = group[17:16];
  end

  always_comb begin
    count = 2'd0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + {1'b0, queue_valid[i]};
    end
  end

  // head from the queue, or from combining buffer entry A when the queue is empty
  assign head_from_queue = queue_valid[0];
  assign head_valid = head_from_queue || new_valid[0];

  always_comb begin
    if (head_from_queue) begin
      head_row = queue_row[0];
      head_delta = queue_delta[0];
      head_op = queue_op[0];
      head_half = queue_half[0];
      head_port = queue_port[0];
    end else begin
      head_row = new_row[0];
      head_delta[0] = new_half[0] ? 9'd0 : new_delta[0];
      head_delta[1] = new_half[0] ? new_delta[0] : 9'd0;
      head_op = new_op[0];
      head_half = new_half[0];
      head_port = arm_port;
    end
  end

  assign head_need = head_from_queue ? queue_need[0] : new_need[0];

  // a map read or a map steal takes the read port, and so leaves no count
  // write in this bank two cycles later for a map write. A head that can
  // fire pops only with tokens that the arbiter granted in the cycle before,
  // for the head it would have now.
  assign stolen = map_read || map_steal;
  assign head_waits = head_need != 2'b00 && !grant;
  assign pop_head = head_valid && !stolen && !head_waits && !sweep;

  // while the head waits for tokens, the entry behind it is read instead if
  // it needs none, is a plain count update and names another signal, so
  // that an acknowledgment waiting for its token holds up no increment. The
  // signal test is registered with the queue, to keep the group fields off
  // the room.
  assign pass = head_from_queue && head_waits && queue_valid[1] && queue_need[1] == 2'b00
                && queue_op[1] == 2'b00 && queue_other;
  assign pop_ready = head_valid && !stolen && (!head_waits || pass);
  assign pop = pop_ready && !sweep;
  assign pop_second = pop && head_waits;
  assign pop_queue = pop_head && head_from_queue;
  assign drop_second = pop_second;
  assign a_insert = new_valid[0] && !(pop_head && !head_from_queue);
  assign b_insert = new_valid[1];

  always_comb begin
    if (head_waits) begin
      pop_row = queue_row[1];
      pop_delta = queue_delta[1];
      pop_op = queue_op[1];
      pop_half = queue_half[1];
      pop_port = queue_port[1];
    end else begin
      pop_row = head_row;
      pop_delta = head_delta;
      pop_op = head_op;
      pop_half = head_half;
      pop_port = head_port;
    end
  end

  // head of the next cycle, and the tokens that it asks for
  always_comb begin
    logic       next_valid;
    logic [1:0] next_need;

    if (pop_queue ? queue_valid[1] : queue_valid[0]) begin
      next_valid = 1'b1;
      next_need = pop_queue ? queue_need[1] : queue_need[0];
    end else begin
      next_valid = a_insert || (pop_head && !head_from_queue && new_valid[1]);
      next_need = a_insert ? new_need[0] : new_need[1];
    end
    need = next_valid && !steal_next && !sweep ? next_need : 2'b00;
  end

  // free entries in the next cycle, counting the groups of this cycle as
  // entering the queue, where 3 tells the combining stage that the bank is
  // empty. The sweep is left out, which keeps its wide fanout off the
  // combining stage, because no group can reach a bank before the sweep has
  // ended.
  assign free = 3'(DEPTH) - {1'b0, count} - {2'b00, new_valid[0]} - {2'b00, new_valid[1]} + {2'b00, pop_ready};
  assign room = free[2] ? 2'd0 : free[1:0];

  // queue after the pop, which removes the head or the entry behind it
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic removed;

      removed = pop_queue || (drop_second && i >= 1);
      if (removed && i < DEPTH - 1) begin
        shift_valid[i] = queue_valid[i + 1];
        shift_row[i] = queue_row[i + 1];
        shift_delta[i] = queue_delta[i + 1];
        shift_op[i] = queue_op[i + 1];
        shift_half[i] = queue_half[i + 1];
        shift_port[i] = queue_port[i + 1];
        shift_need[i] = queue_need[i + 1];
      end else begin
        shift_valid[i] = queue_valid[i] && !removed;
        shift_row[i] = queue_row[i];
        shift_delta[i] = queue_delta[i];
        shift_op[i] = queue_op[i];
        shift_half[i] = queue_half[i];
        shift_port[i] = queue_port[i];
        shift_need[i] = queue_need[i];
      end
    end
    shift_count = count - {1'b0, pop_queue} - {1'b0, drop_second};
  end

  // signal of the first two entries after this edge
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_row[i] = shift_row[i];
      next_half[i] = shift_half[i];
      if (a_insert && shift_count == 2'(i)) begin
        next_row[i] = new_row[0];
        next_half[i] = new_half[0];
      end
      if (b_insert && shift_count + {1'b0, a_insert} == 2'(i)) begin
        next_row[i] = new_row[1];
        next_half[i] = new_half[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_other <= !(next_row[1] == next_row[0] && next_half[1] == next_half[0]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_row[i] <= shift_row[i];
      queue_delta[i] <= shift_delta[i];
      queue_op[i] <= shift_op[i];
      queue_half[i] <= shift_half[i];
      queue_port[i] <= shift_port[i];
      queue_need[i] <= shift_need[i];
      for (int n = 0; n < 2; n++) begin
        if ((n == 0 ? a_insert : b_insert)
            && shift_count + (n == 1 ? {1'b0, a_insert} : 2'd0) == 2'(i)) begin
          queue_row[i] <= new_row[n];
          queue_delta[i][0] <= new_half[n] ? 9'd0 : new_delta[n];
          queue_delta[i][1] <= new_half[n] ? new_delta[n] : 9'd0;
          queue_op[i] <= new_op[n];
          queue_half[i] <= new_half[n];
          queue_port[i] <= arm_port;
          queue_need[i] <= new_need[n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_valid[i] <= shift_valid[i]
                          || (a_insert && shift_count == 2'(i))
                          || (b_insert && shift_count + {1'b0, a_insert} == 2'(i));
      end
    end
  end

  // read
  psu_rf_128x64 u_bank (
    .clk   (clk),
    .ren   (pop || map_read),
    .raddr (map_read ? {2'b00, map_read_row} : pop_row),
    .rdata (macro_data),
    .wen   (execute_valid || map_write),
    .waddr (write_address),
    .wdata (write_word),
    .wmask (write_mask)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_map <= 1'b0;
    end else begin
      read_valid <= pop || sweep;
      read_map <= map_read && !sweep;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= sweep ? sweep_row : pop_row;
    read_delta <= pop_delta;
    read_op <= sweep ? OP_CLEAR : pop_op;
    read_half <= pop_half;
    read_port <= pop_port;
    read_token <= token;
  end

  // read-data register, and the two results that the read could not see,
  // the one being computed and the one written at the edge of the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
      execute_map <= 1'b0;
    end else begin
      execute_valid <= read_valid;
      execute_map <= read_map;
    end
  end

  always_ff @(posedge clk) begin
    execute_row <= read_row;
    execute_delta <= read_delta;
    execute_op <= read_op;
    execute_half <= read_half;
    execute_port <= read_port;
    execute_token <= read_token;
    execute_match[1] <= execute_valid && execute_row == read_row;
    execute_match[2] <= result_valid && result_row == read_row;
    read_data <= macro_data[62:0];
  end

  // the count and slot fields are written only when the update can change
  // them, and each has its own mask register, because one register cannot
  // drive all 52 count mask pins in time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_count_write <= 2'b00;
      execute_slot_write <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        execute_count_write[h] <= read_valid && (read_op == OP_CLEAR || read_delta[h] != 9'd0);
        execute_slot_write[h] <= read_valid && (read_op == OP_CLEAR || (read_op == OP_ARM && read_half == 1'(h)));
      end
    end
  end

  // add, zero test and bypass, and the write of the result
  always_comb begin
    if (execute_match[1]) begin
      base = result_data;
    end else if (execute_match[2]) begin
      base = result_2_data;
    end else begin
      base = {read_data[57:32], read_data[25:0]};
    end
  end

  assign arm_slot = arm_slots[8*execute_port +: 8];

  always_comb begin
    result_accept = 1'b0;
    for (int h = 0; h < 2; h++) begin
      logic [15:0] count_in;
      logic        armed;
      logic        fired;
      logic [7:0]  slot;
      logic [9:0]  low;
      logic [7:0]  high;
      logic [15:0] sum;
      logic [15:0] cancel;
      logic        below;
      logic        zero;
      logic        arm_here;
      logic        disarm_here;
      logic        accept;
      logic        clear;

      count_in = base[26*h +: 16];
      armed = base[26*h + 16];
      fired = base[26*h + 17];
      slot = base[26*h + 18 +: 8];

      // carry select: the low nine bits are added while the upper seven are
      // prepared one up and one down, because this add closes the count loop
      low = {1'b0, count_in[8:0]} + {1'b0, execute_delta[h]};
      case ({low[9], execute_delta[h][8]})
        2'b10: high = {1'b0, count_in[15:9]} + 8'd1;
        2'b01: high = {1'b0, count_in[15:9]} - 8'd1;
        default: high = {1'b0, count_in[15:9]};
      endcase
      sum = {high[6:0], low[8:0]};
      below = high[7];

      // the zero test compares the count with the negated delta, which is
      // ready before the bypass, rather than waiting for the sum
      cancel = -{{7{execute_delta[h][8]}}, execute_delta[h]};
      zero = below || count_in == cancel;
      arm_here = execute_op == OP_ARM && execute_half == 1'(h);
      disarm_here = execute_op == OP_DISARM && execute_half == 1'(h);
      accept = arm_here && !armed;
      clear = execute_op == OP_CLEAR;

      result[26*h +: 16] = below || clear ? 16'd0 : sum;
      result[26*h + 16] = !disarm_here && !clear && (armed || accept);
      result[26*h + 17] = !disarm_here && !clear && (accept ? zero : fired || (armed && zero));
      result[26*h + 18 +: 8] = clear ? 8'd0 : accept ? arm_slot : slot;
      result_fire[h] = accept ? zero : armed && !fired && zero && !disarm_here && !clear;
      result_underflow[h] = below && !clear;
      if (accept) begin
        result_accept = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      fire <= 2'b00;
      underflow <= 2'b00;
      answer_valid <= 1'b0;
      map_valid <= 1'b0;
    end else begin
      result_valid <= execute_valid;
      fire <= execute_valid ? result_fire : 2'b00;
      underflow <= execute_valid ? result_underflow : 2'b00;
      answer_valid <= execute_valid && execute_op == OP_ARM;
      map_valid <= execute_map;
    end
  end

  always_ff @(posedge clk) begin
    result_row <= execute_row;
    result_data <= result;
    result_2_data <= result_data;
    fire_token <= execute_token;
    answer_accept <= result_accept;
    answer_port <= execute_port;
    map_id <= {read_data[62:58], read_data[31:26]};
  end

  assign fire_slot = {result_data[51:44], result_data[25:18]};
  assign underflow_row = result_row;

  // a count entry is {slot, fired, armed, count} in the low 26 bits of its
  // half, and the top 6 bits of each half in rows 0 to 31 hold the slot map.
  // A count write and a map write never meet, so the word carries both and
  // the mask picks the fields.
  assign write_address = execute_valid ? execute_row : {2'b00, map_write_row};
  assign write_word = {1'b0, map_write_id[10:6], result[51:26], map_write_id[5:0], result[25:0]};

  for (genvar h = 0; h < 2; h++) begin : g_mask
    assign write_mask[32*h +: 16] = {16{execute_count_write[h]}};
    assign write_mask[32*h + 16 +: 2] = {2{execute_valid}};
    assign write_mask[32*h + 18 +: 8] = {8{execute_slot_write[h]}};
    assign write_mask[32*h + 26 +: 6] = {6{map_write}};
  end

endmodule
