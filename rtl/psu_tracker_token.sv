module psu_tracker_token (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] need,
  output logic [7:0]  grant,
  output logic [15:0] token
);

  logic [7:0]  allow;
  logic [15:0] port;

  logic [2:0] first;
  logic [2:0] first_next;
  // packed, so that synthesis keeps each bit as a register of its own name
  // rather than folding the rows into a memory of wider words
  logic [7:0][7:0] order;
  logic [7:0] any;
  logic [7:0] both;
  logic [7:0] one_ahead;
  logic [7:0] two_ahead;
  logic [7:0] denied;
  logic [7:0] denied_last;

  // two pending-fire set ports, so at most two halves that can fire leave
  // the bank queues in one cycle. The tokens are granted a cycle ahead, for
  // the head that each bank will have. Banks are served in turn from the
  // first one turned away, which is served first two cycles later. A bank
  // needs to know only whether one, or two, halves are asked for ahead of it.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      any[b] = need[2*b] || need[2*b+1];
      both[b] = need[2*b] && need[2*b+1];
    end
    for (int b = 0; b < 8; b++) begin
      logic [7:0] ahead;
      ahead = order[b] & any;
      one_ahead[b] = ahead != '0;
      two_ahead[b] = (ahead & both) != '0;
      for (int j = 0; j < 8; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          if (ahead[j] && ahead[k]) begin
            two_ahead[b] = 1'b1;
          end
        end
      end
      allow[b] = both[b] ? !one_ahead[b] : !two_ahead[b];
      denied[b] = any[b] && !allow[b];
      port[2*b] = one_ahead[b];
      port[2*b+1] = one_ahead[b] || need[2*b];
    end
  end

  always_ff @(posedge clk) begin
    token <= port;
  end

  // the order of the banks, from the first one, is kept in registers, and
  // follows the banks turned away with a cycle of delay
  always_comb begin
    first_next = first;
    for (int i = 7; i >= 0; i--) begin
      if (denied_last[3'(i) + first]) begin
        first_next = 3'(i) + first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 3'd0;
      denied_last <= '0;
      grant <= '0;
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 8; j++) begin
          order[b][j] <= j < b;
        end
      end
    end else begin
      first <= first_next;
      denied_last <= denied;
      grant <= allow & any;
      for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 8; j++) begin
          order[b][j] <= j != b && ((3'(j) >= first_next) == (3'(b) >= first_next) ? j < b : 3'(j) >= first_next);
        end
      end
    end
  end

endmodule
