module psu_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [3:0]   upd_valid,
  input  logic [7:0]   upd_kind,
  input  logic [143:0] upd_data,
  output logic [3:0]   upd_taken,

  input  logic [1:0]   ack_valid,
  output logic [1:0]   ack_ready,
  input  logic [31:0]  ack_data,

  output logic         sig_valid,
  output logic         sig_next_valid,
  output logic [63:0]  sig_data,
  output logic [71:0]  sig_header,
  input  logic         sig_grant,

  output logic         sts_ready,
  output logic         sts_underflow,
  output logic [10:0]  sts_underflow_id,
  input  logic         cfg_underflow_clear
);

  // count sweep after reset
  logic         sweeping;
  logic [6:0]   sweep_row;
  logic         sweep_last;

  // update and acknowledgment ports
  logic [43:0]  port_id;
  logic [3:0]   increment_valid;
  logic [3:0]   arm_ready;
  logic [495:0] port_word;
  logic [31:0]  port_slot;
  logic [3:0]   answer_valid;
  logic [3:0]   answer_accept;
  logic [3:0]   free_request;
  logic [3:0]   free_done;
  logic [1:0]   ack_head_valid;
  logic [21:0]  ack_head_id;
  logic [9:0]   ack_head_count;

  // combining stage
  logic [3:0]   increment_take;
  logic         arm_take;
  logic [1:0]   ack_take;
  logic         disarm_take;
  logic [7:0]   a_valid;
  logic [7:0]   b_valid;
  logic [15:0]  a_need;
  logic [15:0]  b_need;
  logic [143:0] a_group;
  logic [143:0] b_group;
  logic [15:0]  room;

  // arms and slots
  logic [3:0]   arm_issue;
  logic [3:0]   arm_select;
  logic [1:0]   arm_port;
  logic [1:0]   staged_port;
  logic         arm_write;
  logic [7:0]   arm_slot;
  logic [123:0] arm_word;
  logic [7:0]   map_steal;
  logic [7:0]   map_steal_next;
  logic         map_write;
  logic [7:0]   map_write_slot;
  logic [10:0]  map_write_id;

  // banks
  logic [15:0]  need;
  logic [7:0]   grant;
  logic [15:0]  token;
  logic [15:0]  bank_fire;
  logic [15:0]  bank_token;
  logic [127:0] bank_slot;
  logic [15:0]  bank_underflow;
  logic [55:0]  bank_underflow_row;
  logic [7:0]   bank_answer_valid;
  logic [7:0]   bank_answer_accept;
  logic [15:0]  bank_answer_port;
  logic [7:0]   map_read;
  logic [7:0]   map_read_next;
  logic [4:0]   map_read_row;
  logic [7:0]   map_valid;
  logic [87:0]  map_id;

  // fire logic
  logic         table_busy;
  logic         taken_valid;
  logic [7:0]   taken_slot;
  logic         disarm_valid;
  logic [10:0]  disarm_id;

  // underflow
  logic         underflow_any;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         underflow_several;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   underflow_source;
  logic [10:0]  underflow_first;

  // scan chains are stitched into the netlist, after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = 4'b0000;

  // count sweep, one row of every bank a cycle
  assign sweep_last = sweeping && sweep_row == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= 7'd0;
      sts_ready <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_row <= sweep_row + 7'd1;
      end
      if (sweep_last) begin
        sweeping <= 1'b0;
        sts_ready <= 1'b1;
      end
    end
  end

  // update ports
  for (genvar k = 0; k < 4; k++) begin : g_port
    always_comb begin
      answer_valid[k] = 1'b0;
      answer_accept[k] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        if (bank_answer_valid[b] && bank_answer_port[2*b +: 2] == 2'(k)) begin
          answer_valid[k] = 1'b1;
          answer_accept[k] = bank_answer_accept[b];
        end
      end
    end

    psu_tracker_port u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .run             (sts_ready),
      .run_next        (sts_ready || sweep_last),
      .beat_valid      (upd_valid[k]),
      .beat_kind       (upd_kind[2*k +: 2]),
      .beat_data       (upd_data[36*k +: 36]),
      .taken           (upd_taken[k]),
      .head_id         (port_id[11*k +: 11]),
      .increment_valid (increment_valid[k]),
      .increment_take  (increment_take[k]),
      .arm_ready       (arm_ready[k]),
      .arm_word        (port_word[124*k +: 124]),
      .arm_issue       (arm_issue[k]),
      .issue_slot      (arm_slot),
      .arm_slot        (port_slot[8*k +: 8]),
      .answer_valid    (answer_valid[k]),
      .answer_accept   (answer_accept[k]),
      .free_request    (free_request[k]),
      .free_done       (free_done[k]),
      .disarm_event    (disarm_take)
    );
  end

  // acknowledgment ports
  for (genvar j = 0; j < 2; j++) begin : g_ack
    psu_tracker_ack u_ack (
      .clk        (clk),
      .rst_n      (rst_n),
      .run_next   (sts_ready || sweep_last),
      .ack_valid  (ack_valid[j]),
      .ack_ready  (ack_ready[j]),
      .ack_data   (ack_data[16*j +: 16]),
      .head_valid (ack_head_valid[j]),
      .head_id    (ack_head_id[11*j +: 11]),
      .head_count (ack_head_count[5*j +: 5]),
      .head_take  (ack_take[j])
    );
  end

  psu_tracker_combine u_combine (
    .clk             (clk),
    .rst_n           (rst_n),
    .increment_valid (increment_valid),
    .port_id         (port_id),
    .arm_select      (arm_select),
    .ack_valid       (ack_head_valid),
    .ack_id          (ack_head_id),
    .ack_count       (ack_head_count),
    .disarm_valid    (disarm_valid),
    .disarm_id       (disarm_id),
    .room            (room),
    .increment_take  (increment_take),
    .arm_take        (arm_take),
    .ack_take        (ack_take),
    .disarm_take     (disarm_take),
    .arm_port        (arm_port),
    .staged_port     (staged_port),
    .a_valid         (a_valid),
    .b_valid         (b_valid),
    .a_need          (a_need),
    .b_need          (b_need),
    .a_group         (a_group),
    .b_group         (b_group)
  );

  psu_tracker_slots u_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .arm_ready      (arm_ready),
    .port_id        (port_id),
    .port_word      (port_word),
    .table_busy     (table_busy),
    .arm_issue      (arm_issue),
    .arm_write      (arm_write),
    .arm_slot       (arm_slot),
    .arm_word       (arm_word),
    .arm_select     (arm_select),
    .arm_port       (arm_port),
    .arm_take       (arm_take),
    .taken_valid    (taken_valid),
    .taken_slot     (taken_slot),
    .free_request   (free_request),
    .free_slot      (port_slot),
    .free_done      (free_done),
    .map_steal      (map_steal),
    .map_steal_next (map_steal_next),
    .map_write      (map_write),
    .map_write_slot (map_write_slot),
    .map_write_id   (map_write_id)
  );

  psu_tracker_token u_token (
    .clk   (clk),
    .rst_n (rst_n),
    .need  (need),
    .grant (grant),
    .token (token)
  );

  // count banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    psu_tracker_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .sweep         (sweeping),
      .sweep_row     (sweep_row),
      .a_valid       (a_valid[b]),
      .a_need        (a_need[2*b +: 2]),
      .a_group       (a_group[18*b +: 18]),
      .b_valid       (b_valid[b]),
      .b_need        (b_need[2*b +: 2]),
      .b_group       (b_group[18*b +: 18]),
      .arm_port      (staged_port),
      .room          (room[2*b +: 2]),
      .need          (need[2*b +: 2]),
      .grant         (grant[b]),
      .token         (token[2*b +: 2]),
      .map_read      (map_read[b]),
      .map_steal     (map_steal[b]),
      .steal_next    (map_read_next[b] || map_steal_next[b]),
      .map_read_row  (map_read_row),
      .map_write     (map_write && map_write_slot[2:0] == 3'(b)),
      .map_write_row (map_write_slot[7:3]),
      .map_write_id  (map_write_id),
      .map_valid     (map_valid[b]),
      .map_id        (map_id[11*b +: 11]),
      .arm_slots     (port_slot),
      .fire          (bank_fire[2*b +: 2]),
      .fire_token    (bank_token[2*b +: 2]),
      .fire_slot     (bank_slot[16*b +: 16]),
      .underflow     (bank_underflow[2*b +: 2]),
      .underflow_row (bank_underflow_row[7*b +: 7]),
      .answer_valid  (bank_answer_valid[b]),
      .answer_accept (bank_answer_accept[b]),
      .answer_port   (bank_answer_port[2*b +: 2])
    );
  end

  psu_tracker_fire u_fire (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bank_fire      (bank_fire),
    .bank_token     (bank_token),
    .bank_slot      (bank_slot),
    .table_busy     (table_busy),
    .arm_write      (arm_write),
    .arm_slot       (arm_slot),
    .arm_word       (arm_word),
    .sig_valid      (sig_valid),
    .sig_next_valid (sig_next_valid),
    .sig_data       (sig_data),
    .sig_header     (sig_header),
    .sig_grant      (sig_grant),
    .taken_valid    (taken_valid),
    .taken_slot     (taken_slot),
    .map_read       (map_read),
    .map_read_next  (map_read_next),
    .map_read_row   (map_read_row),
    .map_valid      (map_valid),
    .map_id         (map_id),
    .disarm_valid   (disarm_valid),
    .disarm_id      (disarm_id),
    .disarm_take    (disarm_take)
  );

  // underflow flag and the first signal ID, lowest bank and half first
  psu_tracker_lowest #(
    .BITS (4)
  ) u_underflow (
    .request (bank_underflow),
    .any     (underflow_any),
    .several (underflow_several),
    .index   (underflow_source)
  );

  assign underflow_first = {bank_underflow_row[7*underflow_source[3:1] +: 7], underflow_source[0], underflow_source[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_underflow <= 1'b0;
      sts_underflow_id <= 11'd0;
    end else if (cfg_underflow_clear || !sts_underflow) begin
      sts_underflow <= underflow_any;
      if (underflow_any) begin
        sts_underflow_id <= underflow_first;
      end
    end
  end

endmodule
