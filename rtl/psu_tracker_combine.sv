module psu_tracker_combine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  increment_valid,
  input  logic [43:0] port_id,
  input  logic [3:0]  arm_select,
  input  logic [1:0]  ack_valid,
  input  logic [21:0] ack_id,
  input  logic [9:0]  ack_count,
  input  logic        disarm_valid,
  input  logic [10:0] disarm_id,
  input  logic [15:0] room,

  output logic [3:0]  increment_take,
  output logic        arm_take,
  output logic [1:0]  ack_take,
  output logic        disarm_take,

  input  logic [1:0]  arm_port,
  output logic [1:0]  staged_port,
  output logic [7:0]  a_valid,
  output logic [7:0]  b_valid,
  output logic [15:0] a_need,
  output logic [15:0] b_need,
  output logic [143:0] a_group,
  output logic [143:0] b_group
);

  localparam int SOURCES = 7;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_ARM = 2'b01;
  localparam logic [1:0] OP_DISARM = 2'b10;

  logic [SOURCES-1:0] valid;
  logic [10:0]        id [SOURCES];
  logic [SOURCES-1:0] is_increment;
  logic [2:0]         waited [SOURCES];
  logic [SOURCES-1:0] same [SOURCES];
  logic [SOURCES-1:0] leader;
  logic [SOURCES-1:0] member [SOURCES];
  logic [7:0]         sum [SOURCES];
  logic [1:0]         op [SOURCES];
  logic [SOURCES-1:0] high;
  logic [SOURCES-1:0][SOURCES-1:0] older;
  logic [SOURCES-1:0] waiting;
  logic [1:0]         rank [SOURCES];
  logic [SOURCES-1:0] first;
  logic [1:0]         class_rank [SOURCES];
  logic [SOURCES-1:0] other_ahead;
  logic [SOURCES-1:0] leader_accept;
  logic [SOURCES-1:0] conflict;
  logic [SOURCES-1:0] staged;
  logic [2:0]         staged_bank [SOURCES];
  logic [SOURCES-1:0] staged_first;
  logic [17:0]        staged_group [SOURCES];
  logic [1:0]         group_need [SOURCES];
  logic [7:0]         next_a_valid;
  logic [7:0]         next_b_valid;
  logic [15:0]        next_a_need;
  logic [15:0]        next_b_need;
  logic [SOURCES-1:0] accept;
  logic [17:0]        group [SOURCES];
  logic [2:0]         increments [SOURCES];
  logic [5:0]         acks [SOURCES];

  // update ports, acknowledgment ports and disarm
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      valid[s] = increment_valid[s] || arm_select[s];
      id[s] = port_id[11*s +: 11];
      is_increment[s] = increment_valid[s];
    end
    for (int j = 0; j < 2; j++) begin
      valid[4+j] = ack_valid[j];
      id[4+j] = ack_id[11*j +: 11];
      is_increment[4+j] = 1'b0;
    end
    valid[6] = disarm_valid;
    id[6] = disarm_id;
    is_increment[6] = 1'b0;
  end

  // a group is all sources of one signal, led by the lowest source index
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int t = 0; t < SOURCES; t++) begin
        same[s][t] = valid[s] && valid[t] && id[s] == id[t];
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      leader[s] = valid[s];
      for (int t = 0; t < s; t++) begin
        if (same[t][s]) begin
          leader[s] = 1'b0;
        end
      end
      member[s] = same[s];
    end
  end

  // combined sum, operation and priority of each group
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      increments[s] = 3'd0;
      for (int t = 0; t < 4; t++) begin
        increments[s] = increments[s] + {2'b00, member[s][t] && is_increment[t]};
      end
      acks[s] = 6'd0;
      for (int j = 0; j < 2; j++) begin
        if (member[s][4+j]) begin
          acks[s] = acks[s] + {1'b0, ack_count[5*j +: 5]};
        end
      end
      sum[s] = {5'b00000, increments[s]} - {2'b00, acks[s]};
      op[s] = OP_NONE;
      for (int t = 0; t < 4; t++) begin
        if (member[s][t] && arm_select[t]) begin
          op[s] = OP_ARM;
        end
      end
      // the disarm of the same signal goes first, the arm waits
      if (member[s][6]) begin
        op[s] = OP_DISARM;
      end
      high[s] = waited[s] != 3'd0;
    end
  end

  // an arm never shares a group with the disarm of its own signal, so the
  // disarm goes and the arm waits for the next cycle
  always_comb begin
    conflict = '0;
    for (int t = 0; t < 4; t++) begin
      conflict[t] = arm_select[t] && same[t][6];
    end
  end

  // rank among the groups of one bank, in three classes: acknowledgments, arms
  // and disarms turned away seven cycles running, then increments, then the
  // other acknowledgments, arms and disarms. A bank takes at most two groups,
  // and room 3 means that it is empty. At most one group that no increment
  // leads enters a bank in a cycle. In the third class it enters only where a
  // free entry is left after it, because a bank cannot read past a head that
  // waits for its fire token when such a group stands behind it, and the
  // increment that a slice sends in the next cycle must still find room. The
  // first class bounds the wait of every other source whatever the increments
  // do. Within a class, the source that has waited longer goes first, and of
  // two that began to wait in one cycle the lower index. The age order keeps
  // sources that reach the first class together from serving one of them again
  // and again while the other waits for its bank.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      if (is_increment[s]) begin
        class_rank[s] = 2'd1;
      end else if (waited[s] == 3'd7) begin
        class_rank[s] = 2'd0;
      end else begin
        class_rank[s] = 2'd2;
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      logic [1:0] bank_room;
      logic [1:0] limit;

      rank[s] = 2'd0;
      other_ahead[s] = 1'b0;
      for (int t = 0; t < SOURCES; t++) begin
        if (t != s && leader[t] && id[t][2:0] == id[s][2:0]
            && (class_rank[t] < class_rank[s]
                || (class_rank[t] == class_rank[s]
                    && (high[t] && high[s] ? (t < s ? older[t][s] : !older[s][t])
                                           : high[t] || (!high[s] && t < s))))) begin
          if (!is_increment[t]) begin
            other_ahead[s] = 1'b1;
          end else if (rank[s] != 2'd2) begin
            rank[s] = rank[s] + 2'd1;
          end
        end
      end

      // only the first of the others can be accepted, so the rest take no room
      if (other_ahead[s] && rank[s] != 2'd2) begin
        rank[s] = rank[s] + 2'd1;
      end
      bank_room = room[2*id[s][2:0] +: 2];
      limit = bank_room == 2'd3 ? 2'd2 : bank_room;
      if (is_increment[s] || class_rank[s] == 2'd0) begin
        leader_accept[s] = leader[s] && rank[s] < limit && (is_increment[s] || !other_ahead[s]);
      end else begin
        leader_accept[s] = leader[s] && {1'b0, rank[s]} + 3'd1 < {1'b0, bank_room} && !other_ahead[s];
      end
      first[s] = rank[s] == 2'd0;
    end
    for (int s = 0; s < SOURCES; s++) begin
      accept[s] = 1'b0;
      for (int t = 0; t < SOURCES; t++) begin
        if (member[s][t] && leader_accept[t] && !conflict[s]) begin
          accept[s] = 1'b1;
        end
      end
    end
  end

  assign increment_take = accept[3:0] & increment_valid;
  assign arm_take = |(accept[3:0] & arm_select);
  assign ack_take = accept[5:4];
  assign disarm_take = accept[6];

  // group fields {op, delta, half, row}
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      group[s] = {op[s], sum[s], id[s][3], id[s][10:4]};
    end
  end

  // combining buffer of the accepted groups, each the first or the second
  // of its bank. The valid and token-need bits of each bank are registered
  // apart, because the bank's pop and the token requests depend on them.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      group_need[s][0] = !id[s][3] && (sum[s][7] || op[s] == OP_ARM);
      group_need[s][1] = id[s][3] && (sum[s][7] || op[s] == OP_ARM);
    end
    next_a_valid = '0;
    next_b_valid = '0;
    next_a_need = '0;
    next_b_need = '0;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (leader_accept[s] && id[s][2:0] == 3'(b)) begin
          if (first[s]) begin
            next_a_valid[b] = 1'b1;
            next_a_need[2*b +: 2] = next_a_need[2*b +: 2] | group_need[s];
          end else begin
            next_b_valid[b] = 1'b1;
            next_b_need[2*b +: 2] = next_b_need[2*b +: 2] | group_need[s];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
      a_valid <= '0;
      b_valid <= '0;
    end else begin
      staged <= leader_accept;
      a_valid <= next_a_valid;
      b_valid <= next_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_need <= next_a_need;
    b_need <= next_b_need;
  end

  always_ff @(posedge clk) begin
    staged_port <= arm_port;
    for (int s = 0; s < SOURCES; s++) begin
      staged_bank[s] <= id[s][2:0];
      staged_first[s] <= first[s];
      staged_group[s] <= group[s];
    end
  end

  always_comb begin
    a_group = '0;
    b_group = '0;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (staged[s] && staged_bank[s] == 3'(b)) begin
          if (staged_first[s]) begin
            a_group[18*b +: 18] = a_group[18*b +: 18] | staged_group[s];
          end else begin
            b_group[18*b +: 18] = b_group[18*b +: 18] | staged_group[s];
          end
        end
      end
    end
  end

  // consecutive cycles that each source was turned away, up to seven
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SOURCES; s++) begin
        waited[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (!valid[s] || accept[s]) begin
          waited[s] <= 3'd0;
        end else if (waited[s] != 3'd7) begin
          waited[s] <= waited[s] + 3'd1;
        end
      end
    end
  end

  // age order of the sources that wait, for each pair the lower index first
  // when both began to wait in the same cycle
  always_comb begin
    waiting = valid & ~accept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < SOURCES; t++) begin
        older[t] <= '0;
      end
    end else begin
      for (int t = 0; t < SOURCES; t++) begin
        for (int s = t + 1; s < SOURCES; s++) begin
          if (waiting[t] && waiting[s] && !(high[t] && high[s])) begin
            older[t][s] <= high[t] || !high[s];
          end
        end
      end
    end
  end

endmodule
