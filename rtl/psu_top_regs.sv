module psu_top_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  // only haddr[7:2], the NONSEQ and SEQ bit of htrans and the register fields of hwdata are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        copy_request,
  output logic [7:0]  copy_data,
  input  logic        copy_ack,
  output logic        clear_request,
  input  logic        clear_ack,
  input  logic        core_ready,
  input  logic        underflow,
  input  logic        busy,
  input  logic [10:0] underflow_id
);

  localparam logic [31:0] BLOCK_ID = 32'h5053_5501;
  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] IDLE_CYCLES_WORD = 6'h01;
  localparam logic [5:0] STATUS_WORD = 6'h02;
  localparam logic [5:0] UNDERFLOW_ID_WORD = 6'h03;
  localparam logic [5:0] CLEAR_WORD = 6'h04;

  logic        access_valid;
  logic        access_write;
  logic        access_word;
  logic [5:0]  access_offset;
  logic        word_write;
  logic        idle_write_access;
  logic        idle_write;
  logic        clear_write;
  logic [7:0]  idle_cycles;
  logic [2:0]  settle_count;
  logic        settled;
  logic        copy_ack_sync;
  logic        copy_in_flight;
  logic        copy_wanted;
  logic        copy_start;
  logic        copy_busy;
  logic        clear_ack_sync;
  logic        clear_ack_seen;
  logic        clear_pending;
  logic        clear_start;
  logic        clear_done;
  logic        core_ready_sync;
  logic        core_ready_seen;
  logic        core_ready_rise;
  logic        underflow_sync;
  logic        busy_sync;
  logic        underflow_held;
  logic [10:0] underflow_id_held;
  logic [31:0] read_data;

  // address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access_valid <= 1'b0;
    end else if (hready) begin
      access_valid <= hsel & htrans[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (hready & hsel & htrans[1]) begin
      access_write <= hwrite;
      access_word <= hsize == 3'b010;
      access_offset <= haddr[7:2];
    end
  end

  // data phase
  assign word_write = access_valid & access_write & access_word;
  assign idle_write_access = word_write & (access_offset == IDLE_CYCLES_WORD);
  assign idle_write = idle_write_access & ~copy_in_flight;
  assign clear_write = word_write & (access_offset == CLEAR_WORD) & hwdata[1];
  assign hreadyout = ~(idle_write_access & copy_in_flight);
  assign hresp = 1'b0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      idle_cycles <= 8'd8;
    end else if (idle_write) begin
      idle_cycles <= hwdata[7:0];
    end
  end

  // status from the core
  psu_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (hclk),
    .d   ({busy, underflow, core_ready}),
    .q   ({busy_sync, underflow_sync, core_ready_sync})
  );

  psu_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk (hclk),
    .d   ({clear_ack, copy_ack}),
    .q   ({clear_ack_sync, copy_ack_sync})
  );

  // an acknowledge from a handshake that hresetn cut short can still arrive four cycles after the
  // reset, so no copy or clear starts and no clear completes before then
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count[2];

  // idle cycles copy, toggle handshake; a core reset puts the core copy back to 8, so the value is
  // sent again each time the core becomes ready
  assign core_ready_rise = core_ready_sync & ~core_ready_seen;
  assign copy_in_flight = copy_request ^ copy_ack_sync;
  assign copy_start = settled & ~copy_in_flight & (idle_write | copy_wanted);
  assign copy_busy = copy_in_flight | copy_wanted | core_ready_rise;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_ready_seen <= 1'b0;
      copy_wanted <= 1'b0;
      copy_request <= 1'b0;
    end else begin
      core_ready_seen <= core_ready_sync;
      if (copy_start) begin
        copy_wanted <= 1'b0;
      end else if (idle_write | core_ready_rise) begin
        copy_wanted <= 1'b1;
      end
      if (copy_start) begin
        copy_request <= ~copy_request;
      end
    end
  end

  // not reset, so a copy cut short by hresetn still reads stable data
  always_ff @(posedge hclk) begin
    if (copy_start) begin
      copy_data <= idle_write ? hwdata[7:0] : idle_cycles;
    end
  end

  // underflow clear, four-phase handshake
  assign clear_start = settled & clear_pending & ~clear_request & ~clear_ack_sync;
  assign clear_done = settled & clear_ack_seen & ~clear_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_pending <= 1'b0;
      clear_request <= 1'b0;
      clear_ack_seen <= 1'b0;
    end else begin
      clear_ack_seen <= clear_ack_sync;
      if (clear_start) begin
        clear_pending <= 1'b0;
      end else if (clear_write) begin
        clear_pending <= 1'b1;
      end
      if (clear_start) begin
        clear_request <= 1'b1;
      end else if (clear_ack_sync) begin
        clear_request <= 1'b0;
      end
    end
  end

  // underflow_id is held in the core while the flag is set, so one capture per flag is safe; a new
  // underflow can follow a clear before the flag is seen low, so the end of the clear re-arms it
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      underflow_held <= 1'b0;
      underflow_id_held <= 11'd0;
    end else if (!underflow_sync) begin
      underflow_held <= 1'b0;
      underflow_id_held <= 11'd0;
    end else if (clear_done) begin
      underflow_held <= 1'b0;
    end else if (!underflow_held) begin
      underflow_held <= 1'b1;
      underflow_id_held <= underflow_id;
    end
  end

  // read data
  always_comb begin
    case (access_offset)
      ID_WORD: read_data = BLOCK_ID;
      IDLE_CYCLES_WORD: read_data = {24'b0, idle_cycles};
      STATUS_WORD: read_data = {28'b0, copy_busy, busy_sync, underflow_sync, core_ready_sync};
      UNDERFLOW_ID_WORD: read_data = {21'b0, underflow_id_held};
      default: read_data = 32'b0;
    endcase
  end

  assign hrdata = (access_valid & ~access_write) ? read_data : 32'b0;

endmodule
