`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 0.8889;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_FROM = 6;
  localparam int READY_LIMIT = 300;
  localparam int IDLE_CYCLES_AT_END = 200;
  localparam int SLOTS = 64;

  // clocks, with the fabric clock out of phase

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // design

  logic rst_n;
  logic hresetn;
  logic [3:0] st_valid;
  logic [3:0] st_signal;
  logic [655:0] st_beat [4];
  wire [3:0] st_ready;
  wire tx_valid;
  wire [511:0] tx_data;
  wire [63:0] tx_mask;
  wire [71:0] tx_header;
  logic tx_credit;
  logic [1:0] ack_valid;
  logic [15:0] ack_data [2];
  wire [1:0] ack_ready;
  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  kohatu_psu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .st0_valid(st_valid[0]),
    .st0_ready(st_ready[0]),
    .st0_signal(st_signal[0]),
    .st0_beat(st_beat[0]),
    .st1_valid(st_valid[1]),
    .st1_ready(st_ready[1]),
    .st1_signal(st_signal[1]),
    .st1_beat(st_beat[1]),
    .st2_valid(st_valid[2]),
    .st2_ready(st_ready[2]),
    .st2_signal(st_signal[2]),
    .st2_beat(st_beat[2]),
    .st3_valid(st_valid[3]),
    .st3_ready(st_ready[3]),
    .st3_signal(st_signal[3]),
    .st3_beat(st_beat[3]),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_mask(tx_mask),
    .tx_header(tx_header),
    .tx_credit(tx_credit),
    .ack0_valid(ack_valid[0]),
    .ack0_ready(ack_ready[0]),
    .ack0_data(ack_data[0]),
    .ack1_valid(ack_valid[1]),
    .ack1_ready(ack_ready[1]),
    .ack1_data(ack_data[1]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // control signals, each sampled at every falling clk edge

  longint cycle = 0;
  bit checking = 1'b0;
  int slot;
  int slots_used = 0;
  string names [SLOTS];
  int unknown_cycles [SLOTS];
  longint first_unknown [SLOTS];

  task automatic sample(string name, logic value);
    if (slot >= SLOTS) begin
      $display("XPROP FAIL more than %0d control signals", SLOTS);
      $finish;
    end
    names[slot] = name;
    if ($isunknown(value)) begin
      if (unknown_cycles[slot] == 0) begin
        first_unknown[slot] = cycle;
      end
      unknown_cycles[slot]++;
    end
    slot++;
  endtask

  task automatic sample_all();
    slot = 0;
    for (int port = 0; port < 4; port++) begin
      sample($sformatf("st%0d_ready", port), st_ready[port]);
    end
    sample("tx_valid", tx_valid);
    sample("ack0_ready", ack_ready[0]);
    sample("ack1_ready", ack_ready[1]);
    sample("hreadyout", hreadyout);
    sample("hresp", hresp);
    for (int port = 0; port < 4; port++) begin
      sample($sformatf("put_valid[%0d]", port), dut.put_valid[port]);
      sample($sformatf("put_next_valid[%0d]", port), dut.put_next_valid[port]);
      sample($sformatf("put_grant[%0d]", port), dut.put_grant[port]);
      sample($sformatf("upd_valid[%0d]", port), dut.upd_valid[port]);
      sample($sformatf("upd_taken[%0d]", port), dut.upd_taken[port]);
      sample($sformatf("slice_busy[%0d]", port), dut.slice_busy[port]);
    end
    sample("put0_grant_return", dut.put0_grant_return);
    sample("put1_grant_return", dut.put1_grant_return);
    sample("store2_ready", dut.store2_ready);
    sample("store3_ready", dut.store3_ready);
    sample("sig_valid", dut.sig_valid);
    sample("sig_next_valid", dut.sig_next_valid);
    sample("sig_grant", dut.sig_grant);
    sample("tracker_ready", dut.tracker_ready);
    sample("tracker_underflow", dut.tracker_underflow);
    sample("underflow_clear", dut.underflow_clear);
    sample("cfg_run", dut.cfg_run);
    sample("copy_request", dut.copy_request);
    sample("copy_ack", dut.copy_ack);
    sample("clear_request", dut.clear_request);
    sample("clear_ack", dut.clear_ack);
    sample("core_underflow", dut.core_underflow);
    sample("core_busy", dut.core_busy);
    slots_used = slot;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      sample_all();
    end
  end

  // transfers seen on the transmit port

  int puts = 0;
  int writes = 0;

  always @(posedge clk) begin
    if (checking && tx_valid === 1'b1) begin
      if (tx_header[71:70] == 2'b01) begin
        puts++;
      end else if (tx_header[71:70] == 2'b10) begin
        writes++;
      end
    end
  end

  // stimulus

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [655:0] header_beat(logic [11:0] pe, logic [40:0] line, logic [10:0] signal);
    logic [655:0] beat;
    beat = '0;
    beat[655:644] = pe;
    beat[643:603] = line;
    beat[602:592] = signal;
    return beat;
  endfunction

  function automatic logic [655:0] store_beat(logic [11:0] pe, logic [40:0] line, logic [10:0] signal,
                                              int first_word, int words);
    logic [655:0] beat;
    beat = header_beat(pe, line, signal);
    for (int lane = 0; lane < words; lane++) begin
      beat[37 * lane +: 32] = 32'h1000_0000 + 32'(first_word + lane);
      beat[37 * lane + 32 +: 4] = 4'(first_word + lane);
      beat[37 * lane + 36] = 1'b1;
    end
    return beat;
  endfunction

  function automatic logic [655:0] request_beat(logic [11:0] pe, logic [40:0] line, logic [10:0] signal,
                                                logic [63:0] value);
    logic [655:0] beat;
    beat = header_beat(pe, line, signal);
    beat[31:0] = value[31:0];
    beat[37 +: 32] = value[63:32];
    beat[74 +: 4] = 4'd0;
    beat[78 +: 3] = 3'd2;
    return beat;
  endfunction

  task automatic send(int port, logic [655:0] beat, logic is_signal);
    int waited;
    @(negedge clk);
    st_valid[port] = 1'b1;
    st_signal[port] = is_signal;
    st_beat[port] = beat;
    waited = 0;
    @(posedge clk);
    while (st_ready[port] !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT) begin
        $display("XPROP FAIL store port %0d never took its beat", port);
        $finish;
      end
      @(posedge clk);
    end
    @(negedge clk);
    st_valid[port] = 1'b0;
    st_signal[port] = 1'b0;
    st_beat[port] = '0;
  endtask

  task automatic acknowledge(int port, int count, int signal);
    int waited;
    @(negedge clk);
    ack_valid[port] = 1'b1;
    ack_data[port] = {5'(count), 11'(signal)};
    waited = 0;
    @(posedge clk);
    while (ack_ready[port] !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT) begin
        $display("XPROP FAIL acknowledgment port %0d never took its acknowledgment", port);
        $finish;
      end
      @(posedge clk);
    end
    @(negedge clk);
    ack_valid[port] = 1'b0;
    ack_data[port] = '0;
  endtask

  task automatic return_credits(int count);
    @(negedge clk);
    tx_credit = 1'b1;
    wait_cycles(count);
    tx_credit = 1'b0;
  endtask

  // one transfer at a time, with hready taken from hreadyout
  task automatic ahb_transfer(logic write, logic [31:0] address, logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : '0;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    @(negedge hclk);
    hwdata = '0;
  endtask

  task automatic report();
    int bad;
    bad = 0;
    for (int index = 0; index < slots_used; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("%s known", names[index]);
      end else begin
        bad++;
        $display("%s X or Z in %0d cycles, first at cycle %0d", names[index], unknown_cycles[index],
                 first_unknown[index]);
      end
    end
    $display("checked %0d signals over %0d cycles, %0d puts and %0d signal writes sent", slots_used,
             cycle - CHECK_FROM, puts, writes);
    if (slots_used == 0) begin
      $display("XPROP FAIL no signal was checked");
    end else if (bad > 0) begin
      $display("XPROP FAIL %0d control signals were X or Z", bad);
    end else if (puts < 3 || writes < 1) begin
      $display("XPROP FAIL the traffic did not leave the transmit port");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  endtask

  initial begin
    for (int index = 0; index < SLOTS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
    rst_n = 1'b0;
    hresetn = 1'b0;
    st_valid = '0;
    st_signal = '0;
    for (int port = 0; port < 4; port++) begin
      st_beat[port] = '0;
    end
    tx_credit = 1'b0;
    ack_valid = '0;
    ack_data[0] = '0;
    ack_data[1] = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // the core acts on rst_n at the fourth edge, the register block at the first hclk edge
    wait_cycles(CHECK_FROM);
    checking = 1'b1;
    @(posedge hclk);
    @(posedge hclk);
    hresetn <= 1'b1;
    wait_cycles(RESET_CYCLES - CHECK_FROM);
    rst_n = 1'b1;

    // the link returns no credit before it sees ack0_ready
    for (int waited = 0; ack_ready[0] !== 1'b1; waited++) begin
      if (waited > READY_LIMIT) begin
        report();
      end
      @(negedge clk);
    end
    return_credits(8);

    ahb_transfer(1'b0, 32'h00, '0);
    ahb_transfer(1'b0, 32'h08, '0);
    ahb_transfer(1'b1, 32'h04, 32'd4);

    // a full line, a line through the feedthroughs that closes on idle time,
    // a request at count zero, and one covering a put that is then acknowledged
    send(0, store_beat(12'h011, 41'h0_1000, 11'd5, 0, 16), 1'b0);
    send(2, store_beat(12'h012, 41'h0_2000, 11'd6, 4, 4), 1'b0);
    send(1, request_beat(12'h013, 41'h0_3000, 11'd7, 64'h0123_4567_89ab_cdef), 1'b1);
    send(3, store_beat(12'h014, 41'h0_4000, 11'd9, 0, 16), 1'b0);
    send(3, request_beat(12'h014, 41'h0_4008, 11'd9, 64'h1), 1'b1);
    wait_cycles(40);
    acknowledge(0, 1, 5);
    acknowledge(1, 1, 6);
    acknowledge(0, 1, 9);
    acknowledge(1, 0, 12);
    ahb_transfer(1'b0, 32'h08, '0);

    wait_cycles(IDLE_CYCLES_AT_END);
    report();
  end

endmodule
