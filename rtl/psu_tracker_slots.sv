module psu_tracker_slots (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   arm_ready,
  input  logic [43:0]  port_id,
  input  logic [495:0] port_word,
  input  logic         table_busy,
  output logic [3:0]   arm_issue,
  output logic         arm_write,
  output logic [7:0]   arm_slot,
  output logic [123:0] arm_word,
  output logic [3:0]   arm_select,
  output logic [1:0]   arm_port,
  input  logic         arm_take,

  input  logic         taken_valid,
  input  logic [7:0]   taken_slot,
  input  logic [3:0]   free_request,
  input  logic [31:0]  free_slot,
  output logic [3:0]   free_done,

  output logic [7:0]   map_steal,
  output logic [7:0]   map_steal_next,
  output logic         map_write,
  output logic [7:0]   map_write_slot,
  output logic [10:0]  map_write_id
);

  logic [255:0] busy;
  logic         any_free;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         several_free;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   turn;
  logic [3:0]   arm_choice;
  logic [1:0]   choice_port;
  logic [7:0]   clear_slot;
  logic         arm_valid;
  logic         written;
  logic [7:0]   written_slot;

  logic         map_valid [4];
  logic [7:0]   map_slot [4];
  logic [10:0]  map_id [4];

  // lowest free slot
  psu_tracker_lowest #(
    .BITS (8)
  ) u_free (
    .request (~busy),
    .any     (any_free),
    .several (several_free),
    .index   (arm_slot)
  );

  // an arm is given its slot and its table word, ports in turn, when no
  // fire reads the table, and then waits in the arm register for the
  // combining stage
  always_comb begin
    arm_choice = '0;
    choice_port = turn;
    for (int i = 3; i >= 0; i--) begin
      if (arm_ready[2'(i) + turn]) begin
        arm_choice = '0;
        arm_choice[2'(i) + turn] = 1'b1;
        choice_port = 2'(i) + turn;
      end
    end
  end

  assign arm_write = arm_choice != '0 && any_free && !table_busy && !arm_valid;
  assign arm_issue = arm_write ? arm_choice : 4'b0000;
  assign arm_word = port_word[124*choice_port +: 124];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
      arm_valid <= 1'b0;
    end else begin
      if (arm_write) begin
        turn <= choice_port + 2'd1;
        arm_valid <= 1'b1;
      end else if (arm_take) begin
        arm_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm_write) begin
      arm_port <= choice_port;
    end
  end

  assign arm_select = arm_valid ? 4'b0001 << arm_port : 4'b0000;

  // one slot freed a cycle, a taken signal write before a refused arm. The
  // write frees its slot in the cycle after its grant, because the grant
  // arrives late in the cycle.
  always_comb begin
    free_done = '0;
    clear_slot = taken_slot;
    if (!taken_valid) begin
      for (int k = 3; k >= 0; k--) begin
        if (free_request[k]) begin
          free_done = '0;
          free_done[k] = 1'b1;
          clear_slot = free_slot[8*k +: 8];
        end
      end
    end
  end

  // the slot of an arm write is marked a cycle later, which is safe because
  // the arm register holds off the next arm write for that cycle, and keeps
  // the fires that block the arm write off the 256 busy flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= arm_write;
    end
  end

  always_ff @(posedge clk) begin
    written_slot <= arm_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      if (written) begin
        busy[written_slot] <= 1'b1;
      end
      if (taken_valid || free_done != '0) begin
        busy[clear_slot] <= 1'b0;
      end
    end
  end

  // slot map write. The steal two cycles after the arm write leaves no count
  // write in that bank two cycles later, when the map entry is written, and
  // the bank learns of the steal a cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        map_valid[i] <= 1'b0;
      end
    end else begin
      map_valid[0] <= arm_write;
      for (int i = 1; i < 4; i++) begin
        map_valid[i] <= map_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    map_slot[0] <= arm_slot;
    map_id[0] <= port_id[11*choice_port +: 11];
    for (int i = 1; i < 4; i++) begin
      map_slot[i] <= map_slot[i - 1];
      map_id[i] <= map_id[i - 1];
    end
  end

  // both steal selects are registered by bank, because they gate the bank
  // pops and the token requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_steal_next <= '0;
      map_steal <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        map_steal_next[b] <= arm_write && arm_slot[2:0] == 3'(b);
      end
      map_steal <= map_steal_next;
    end
  end

  assign map_write = map_valid[3];
  assign map_write_slot = map_slot[3];
  assign map_write_id = map_id[3];

endmodule
