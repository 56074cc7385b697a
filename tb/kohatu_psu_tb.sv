`timescale 1ns/1ps

module kohatu_psu_tb;

  import psu_model::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_IDLE_CYCLES = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_UNDERFLOW_ID = 8'h0c;
  localparam logic [7:0] REG_CLEAR = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h5053_5501;

  localparam int SWEEP_CYCLES = 128;
  localparam int READY_LIMIT = 140;
  localparam int STORE_LATENCY_BOUND = 14;
  localparam int SIGNAL_LATENCY_BOUND = 13;

  // a write beside a stream into its bank may take 64 cycles, the uncontended 13 with room for the
  // stream's increments to go first a few times
  localparam int BANK_WAIT_BOUND = 64;
  localparam int BANK_WAIT_LIMIT = 1000;
  localparam int STREAM_GAP = 8;

  // bank 7 in either half, one in the stream's own row
  localparam logic [10:0] WAIT_SIGNALS [4] = '{11'h0ff, 11'h177, 11'h3f7, 11'h27f};

  // the acknowledged signal is in bank 4, and so are the requests beside it, one in its own word
  localparam logic [10:0] ACK_SIGNAL = 11'h14c;
  localparam logic [10:0] PAIR_WAIT_SIGNALS [4] = '{11'h064, 11'h144, 11'h7f4, 11'h2ac};
  localparam logic [10:0] ACK_BANK_FIRST = 11'h104;
  localparam int ACK_STREAM_PUTS = 240;
  localparam int ACK_STREAM_SETTLE = 20;
  localparam int RETURN_FIRST_PUTS = 600;
  localparam int RETURN_ACK_DELAY = 100;
  localparam int RETURN_WARMUP = 200;
  localparam int RETURN_WINDOW = 250;
  localparam int RETURN_WINDOWS = 8;

  // clocks

  real clk_period;
  real clk_high;
  logic clk;
  logic hclk;

  initial begin
    clk_period = 0.8889;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // the fabric clock starts out of phase with the core clock
  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #1.0 hclk = ~hclk;
    end
  end

  // design

  logic rst_n;
  logic hresetn;
  logic [3:0] st_valid;
  logic [3:0] st_signal;
  beat_t st_beat [4];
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
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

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
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  psu_unit_model model;
  psu_random random;
  string test_name;
  int seed;
  longint cycle;
  longint cycle_limit;
  int errors;

  int reset_low_edges;
  int release_edges;
  bit reset_long;
  bit ready_seen [6];
  longint first_ready_cycle [6];

  typedef struct {
    beat_t beat;
    bit is_signal;
    int gap;
  } send_t;

  send_t send_queue [4][$];
  bit port_busy [4];
  beat_t port_beat [4];
  bit port_is_signal [4];
  longint port_accepted [4];
  int port_beats [4];

  // link credits
  int credit_pool;
  int credit_owed;
  longint credit_due [$];
  int credit_delay_min;
  int credit_delay_max;
  bit credit_hold;
  bit return_hold;
  bit link_started;
  bit credit_driven;
  bit credit_pending;
  int dut_credits;
  bit credit_after_ack;

  // link acknowledgments
  typedef struct {
    int signal;
    longint due;
    int port;
  } unacked_t;

  typedef struct {
    logic [15:0] data;
    bit legal;
  } ack_t;

  unacked_t unacked [$];
  bit ack_hold [SIGNALS];
  int ack_delay_min;
  int ack_delay_max;
  int ack_combine_min;
  int ack_combine_max;
  bit ack_port_random;
  int zero_ack_percent;
  int ack_gap;
  bit ack_split;
  bit ack_enable [2];
  ack_t ack_inject [2][$];
  bit ack_busy [2];
  ack_t ack_current [2];
  longint ack_accepted_cycle [2];
  longint acks_taken;

  // records
  typedef struct {
    longint cycle;
    int signal;
    logic [63:0] value;
  } write_log_t;

  write_log_t write_log [$];
  int put_log [$];
  longint tx_puts;
  longint tx_writes;
  longint tx_transfers;
  longint beats_accepted;
  longint window_start;
  longint window_end;
  longint window_puts;
  longint window_beats;
  bit measure_latency;
  int max_store_latency;
  int max_signal_latency;
  int store_samples;
  int signal_samples;

  // fabric side
  typedef struct {
    bit write;
    logic [31:0] address;
    logic [2:0] size;
    logic [31:0] data;
    bit select;
    logic [1:0] trans;
    int id;
  } ahb_t;

  ahb_t ahb_queue [$];
  ahb_t ahb_address;
  ahb_t ahb_data;
  bit ahb_address_valid;
  bit ahb_data_valid;
  logic [31:0] ahb_result [int];
  int ahb_waits [int];
  bit ahb_done [int];
  int ahb_next_id;
  int ahb_wait;
  int hreset_request;
  bit hreset_acted;

  // reporting

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, text);
    errors++;
    if (errors >= 5) begin
      $finish;
    end
  endfunction

  function automatic beat_t noise_beat();
    beat_t beat;
    for (int part = 0; part < 11; part++) begin
      beat[64 * part +: 64] = random.next();
    end
    return beat;
  endfunction

  // link reset, together with the core
  function automatic void link_reset();
    credit_owed = credit_pool;
    credit_due.delete();
    link_started = 1'b0;
    credit_pending = 1'b0;
    dut_credits = 0;
    unacked.delete();
    for (int port = 0; port < 2; port++) begin
      ack_inject[port].delete();
      ack_busy[port] = 1'b0;
    end
    model.reset();
  endfunction

  // a put bound to one port waits for that port
  function automatic bit ack_pick(int port, output ack_t ack);
    int signal;
    int limit;
    int count;
    int index;
    signal = -1;
    foreach (unacked[index]) begin
      if (unacked[index].due <= cycle && !ack_hold[unacked[index].signal] &&
          (unacked[index].port < 0 || unacked[index].port == port)) begin
        signal = unacked[index].signal;
        break;
      end
    end
    if (signal < 0) begin
      return 1'b0;
    end

    // fewer puts received than the link acknowledges at once
    if (ack_combine_min > 1) begin
      count = 0;
      foreach (unacked[index]) begin
        if (unacked[index].signal == signal && unacked[index].due <= cycle &&
            (unacked[index].port < 0 || unacked[index].port == port)) begin
          count++;
        end
      end
      if (count < ack_combine_min) begin
        return 1'b0;
      end
    end
    limit = random.range(ack_combine_min, ack_combine_max);
    count = 0;
    index = 0;
    while (index < unacked.size() && count < limit) begin
      if (unacked[index].signal == signal && unacked[index].due <= cycle &&
          (unacked[index].port < 0 || unacked[index].port == port)) begin
        unacked.delete(index);
        count++;
      end else begin
        index++;
      end
    end
    ack.data = {5'(count), 11'(signal)};
    ack.legal = 1'b1;
    return 1'b1;
  endfunction

  // a port rests for ack_gap cycles after an acknowledgment is taken
  function automatic bit ack_open(int port);
    return cycle - ack_accepted_cycle[port] >= ack_gap;
  endfunction

  // core clock: store ports, link and checks

  always @(posedge clk) begin
    bit held;
    string error;
    ack_t ack;
    int latency;

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog after %0d cycles:%s", cycle_limit, model.describe_outstanding()));
      $finish;
    end

    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges == 1) begin
        link_reset();
        reset_long = 1'b0;
      end
      if (reset_low_edges >= 5) begin
        reset_long = 1'b1;
      end
      release_edges = 0;
    end else begin
      if (release_edges == 0) begin
        foreach (ready_seen[index]) begin
          ready_seen[index] = 1'b0;
          first_ready_cycle[index] = -1;
        end
      end
      reset_low_edges = 0;
      release_edges++;
    end

    // readies and transmit while the core is in reset or sweeping
    held = (reset_low_edges >= 5) || (rst_n && reset_long && release_edges <= SWEEP_CYCLES);
    if (held) begin
      if (st_ready != 4'b0 || ack_ready != 2'b0) begin
        fail($sformatf("ready high during reset or sweep (store %b, acknowledgment %b, %0d edges after %s)",
                       st_ready, ack_ready, rst_n ? release_edges : reset_low_edges, rst_n ? "release" : "assertion"));
      end
    end
    if (reset_low_edges >= 5 && tx_valid) begin
      fail("tx_valid high with the core in reset");
    end
    if (rst_n && reset_long) begin
      for (int port = 0; port < 4; port++) begin
        ready_seen[port] |= st_ready[port];
      end
      ready_seen[4] |= ack_ready[0];
      ready_seen[5] |= ack_ready[1];
      foreach (ready_seen[index]) begin
        if (ready_seen[index] && first_ready_cycle[index] < 0) begin
          first_ready_cycle[index] = cycle;
        end
      end
      if (release_edges == READY_LIMIT) begin
        foreach (ready_seen[index]) begin
          if (!ready_seen[index]) begin
            fail($sformatf("ready %0d still low %0d cycles after reset release", index, READY_LIMIT));
          end
        end
      end
    end

    if (rst_n) begin
      // store ports
      for (int port = 0; port < 4; port++) begin
        if (port_busy[port] && st_ready[port]) begin
          model.accept_beat(port, port_beat[port], port_is_signal[port], cycle);
          port_busy[port] = 1'b0;
          port_accepted[port] = cycle;
          port_beats[port]++;
          beats_accepted++;
          if (cycle >= window_start && cycle < window_end) begin
            window_beats++;
          end
        end
      end

      // transmit port
      if (tx_valid) begin
        if (dut_credits <= 0) begin
          fail("tx_valid without a credit in hand");
        end
        dut_credits--;
        tx_transfers++;
        if (!(credit_after_ack && tx_header[71:70] == KIND_PUT)) begin
          credit_due.push_back(cycle + random.range(credit_delay_min, credit_delay_max));
        end
        if (tx_header[71:70] == KIND_PUT) begin
          if ((tx_data & ~byte_enables(tx_mask)) != '0) begin
            fail($sformatf("put %h has data outside its mask %h", tx_header, tx_mask));
          end
          error = model.check_put(tx_data, tx_mask, tx_header, cycle);
          if (error != "") begin
            fail(error);
          end else begin
            tx_puts++;
            put_log.push_back(model.put_port);
            if (cycle >= window_start && cycle < window_end) begin
              window_puts++;
            end
            unacked.push_back('{signal: int'(tx_header[10:0]), due: cycle + random.range(ack_delay_min, ack_delay_max),
                                port: -1});
            if (ack_port_random) begin
              unacked[$].port = random.below(2);
            end
            if (measure_latency && model.put_full) begin
              latency = int'(cycle - model.put_last_beat_cycle);
              store_samples++;
              if (latency > max_store_latency) begin
                max_store_latency = latency;
              end
              if (latency > STORE_LATENCY_BOUND) begin
                fail($sformatf("store latency %0d cycles on port %0d (beat accepted in cycle %0d)", latency,
                               model.put_port, model.put_last_beat_cycle));
              end
            end
          end
        end else if (tx_header[71:70] == KIND_WRITE) begin
          error = model.check_write(tx_data, tx_mask, tx_header, cycle);
          if (error != "") begin
            fail(error);
          end else begin
            tx_writes++;
            write_log.push_back('{cycle: cycle, signal: model.write_signal, value: model.write_value});
            if (measure_latency && model.write_ack_cycle > model.write_request_cycle + 40) begin
              latency = int'(cycle - model.write_ack_cycle);
              signal_samples++;
              if (latency > max_signal_latency) begin
                max_signal_latency = latency;
              end
              if (latency > SIGNAL_LATENCY_BOUND) begin
                fail($sformatf("signal latency %0d cycles for signal %0d (acknowledgment in cycle %0d)", latency,
                               model.write_signal, model.write_ack_cycle));
              end
            end
          end
        end else begin
          fail($sformatf("transfer kind %b in header %h", tx_header[71:70], tx_header));
        end
      end else if (release_edges > 6 && (tx_data != '0 || tx_mask != '0 || tx_header != '0)) begin
        fail("tx_data, tx_mask or tx_header not zero with tx_valid low");
      end

      // a credit pulse is usable for a transfer decided in the next cycle
      dut_credits += credit_pending;
      credit_pending = credit_driven;
      if (dut_credits > 255) begin
        fail("credit counter beyond 255");
      end

      // acknowledgments
      for (int port = 0; port < 2; port++) begin
        if (ack_busy[port] && ack_ready[port]) begin
          if (ack_current[port].legal) begin
            model.acknowledge(int'(ack_current[port].data[10:0]), int'(ack_current[port].data[15:11]), cycle);
            if (credit_after_ack) begin
              repeat (int'(ack_current[port].data[15:11])) begin
                credit_due.push_back(cycle + random.range(credit_delay_min, credit_delay_max));
              end
            end
          end
          ack_accepted_cycle[port] = cycle;
          ack_busy[port] = 1'b0;
          acks_taken++;
        end
      end
      // the core acts on rst_n four edges late, so a short reset can leave ack0_ready high just after it
      if (ack_ready[0] && release_edges > 5) begin
        link_started = 1'b1;
      end

      // credit returns
      while (credit_due.size() > 0 && credit_due[0] <= cycle && !return_hold) begin
        void'(credit_due.pop_front());
        credit_owed++;
      end
      credit_driven = link_started && !credit_hold && credit_owed > 0;
      if (credit_driven) begin
        credit_owed--;
      end

      // next acknowledgments, a split pair on both ports in one cycle
      if (ack_split) begin
        if (!ack_busy[0] && !ack_busy[1] && ack_open(0) && ack_open(1) && ack_pick(0, ack)) begin
          ack.data[15:11] = 5'd1;
          for (int port = 0; port < 2; port++) begin
            ack_current[port] = ack;
            ack_busy[port] = 1'b1;
          end
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (!ack_busy[port]) begin
          if (ack_inject[port].size() > 0) begin
            ack_current[port] = ack_inject[port].pop_front();
            ack_busy[port] = 1'b1;
          end else if (ack_enable[port] && !ack_split && ack_open(port) && ack_pick(port, ack)) begin
            ack_current[port] = ack;
            ack_busy[port] = 1'b1;
          end else if (ack_enable[port] && random.chance(zero_ack_percent)) begin
            ack_current[port].data = {5'd0, 11'(random.below(SIGNALS))};
            ack_current[port].legal = 1'b1;
            ack_busy[port] = 1'b1;
          end
        end
      end
    end else begin
      credit_driven = 1'b0;
      for (int port = 0; port < 4; port++) begin
        if (port_busy[port] && st_ready[port]) begin
          port_busy[port] = 1'b0;
        end
      end
    end

    // next beats
    for (int port = 0; port < 4; port++) begin
      if (!port_busy[port] && send_queue[port].size() > 0) begin
        if (send_queue[port][0].gap > 0) begin
          send_queue[port][0].gap--;
        end else begin
          port_beat[port] = send_queue[port][0].beat;
          port_is_signal[port] = send_queue[port][0].is_signal;
          port_busy[port] = 1'b1;
          void'(send_queue[port].pop_front());
        end
      end
    end

    for (int port = 0; port < 4; port++) begin
      st_valid[port] <= port_busy[port];
      st_signal[port] <= port_busy[port] ? port_is_signal[port] : random.chance(50);
      st_beat[port] <= port_busy[port] ? port_beat[port] : noise_beat();
    end
    for (int port = 0; port < 2; port++) begin
      ack_valid[port] <= ack_busy[port];
      ack_data[port] <= ack_busy[port] ? ack_current[port].data : 16'(random.next());
    end
    tx_credit <= credit_driven;
  end

  // fabric clock: AHB-Lite master and checks

  always @(posedge hclk) begin
    bit in_reset;
    bit next_reset;
    bit idle_write;
    in_reset = !hresetn;

    if (hreset_acted) begin
      if (hresp !== 1'b0) begin
        fail($sformatf("hresp %b", hresp));
      end
      if (in_reset && hreadyout !== 1'b1) begin
        fail("hreadyout low during hresetn");
      end
    end

    if (in_reset) begin
      if (ahb_address_valid) begin
        ahb_done[ahb_address.id] = 1'b1;
      end
      if (ahb_data_valid) begin
        ahb_done[ahb_data.id] = 1'b1;
      end
      ahb_address_valid = 1'b0;
      ahb_data_valid = 1'b0;
      ahb_wait = 0;
    end else if (hreadyout) begin
      if (ahb_data_valid) begin
        ahb_result[ahb_data.id] = hrdata;
        ahb_waits[ahb_data.id] = ahb_wait;
        ahb_done[ahb_data.id] = 1'b1;
      end
      ahb_data_valid = 1'b0;
      if (ahb_address_valid) begin
        if (ahb_address.select && ahb_address.trans == 2'b10) begin
          ahb_data = ahb_address;
          ahb_data_valid = 1'b1;
        end else begin
          ahb_result[ahb_address.id] = '0;
          ahb_done[ahb_address.id] = 1'b1;
        end
      end
      ahb_address_valid = 1'b0;
      ahb_wait = 0;
    end else begin
      ahb_wait++;
      idle_write = ahb_data_valid && ahb_data.write && ahb_data.address[7:0] == REG_IDLE_CYCLES && ahb_data.size == 3'd2;
      if (hreset_acted && !idle_write) begin
        fail($sformatf("hreadyout low in the data phase of %s %h", ahb_data.write ? "write" : "read", ahb_data.address));
      end
      if (ahb_wait > 200) begin
        fail("hreadyout held low for 200 hclk cycles");
        $finish;
      end
    end
    if (in_reset) begin
      hreset_acted = 1'b1;
    end

    // the first transfer after a fabric reset is presented with the release
    next_reset = hreset_request > 0;
    if (next_reset) begin
      hreset_request--;
    end
    hresetn <= !next_reset;
    if (!next_reset && !ahb_address_valid && (in_reset || hreadyout) && ahb_queue.size() > 0) begin
      ahb_address = ahb_queue.pop_front();
      ahb_address_valid = 1'b1;
    end

    hsel <= ahb_address_valid && ahb_address.select;
    haddr <= ahb_address_valid ? ahb_address.address : 32'(random.next());
    htrans <= ahb_address_valid ? ahb_address.trans : 2'b00;
    hwrite <= ahb_address_valid ? ahb_address.write : random.chance(50);
    hsize <= ahb_address_valid ? ahb_address.size : 3'd2;
    hwdata <= ahb_data_valid && ahb_data.write ? ahb_data.data : 32'(random.next());
  end

  // scenario helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic int ahb_post(bit write, logic [31:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                                  bit select = 1'b1, logic [1:0] trans = 2'b10);
    ahb_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    access.size = size;
    access.select = select;
    access.trans = trans;
    access.id = ahb_next_id;
    ahb_done[access.id] = 1'b0;
    ahb_next_id++;
    ahb_queue.push_back(access);
    return access.id;
  endfunction

  task automatic ahb_wait_done(int id, output logic [31:0] data);
    int count;
    count = 0;
    while (!ahb_done[id]) begin
      @(negedge hclk);
      count++;
      if (count > 400) begin
        fail("AHB transfer never completed");
        $finish;
      end
    end
    data = ahb_result[id];
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data, logic [2:0] size = 3'd2, bit select = 1'b1);
    logic [31:0] result;
    ahb_wait_done(ahb_post(1'b1, address, data, size, select), result);
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data);
    ahb_wait_done(ahb_post(1'b0, address, '0), data);
  endtask

  task automatic ahb_expect(logic [31:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %h at %h, expected %h under mask %h", what, data, address, expected, mask));
    end
  endtask

  // polls STATUS until the masked bits read as expected
  task automatic status_wait(logic [31:0] expected, logic [31:0] mask, int limit, string what);
    logic [31:0] data;
    for (int count = 0; count < limit; count++) begin
      ahb_read({24'b0, REG_STATUS}, data);
      if ((data & mask) == (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, data, expected, mask));
  endtask

  task automatic core_reset(int count);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(count);
    rst_n = 1'b1;
  endtask

  // the link sees ack0_ready high only after the sweep
  task automatic wait_core_ready();
    int count;
    count = 0;
    while (!(rst_n && link_started && release_edges > SWEEP_CYCLES)) begin
      @(negedge clk);
      count++;
      if (count > 1000) begin
        fail("core never became ready");
        $finish;
      end
    end
  endtask

  function automatic bit drained();
    for (int port = 0; port < 4; port++) begin
      if (send_queue[port].size() > 0 || port_busy[port]) begin
        return 1'b0;
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (ack_busy[port] || ack_inject[port].size() > 0) begin
        return 1'b0;
      end
    end
    return model.outstanding() == 0 && unacked.size() == 0;
  endfunction

  task automatic wait_drained(int limit, string what);
    int count;
    count = 0;
    while (!drained()) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s not drained after %0d cycles:%s", what, limit, model.describe_outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_written(logic [63:0] value, int limit, string what);
    int count;
    count = 0;
    forever begin
      foreach (write_log[index]) begin
        if (write_log[index].value == value) begin
          return;
        end
      end
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: signal write of value %h missing after %0d cycles", what, value, limit));
        return;
      end
    end
  endtask

  function automatic longint written_cycle(logic [63:0] value);
    foreach (write_log[index]) begin
      if (write_log[index].value == value) begin
        return write_log[index].cycle;
      end
    end
    return -1;
  endfunction

  // traffic construction

  // puts left per port after the first entries of the put log
  function automatic void puts_waiting(int first, int sent [4], output int waiting [4]);
    waiting = sent;
    for (int index = 0; index < first; index++) begin
      waiting[put_log[index]]--;
    end
  endfunction

  // puts logged from entry first on take the ports in turn while every port in the set still has one waiting
  function automatic void check_round_robin(int first, int sent [4], bit [3:0] ports, string what);
    int waiting [4];
    int previous;
    int expected;
    int checked;
    puts_waiting(first, sent, waiting);
    previous = -1;
    checked = 0;
    for (int index = first; index < put_log.size(); index++) begin
      foreach (waiting[port]) begin
        if (ports[port] && waiting[port] <= 0) begin
          if (checked < 4) begin
            fail($sformatf("%s: only %0d puts in round robin order", what, checked));
          end
          return;
        end
      end
      if (previous >= 0) begin
        expected = previous;
        do begin
          expected = (expected + 1) % 4;
        end while (!ports[expected]);
        if (put_log[index] != expected) begin
          fail($sformatf("%s: put from port %0d after one from port %0d, expected port %0d", what, put_log[index],
                         previous, expected));
          return;
        end
        checked++;
      end
      waiting[put_log[index]]--;
      previous = put_log[index];
    end
  endfunction

  function automatic logic [11:0] port_pe(int port);
    logic [9:0] upper;
    upper = 10'(random.next());
    return {upper, 2'(port)};
  endfunction

  function automatic logic [40:0] random_line();
    return 41'({random.word(), random.word()});
  endfunction

  function automatic beat_t full_beat(logic [11:0] pe, logic [40:0] line, logic [10:0] signal);
    beat_t beat;
    int order [16];
    int other;
    int swap;
    beat = header_beat(pe, line, signal);
    foreach (order[index]) begin
      order[index] = index;
    end
    for (int index = 15; index > 0; index--) begin
      other = random.below(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int lane = 0; lane < 16; lane++) begin
      beat = with_lane(beat, lane, 4'(order[lane]), random.word());
    end
    return beat;
  endfunction

  // sixteen lanes over four words, each word written at least once
  function automatic beat_t quarter_beat(logic [11:0] pe, logic [40:0] line, logic [10:0] signal, int quarter);
    beat_t beat;
    int first;
    beat = header_beat(pe, line, signal);
    first = random.below(4);
    for (int lane = 0; lane < 16; lane++) begin
      if (lane < 4) begin
        beat = with_lane(beat, lane, 4'(4 * quarter + (first + lane) % 4), random.word());
      end else begin
        beat = with_lane(beat, lane, 4'(4 * quarter + random.below(4)), random.word());
      end
    end
    return beat;
  endfunction

  function automatic beat_t sparse_beat(logic [11:0] pe, logic [40:0] line, logic [10:0] signal, int percent);
    beat_t beat;
    bit any;
    beat = noise_beat();
    beat[655:592] = header_beat(pe, line, signal) >> 592;
    any = 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      if (random.chance(percent) || (lane == 15 && !any)) begin
        beat = with_lane(beat, lane, 4'(random.below(16)), random.word());
        any = 1'b1;
      end else begin
        beat = without_lane(beat, lane);
      end
    end
    return beat;
  endfunction

  function automatic beat_t empty_beat(logic [11:0] pe, logic [40:0] line, logic [10:0] signal);
    beat_t beat;
    beat = noise_beat();
    beat[655:592] = header_beat(pe, line, signal) >> 592;
    for (int lane = 0; lane < 16; lane++) begin
      beat = without_lane(beat, lane);
    end
    return beat;
  endfunction

  task automatic send(int port, beat_t beat, bit is_signal, int gap = 0);
    send_queue[port].push_back('{beat: beat, is_signal: is_signal, gap: gap});
  endtask

  // a put of four beats, each filling a quarter of the line
  task automatic send_quarters(int port, logic [11:0] pe, logic [40:0] line, logic [10:0] signal, int gap = 0);
    int order [4];
    int other;
    int swap;
    foreach (order[index]) begin
      order[index] = index;
    end
    for (int index = 3; index > 0; index--) begin
      other = random.below(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int part = 0; part < 4; part++) begin
      send(port, quarter_beat(pe, line, signal, order[part]), 1'b0, part == 0 ? gap : 0);
    end
  endtask

  int value_count;

  function automatic logic [63:0] unique_value();
    value_count++;
    return {random.word(), 16'(random.next()), 16'(value_count)};
  endfunction

  task automatic send_request(int port, logic [11:0] pe, logic [40:0] line, logic [10:0] signal,
                              logic [63:0] value, logic [3:0] operation, int gap = 0);
    send(port, request_beat(noise_beat(), pe, line, signal, 3'(random.below(8)), value, operation), 1'b1, gap);
  endtask

  task automatic inject_ack(int port, int signal, int count, bit legal);
    ack_inject[port].push_back('{data: {5'(count), 11'(signal)}, legal: legal});
  endtask

  task automatic set_idle_cycles(int value);
    ahb_write({24'b0, REG_IDLE_CYCLES}, 32'(value));
    ahb_expect({24'b0, REG_IDLE_CYCLES}, 32'(value), 32'hff, "IDLE_CYCLES write");
    wait_cycles(60);
    model.set_idle(value, value);
  endtask

  // every register settles to idle values at the end of a run
  task automatic final_checks(bit underflow_expected);
    logic [31:0] mask;
    ahb_expect({24'b0, REG_ID}, ID_VALUE, '1, "ID");
    mask = underflow_expected ? 32'hd : 32'hf;
    status_wait(32'h1, mask, 20, "idle STATUS");
    if (model.outstanding() != 0) begin
      fail($sformatf("transfers still owed at the end:%s", model.describe_outstanding()));
    end
  endtask

  task automatic finish();
    if (measure_latency) begin
      $display("FIGURE store_latency_cycles %0d", max_store_latency);
      $display("FIGURE signal_latency_cycles %0d", max_signal_latency);
      if (store_samples == 0 || signal_samples == 0) begin
        fail("no latency measured");
      end
    end
    $display("run %s: %0d puts, %0d signal writes, %0d beats in %0d cycles", test_name, tx_puts, tx_writes,
             beats_accepted, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // the pool is granted from the link reset, so it is set before the link starts
  task automatic set_pool(int size);
    credit_pool = size;
    if (!link_started) begin
      credit_owed = size;
    end
  endtask

  task automatic idle_link();
    credit_delay_min = 1;
    credit_delay_max = 4;
    ack_delay_min = 4;
    ack_delay_max = 20;
    ack_combine_min = 1;
    ack_combine_max = 31;
    ack_port_random = 1'b0;
    ack_gap = 0;
    ack_split = 1'b0;
    credit_after_ack = 1'b0;
    zero_ack_percent = 0;
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] data;
    int length;
    credit_delay_min = 1;
    credit_delay_max = 3;
    ack_delay_min = 8;
    ack_delay_max = 24;
    ack_combine_max = 31;
    wait_core_ready();

    // four ports busy, a put from each every four cycles
    length = 700;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < length; index++) begin
        send_quarters(port, port_pe(port), random_line(), 11'(random.below(SIGNALS)));
      end
    end
    window_start = cycle + 400;
    window_end = window_start + 2000;
    wait_cycles(600);
    status_wait(32'h5, 32'h7, 4, "STATUS under load");
    wait_cycles(int'(window_end - cycle) + 10);
    $display("FIGURE egress_puts_per_1000_cycles %0d", (window_puts * 1000) / (window_end - window_start));
    $display("FIGURE ingress_beats_per_1000_cycles %0d", (window_beats * 1000) / (window_end - window_start));

    // mixed traffic with signals, for activity
    zero_ack_percent = 2;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 120; index++) begin
        logic [10:0] signal;
        logic [11:0] pe;
        signal = 11'(64 * port + random.below(12));
        pe = port_pe(port);
        if (random.chance(70)) begin
          send_quarters(port, pe, random_line(), signal);
        end else begin
          send(port, sparse_beat(pe, random_line(), signal, 40), 1'b0, random.below(3));
        end
        if (index % 12 == 11) begin
          send_request(port, pe, random_line(), signal, unique_value(), 4'(random.below(2)));
        end
      end
    end
    wait_drained(8000, "workload");

    // the bench is held to twelve runs, so the link that returns credits after acknowledgment follows here
    // on a fresh core with the largest pool
    credit_pool = 255;
    core_reset(12);
    ack_return();
    final_checks(1'b0);
  endtask

  task automatic run_latency();
    logic [10:0] signal;
    logic [11:0] pe;
    logic [40:0] line;
    idle_link();
    measure_latency = 1'b1;
    wait_core_ready();

    // lone full lines, and lines that close on their fourth quarter
    for (int round = 0; round < 3; round++) begin
      for (int port = 0; port < 4; port++) begin
        send(port, full_beat(port_pe(port), random_line(), 11'(random.below(SIGNALS))), 1'b0);
        wait_cycles(30);
        send_quarters(port, port_pe(port), random_line(), 11'(random.below(SIGNALS)));
        wait_cycles(30);
      end
    end
    wait_drained(500, "store latency");

    // the last acknowledgment arrives long after the request is armed
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 4; port++) begin
        signal = 11'(8 * port + round + 100);
        pe = port_pe(port);
        line = random_line();
        ack_hold[signal] = 1'b1;
        send(port, full_beat(pe, random_line(), signal), 1'b0);
        if (round == 1) begin
          send(port, full_beat(pe, random_line(), signal), 1'b0);
          send_quarters(port, pe, random_line(), signal);
        end
        send_request(port, pe, line, signal, unique_value(), 4'(port), 0);
        wait_cycles(80);
        ack_enable[0] = (port % 2 == 0);
        ack_enable[1] = (port % 2 == 1);
        ack_hold[signal] = 1'b0;
        wait_cycles(40);
        ack_enable[0] = 1'b1;
        ack_enable[1] = 1'b1;
      end
    end
    wait_drained(500, "signal latency");
    final_checks(1'b0);
  endtask

  bit status_polling;

  task automatic run_core_reset();
    logic [31:0] data;
    logic [63:0] values [4];
    logic [10:0] stale [4];
    bit skip [4];
    int stall_beats [4];
    int ready_reads;
    int reset_reads;
    realtime assert_time;
    realtime release_time;
    idle_link();
    set_pool(32);
    wait_core_ready();
    set_idle_cycles(3);

    // traffic on every port, acknowledgments held for one signal per port
    for (int port = 0; port < 4; port++) begin
      stale[port] = 11'(300 + port);
      ack_hold[stale[port]] = 1'b1;
      for (int index = 0; index < 80; index++) begin
        if (index % 4 == 0) begin
          send(port, full_beat(port_pe(port), random_line(), stale[port]), 1'b0);
        end else begin
          send_quarters(port, port_pe(port), random_line(), 11'(random.below(SIGNALS)));
        end
        if (index % 9 == 4) begin
          send_request(port, port_pe(port), random_line(), 11'(random.below(SIGNALS)), unique_value(), 4'd0);
        end
      end
    end

    // register accesses go on through the core reset
    status_polling = 1'b1;
    ready_reads = 0;
    reset_reads = 0;
    assert_time = 1.0e9;
    release_time = 1.0e9;
    fork
      begin
        while (status_polling) begin
          ahb_read({24'b0, REG_STATUS}, data);
          if ($realtime > assert_time + 4 * clk_period + 12.0 && $realtime < release_time + SWEEP_CYCLES * clk_period) begin
            reset_reads++;
            if (data[0]) begin
              fail("STATUS.CORE_READY reads 1 during core reset or sweep");
            end
          end
          if ($realtime > release_time + READY_LIMIT * clk_period + 12.0) begin
            ready_reads++;
            if (!data[0]) begin
              fail("STATUS.CORE_READY reads 0 after the sweep");
            end
          end
          ahb_expect({24'b0, REG_IDLE_CYCLES}, 32'd3, '1, "IDLE_CYCLES across core reset");
        end
      end
    join_none

    wait_cycles(300);
    assert_time = $realtime;
    model.set_idle(3, 8);
    @(negedge clk);
    rst_n = 1'b0;

    // beats go on until the store readies fall, so each port register holds a beat that the reset must drop
    for (int port = 0; port < 4; port++) begin
      send_queue[port].delete();
      for (int index = 0; index < 8; index++) begin
        send(port, full_beat(port_pe(port), random_line(), 11'(500 + port)), 1'b0);
      end
    end
    wait_cycles(12);
    for (int port = 0; port < 4; port++) begin
      send_queue[port].delete();
      port_busy[port] = 1'b0;
    end
    wait_cycles(28);
    rst_n = 1'b1;

    // a reset that lands in the sweep restarts it
    wait_cycles(60);
    core_reset(10);
    release_time = $realtime;

    // stores and two acknowledgments (one below zero, one of count 0) wait for the first cycle after the sweep
    for (int port = 0; port < 4; port++) begin
      skip[port] = port_busy[port] && !port_is_signal[port] && beat_signal(port_beat[port]) == stale[port];
      if (!port_busy[port]) begin
        send(port, full_beat(port_pe(port), random_line(), 11'(400 + port)), 1'b0);
      end
    end
    wait_cycles(1);
    inject_ack(0, 11'h5a5, 1, 1'b0);
    inject_ack(1, 77, 0, 1'b1);
    wait_core_ready();
    wait_cycles(4);
    $display("FIGURE release_to_ready_cycles %0d", first_ready_cycle[4] - (cycle - release_edges));
    for (int port = 0; port < 4; port++) begin
      if (port_accepted[port] != first_ready_cycle[port]) begin
        fail($sformatf("store port %0d beat taken in cycle %0d, its ready rose in cycle %0d", port,
                       port_accepted[port], first_ready_cycle[port]));
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (ack_accepted_cycle[port] != first_ready_cycle[4 + port]) begin
        fail($sformatf("acknowledgment port %0d taken in cycle %0d, its ready rose in cycle %0d", port,
                       ack_accepted_cycle[port], first_ready_cycle[4 + port]));
      end
    end
    wait_drained(3000, "first stores after core reset");

    // counts are gone, so requests on signals counted before the reset fire at once
    for (int port = 0; port < 4; port++) begin
      values[port] = unique_value();
      if (!skip[port]) begin
        send_request(port, port_pe(port), random_line(), stale[port], values[port], 4'd1);
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (!skip[port]) begin
        wait_written(values[port], 60, "request on a signal counted before core reset");
      end
    end
    for (int port = 0; port < 4; port++) begin
      ack_hold[stale[port]] = 1'b0;
    end
    wait_drained(1000, "stale signals");

    // the core copy of IDLE_CYCLES is 3 again
    model.set_idle(3, 3);
    for (int port = 0; port < 4; port++) begin
      for (int gap = 0; gap < 6; gap++) begin
        logic [11:0] pe;
        logic [40:0] line;
        pe = port_pe(port);
        line = random_line();
        send(port, sparse_beat(pe, line, 11'(port), 30), 1'b0, 8);
        send(port, sparse_beat(pe, line, 11'(port), 30), 1'b0, gap);
      end
    end
    wait_drained(3000, "idle probe after core reset");
    status_polling = 1'b0;
    wait_hclk(10);
    if (reset_reads == 0 || ready_reads == 0) begin
      fail("STATUS not sampled during and after the core reset");
    end
    ahb_expect({24'b0, REG_STATUS}, 32'h3, 32'h3, "underflow from the first acknowledgment after reset");
    ahb_expect({24'b0, REG_UNDERFLOW_ID}, 32'h5a5, '1, "UNDERFLOW_ID after reset");
    ahb_write({24'b0, REG_CLEAR}, 32'h2);
    status_wait(32'h1, 32'h3, 20, "CLEAR after reset");

    // a reset of one cycle while the slices are stalled and every port register holds a beat
    return_hold = 1'b1;
    for (int port = 0; port < 4; port++) begin
      stall_beats[port] = port_beats[port];
      for (int index = 0; index < 100; index++) begin
        send(port, full_beat(port_pe(port), random_line(), 11'(random.below(SIGNALS))), 1'b0);
      end
    end
    wait_cycles(300);
    if (st_ready != 4'b0) begin
      fail($sformatf("store readies %b with the link out of credits", st_ready));
    end

    // each slice holds 71 puts before it stalls (staging queue, output buffer and closed register)
    for (int port = 0; port < 4; port++) begin
      if (port_beats[port] - stall_beats[port] < 71) begin
        fail($sformatf("store port %0d stalled after %0d full lines", port, port_beats[port] - stall_beats[port]));
      end
    end
    @(negedge clk);
    rst_n = 1'b0;
    for (int port = 0; port < 4; port++) begin
      send_queue[port].delete();
      port_busy[port] = 1'b0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    return_hold = 1'b0;
    tx_transfers = 0;
    wait_core_ready();
    wait_cycles(200);
    if (tx_transfers != 0 || !drained()) begin
      fail($sformatf("%0d transfers after a reset of one cycle that found the slices stalled", tx_transfers));
    end
    final_checks(1'b0);
  endtask

  task automatic run_fabric_reset();
    logic [31:0] data;
    int write_id;
    int read_id;
    int id_read;
    int late_write;
    idle_link();
    wait_core_ready();
    set_idle_cycles(5);

    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 60; index++) begin
        logic [11:0] pe;
        logic [40:0] line;
        pe = port_pe(port);
        line = random_line();
        send_quarters(port, pe, line, 11'(random.below(SIGNALS)), random.below(3));
        send(port, sparse_beat(pe, random_line(), 11'(random.below(SIGNALS)), 30), 1'b0, random.below(12));
        if (index % 10 == 3) begin
          send_request(port, pe, line, 11'(random.below(SIGNALS)), unique_value(), 4'd1);
        end
      end
    end
    wait_cycles(200);

    // fabric reset alone, a write and a read in the first cycle after release
    model.set_idle(5, 12);
    wait_hclk(1);
    write_id = ahb_post(1'b1, {24'b0, REG_IDLE_CYCLES}, 32'd12);
    read_id = ahb_post(1'b0, {24'b0, REG_IDLE_CYCLES}, '0);
    id_read = ahb_post(1'b0, {24'b0, REG_ID}, '0);
    late_write = ahb_post(1'b1, {24'b0, REG_IDLE_CYCLES}, 32'd12);
    hreset_request = 6;
    ahb_wait_done(write_id, data);
    ahb_wait_done(late_write, data);

    // no copy starts in the first four cycles after release, so both writes finish without wait states
    if (ahb_waits[write_id] != 0 || ahb_waits[late_write] != 0) begin
      fail($sformatf("IDLE_CYCLES writes in the first four cycles after hresetn saw %0d and %0d wait states",
                     ahb_waits[write_id], ahb_waits[late_write]));
    end
    ahb_wait_done(read_id, data);
    if (data != 32'd12) begin
      fail($sformatf("IDLE_CYCLES reads %h after a write in the first cycle after hresetn", data));
    end
    ahb_wait_done(id_read, data);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads %h after hresetn", data));
    end
    status_wait(32'h1, 32'h3, 10, "STATUS after fabric reset");
    wait_cycles(80);
    model.set_idle(12, 12);

    // a second fabric reset returns IDLE_CYCLES to 8
    wait_cycles(200);
    model.set_idle(8, 12);
    hreset_request = 3;
    wait_hclk(6);
    ahb_expect({24'b0, REG_IDLE_CYCLES}, 32'd8, '1, "IDLE_CYCLES after hresetn");
    wait_cycles(80);
    model.set_idle(8, 8);
    wait_drained(8000, "traffic across fabric reset");

    // a fabric reset with UNDERFLOW set, after which UNDERFLOW_ID is captured again
    inject_ack(0, 11'h4d3, 1, 1'b0);
    status_wait(32'h3, 32'h3, 20, "UNDERFLOW ahead of hresetn");
    ahb_expect({24'b0, REG_UNDERFLOW_ID}, 32'h4d3, '1, "UNDERFLOW_ID ahead of hresetn");
    hreset_request = 3;
    wait_hclk(6);
    ahb_expect({24'b0, REG_STATUS}, 32'h3, 32'h3, "UNDERFLOW after hresetn");
    ahb_expect({24'b0, REG_UNDERFLOW_ID}, 32'h4d3, '1, "UNDERFLOW_ID captured again after hresetn");
    ahb_write({24'b0, REG_CLEAR}, 32'h2);
    status_wait(32'h1, 32'h3, 20, "CLEAR after hresetn");
    final_checks(1'b0);
  endtask

  task automatic run_signal_loop();
    logic [10:0] signal;
    logic [63:0] first;
    logic [63:0] second;
    logic [11:0] pe;
    idle_link();
    ack_delay_min = 2;
    ack_delay_max = 30;
    wait_core_ready();

    // put, request, put, request on one signal from two slices at once
    signal = 11'd517;
    for (int index = 0; index < 24; index++) begin
      for (int port = 0; port < 2; port++) begin
        pe = port_pe(port);
        if (index % 3 == 0) begin
          send_quarters(port, pe, random_line(), signal);
        end else begin
          send(port, full_beat(pe, random_line(), signal), 1'b0);
        end
        send_request(port, pe, random_line(), signal, unique_value(), 4'd1);
      end
    end
    wait_drained(12000, "put-with-signal loop");

    // two slices arm one signal one cycle apart
    for (int round = 0; round < 4; round++) begin
      signal = 11'(900 + round);
      first = unique_value();
      second = unique_value();
      send(2, full_beat(port_pe(2), random_line(), signal), 1'b0);
      send(3, full_beat(port_pe(3), random_line(), signal), 1'b0);
      send_request(2, port_pe(2), random_line(), signal, first, 4'd0);
      send_request(3, port_pe(3), random_line(), signal, second, 4'd0, 1);
      wait_drained(2000, "two slices arming one signal");
      wait_written(first, 10, "first arm");
      wait_written(second, 10, "second arm");
    end
    final_checks(1'b0);
  endtask

  task automatic run_same_line();
    logic [10:0] early;
    logic [10:0] late;
    logic [11:0] pe;
    logic [40:0] line;
    logic [63:0] early_value;
    logic [63:0] late_value;
    idle_link();
    wait_core_ready();

    for (int round = 0; round < 4; round++) begin
      int port;
      port = round;
      early = 11'(1200 + 2 * round);
      late = 11'(1201 + 2 * round);
      pe = port_pe(port);
      line = random_line();
      early_value = unique_value();
      late_value = unique_value();

      // alternating signal IDs on one line, with the acknowledgments of the first signal held
      ack_hold[early] = 1'b1;
      send(port, quarter_beat(pe, line, early, 0), 1'b0);
      send(port, quarter_beat(pe, line, late, 1), 1'b0);
      send(port, quarter_beat(pe, line, early, 2), 1'b0);
      send(port, quarter_beat(pe, line, late, 3), 1'b0);
      send(port, quarter_beat(pe, line, late, 0), 1'b0);
      send(port, quarter_beat(pe ^ 12'h400, line, late, 1), 1'b0);
      send_request(port, pe, line, early, early_value, 4'd1);
      send_request(port, pe, line, late, late_value, 4'd1);
      wait_written(late_value, 200, "request behind the second signal");
      wait_cycles(100);
      if (written_cycle(early_value) >= 0) begin
        fail("request for the first signal written while its puts were unacknowledged");
      end
      ack_hold[early] = 1'b0;
      wait_drained(500, "same line, two signals");
    end

    // a request with the header of the open put closes it, and its lanes never join it
    for (int round = 0; round < 16; round++) begin
      int port;
      port = round % 4;
      pe = port_pe(port);
      line = random_line();
      late = 11'(1300 + round);
      late_value = unique_value();
      send(port, quarter_beat(pe, line, late, round % 4), 1'b0);
      send_request(port, pe, line, late, late_value, 4'd1);
      wait_written(late_value, 200, "request with the header of the open put");
    end
    wait_drained(500, "requests with the header of the open put");
    final_checks(1'b0);
  endtask

  task automatic run_credits();
    logic [63:0] values [4];
    longint first;
    longint second;
    int released;
    int sent [4];
    idle_link();
    set_pool(16);
    return_hold = 1'b1;
    wait_core_ready();

    // the pool is spent and no credit comes back while puts queue and signals fire
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 30; index++) begin
        send(port, full_beat(port_pe(port), random_line(), 11'(40 + port)), 1'b0);
      end
      send_request(port, port_pe(port), random_line(), 11'(40 + port), unique_value(), 4'd1);
    end
    wait_cycles(150);

    // set X to 1, then to 2, with the egress out of credits
    values[0] = {32'h1, random.word()};
    values[1] = {32'h2, random.word()};
    values[2] = {32'h3, random.word()};
    values[3] = {32'h4, random.word()};
    send_request(0, port_pe(0), 41'h1234, 11'd1999, values[0], 4'd0);
    send_request(0, port_pe(0), 41'h1234, 11'd1999, values[1], 4'd0);

    // and across ports, far enough apart that the order is defined
    send_request(1, port_pe(1), 41'h99, 11'd1998, values[2], 4'd0);
    wait_cycles(60);
    send_request(2, port_pe(2), 41'h99, 11'd1998, values[3], 4'd0);
    wait_cycles(300);
    if (tx_transfers != 16) begin
      fail($sformatf("%0d transfers sent on a pool of 16 credits", tx_transfers));
    end
    released = put_log.size();
    return_hold = 1'b0;
    wait_drained(3000, "credit release");
    sent = '{30, 30, 30, 30};
    check_round_robin(released, sent, 4'b1111, "four slices after a credit stall");
    first = written_cycle(values[0]);
    second = written_cycle(values[1]);
    if (first < 0 || second < 0 || first > second) begin
      fail($sformatf("writes of one signal in cycles %0d and %0d, expected 1 then 2", first, second));
    end
    first = written_cycle(values[2]);
    second = written_cycle(values[3]);
    if (first < 0 || second < 0 || first > second) begin
      fail($sformatf("writes of one signal from two ports in cycles %0d and %0d, expected port 1 first", first, second));
    end

    // two slices alternate
    return_hold = 1'b1;
    put_log.delete();
    for (int index = 0; index < 20; index++) begin
      send(1, full_beat(port_pe(1), random_line(), 11'd41), 1'b0);
      send(3, full_beat(port_pe(3), random_line(), 11'd43), 1'b0);
    end
    wait_cycles(200);
    released = put_log.size();
    return_hold = 1'b0;
    wait_drained(3000, "two slices after a credit stall");
    sent = '{0, 20, 0, 20};
    check_round_robin(released, sent, 4'b1010, "two slices after a credit stall");

    // credits withheld at random with a small pool
    ack_delay_max = 60;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 50; index++) begin
        send_quarters(port, port_pe(port), random_line(), 11'(60 + random.below(4)), random.below(2));
        if (index % 7 == 6) begin
          send_request(port, port_pe(port), random_line(), 11'(60 + random.below(4)), unique_value(), 4'd1);
        end
      end
    end
    for (int round = 0; round < 12; round++) begin
      credit_hold = random.chance(50);
      wait_cycles(random.range(20, 120));
    end
    credit_hold = 1'b0;
    wait_drained(6000, "credit toggling");
    final_checks(1'b0);
  endtask

  task automatic run_credits_early();
    idle_link();
    set_pool(24);
    return_hold = 1'b1;
    wait_core_ready();

    // every credit of the pool, returned from the first allowed cycle, is usable
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 10; index++) begin
        send(port, full_beat(port_pe(port), random_line(), 11'(random.below(SIGNALS))), 1'b0);
      end
    end
    wait_cycles(300);
    if (tx_transfers != 24) begin
      fail($sformatf("%0d transfers on a pool of 24 credits returned from the first cycle", tx_transfers));
    end
    return_hold = 1'b0;
    wait_drained(2000, "early credits");

    // the largest pool
    credit_pool = 255;
    core_reset(12);
    return_hold = 1'b1;
    tx_transfers = 0;
    wait_core_ready();
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 70; index++) begin
        send(port, full_beat(port_pe(port), random_line(), 11'(random.below(SIGNALS))), 1'b0);
      end
    end
    wait_cycles(600);
    if (tx_transfers != 255) begin
      fail($sformatf("%0d transfers on a pool of 255 credits", tx_transfers));
    end
    return_hold = 1'b0;
    wait_drained(3000, "full pool");
    final_checks(1'b0);
  endtask

  bit feeding;
  bit feed_request;
  logic [10:0] feed_signal;

  task automatic count_window(int length, string name, int minimum);
    longint start;
    longint puts;
    start = cycle;
    puts = tx_puts;
    wait_cycles(length);
    $display("FIGURE %s %0d", name, ((tx_puts - puts) * 1000) / (cycle - start));
    if (tx_puts - puts < minimum) begin
      fail($sformatf("one slice sent %0d puts in %0d cycles (%s)", tx_puts - puts, length, name));
    end
  endtask

  task automatic run_single_slice();
    logic [11:0] pe;
    idle_link();
    set_pool(64);
    wait_core_ready();
    pe = port_pe(1);
    feeding = 1'b1;
    feed_request = 1'b0;
    feed_signal = 11'd34;

    // one slice, a full line every cycle
    fork
      begin
        while (feeding) begin
          while (send_queue[1].size() < 8) begin
            if (feed_request) begin
              send_request(1, pe, random_line(), feed_signal, unique_value(), 4'd1);
              feed_request = 1'b0;
            end
            send(1, full_beat(pe, random_line(), 11'd33), 1'b0);
          end
          @(negedge clk);
        end
      end
    join_none
    wait_cycles(200);
    count_window(500, "single_slice_puts_per_1000_cycles", 498);

    // credits withheld, then full rate once the queue drains
    credit_hold = 1'b1;
    wait_cycles(150);
    credit_hold = 1'b0;
    wait_cycles(400);
    count_window(500, "single_slice_after_credit_stall_puts_per_1000_cycles", 498);

    // a signal request with its count at zero takes one transfer
    feed_request = 1'b1;
    wait_cycles(300);
    count_window(500, "single_slice_after_request_puts_per_1000_cycles", 498);

    // and one on the busy signal, written once the stream stops
    feed_signal = 11'd33;
    feed_request = 1'b1;
    wait_cycles(100);
    feeding = 1'b0;
    wait_drained(3000, "single slice");

    // the bench is held to twelve runs, so the acknowledged stream follows
    // here on a fresh core with the largest pool
    idle_link();
    credit_pool = 255;
    core_reset(12);
    lone_slice_acks();

    // a second signal in the stream's bank, each case on a fresh core
    core_reset(12);
    bank_wait(1'b0);
    core_reset(12);
    bank_wait(1'b1);

    // and beside a stream acknowledged in pairs
    core_reset(12);
    ack_pair_patterns();
    final_checks(1'b0);
  endtask

  // every credit back the next cycle, every put acknowledged singly on either port
  task automatic quick_link();

    // delays count from the edge that samples the transfer, so 0 is the next cycle
    credit_delay_min = 0;
    credit_delay_max = 0;
    ack_delay_min = 0;
    ack_delay_max = 3;
    ack_combine_max = 1;
    ack_port_random = 1'b1;
  endtask

  function automatic beat_t ordered_beat(logic [11:0] pe, logic [40:0] line, logic [10:0] signal);
    beat_t beat;
    beat = header_beat(pe, line, signal);
    for (int lane = 0; lane < 16; lane++) begin
      beat = with_lane(beat, lane, 4'(lane), random.word());
    end
    return beat;
  endfunction

  // one slice at full rate, every put acknowledged singly on either port
  task automatic lone_slice_acks();
    logic [11:0] pe;
    logic [40:0] line;
    quick_link();
    wait_core_ready();
    pe = port_pe(2);
    line = random_line();
    feeding = 1'b1;

    // a full line in order on a new address every cycle
    fork
      begin
        while (feeding) begin
          while (send_queue[2].size() < 8) begin
            send(2, ordered_beat(pe, line, 11'(random.below(SIGNALS))), 1'b0);
            line++;
          end
          @(negedge clk);
        end
      end
    join_none
    wait_cycles(200);
    for (int window = 0; window < 2; window++) begin
      count_window(1000, "lone_slice_acks_puts_per_1000_cycles", 1000);
    end
    feeding = 1'b0;
    wait_drained(3000, "lone slice with acknowledgments");
  endtask

  task automatic run_lone_slice_acks();
    idle_link();
    set_pool(255);
    lone_slice_acks();
    final_checks(1'b0);
  endtask

  // port 0 streams a put a cycle to signal 0x3ff while port 1 signals other IDs of bank 7,
  // once at count zero or in rounds behind a put of their own
  task automatic bank_wait(bit with_put);
    logic [11:0] pe;
    logic [40:0] line;
    logic [10:0] signal;
    logic [63:0] value;
    int beats;
    longint accepted;
    longint start;
    longint written;
    longint worst;
    longint stopped;
    bit late;
    string name;
    quick_link();
    wait_core_ready();
    pe = port_pe(0);
    line = random_line();
    feeding = 1'b1;

    fork
      begin
        while (feeding) begin
          while (send_queue[0].size() < 8) begin
            send(0, ordered_beat(pe, line, 11'h3ff), 1'b0);
            line++;
          end
          @(negedge clk);
        end
      end
    join_none
    wait_cycles(300);

    // a request follows its put after 0 to 3 cycles, and each is written, with port 0 still taking a beat
    // every cycle, before the next is sent
    name = with_put ? "bank_wait_ack_to_write_cycles" : "bank_wait_request_to_write_cycles";
    worst = 0;
    late = 1'b0;
    for (int round = 0; round < (with_put ? 4 : 1); round++) begin
      signal = with_put ? WAIT_SIGNALS[round] : 11'h187;
      value = unique_value();
      beats = port_beats[1] + 1;
      if (with_put) begin
        send(1, full_beat(port_pe(1), random_line(), signal), 1'b0);
        beats++;
      end
      send_request(1, port_pe(1), random_line(), signal, value, 4'd1, with_put ? round : 0);
      while (port_beats[1] < beats) begin
        @(negedge clk);
      end
      accepted = port_accepted[1];
      while (written_cycle(value) < 0 && cycle - accepted < BANK_WAIT_LIMIT) begin
        @(negedge clk);
      end
      written = written_cycle(value);
      if (written < 0) begin
        late = 1'b1;
        break;
      end
      start = with_put ? model.signal_state(signal).last_ack_cycle : accepted;
      if (written - start > worst) begin
        worst = written - start;
      end
      if (cycle - port_accepted[0] > STREAM_GAP) begin
        fail($sformatf("signal %0d written in cycle %0d, but port 0 took no beat after cycle %0d", signal, written,
                       port_accepted[0]));
      end
      if (written - start > BANK_WAIT_BOUND) begin
        fail($sformatf("signal %0d written %0d cycles after its %s (cycle %0d) while port 0 streamed into its bank",
                       signal, written - start, with_put ? "acknowledgment" : "request", start));
      end
      wait_cycles(random.range(20, 60));
    end
    feeding = 1'b0;
    stopped = cycle;
    wait_drained(3000, "stream into one bank");

    // a late write is timed once the stream has stopped
    if (late) begin
      written = written_cycle(value);
      start = with_put ? model.signal_state(signal).last_ack_cycle : accepted;
      if (written < 0 || start < 0) begin
        fail($sformatf("signal %0d never written (request of cycle %0d)", signal, accepted));
        return;
      end
      worst = written - start;
      fail($sformatf("signal %0d not written within %0d cycles of its request (cycle %0d) while port 0 streamed to signal %0d (%s), written in cycle %0d after the stream stopped in cycle %0d",
                     signal, BANK_WAIT_LIMIT, accepted, 11'h3ff,
                     with_put ? $sformatf("acknowledgment taken in cycle %0d", start) : "count zero", written, stopped));
    end
    $display("FIGURE %s %0d", name, worst);
  endtask

  task automatic run_bank_wait();
    idle_link();
    set_pool(255);
    bank_wait(1'b0);
    core_reset(12);
    bank_wait(1'b1);
    final_checks(1'b0);
  endtask

  // port 0 streams a put a cycle to signal 0x14c, which the link acknowledges two at a time, either as one
  // acknowledgment of two on port 0 or as one of one on each port, and port 1 signals other IDs of bank 4
  // at count zero
  task automatic ack_pairs(bit split, inout longint worst);
    logic [11:0] pe;
    logic [40:0] line;
    logic [10:0] signal;
    logic [63:0] value;
    int beats;
    longint accepted;
    longint written;
    longint stopped;
    bit late;
    string pattern;
    quick_link();
    ack_port_random = 1'b0;
    ack_delay_max = 0;
    zero_ack_percent = 0;
    ack_combine_min = 2;
    ack_combine_max = 2;
    ack_gap = 1;
    ack_split = split;
    if (split) begin
      pattern = "one of count 1 on each port every other cycle";
    end else begin
      pattern = "one of count 2 on port 0 every other cycle";
    end
    wait_core_ready();
    pe = port_pe(0);
    line = random_line();
    feeding = 1'b1;

    // beats go in twos, so that every put is acknowledged in a pair
    fork
      begin
        while (feeding) begin
          while (send_queue[0].size() < 8) begin
            repeat (2) begin
              send(0, ordered_beat(pe, line, ACK_SIGNAL), 1'b0);
              line++;
            end
          end
          @(negedge clk);
        end
      end
    join_none
    wait_cycles(300);

    // each request is written, with port 0 still taking a beat every cycle, before the next is sent
    late = 1'b0;
    foreach (PAIR_WAIT_SIGNALS[round]) begin
      signal = PAIR_WAIT_SIGNALS[round];
      value = unique_value();
      beats = port_beats[1] + 1;
      send_request(1, port_pe(1), random_line(), signal, value, 4'd1);
      while (port_beats[1] < beats) begin
        @(negedge clk);
      end
      accepted = port_accepted[1];
      while (written_cycle(value) < 0 && cycle - accepted < BANK_WAIT_LIMIT) begin
        @(negedge clk);
      end
      written = written_cycle(value);
      if (written < 0) begin
        late = 1'b1;
        break;
      end
      if (written - accepted > worst) begin
        worst = written - accepted;
      end
      if (cycle - port_accepted[0] > STREAM_GAP) begin
        fail($sformatf("signal %0d written in cycle %0d, but port 0 took no beat after cycle %0d", signal, written,
                       port_accepted[0]));
      end
      if (written - accepted > BANK_WAIT_BOUND) begin
        fail($sformatf("signal %0d written %0d cycles after its request (cycle %0d) while port 0 streamed to signal %0d with acknowledgments %s",
                       signal, written - accepted, accepted, ACK_SIGNAL, pattern));
      end
      wait_cycles(random.range(20, 60));
    end
    feeding = 1'b0;
    wait_drained(3000, "stream acknowledged in pairs");
    stopped = port_accepted[0];

    // a late write is timed once the stream has stopped
    if (late) begin
      written = written_cycle(value);
      if (written < 0) begin
        fail($sformatf("signal %0d never written (request of cycle %0d)", signal, accepted));
      end else begin
        if (written - accepted > worst) begin
          worst = written - accepted;
        end
        fail($sformatf("signal %0d not written within %0d cycles of its request (cycle %0d) while port 0 streamed to signal %0d with acknowledgments %s, written in cycle %0d after the stream stopped (last beat in cycle %0d)",
                       signal, BANK_WAIT_LIMIT, accepted, ACK_SIGNAL, pattern, written, stopped));
      end
    end
    ack_combine_min = 1;
    ack_gap = 0;
    ack_split = 1'b0;
  endtask

  // both patterns, each on a fresh core
  task automatic ack_pair_patterns();
    longint worst;
    worst = 0;
    ack_pairs(1'b0, worst);
    core_reset(12);
    ack_pairs(1'b1, worst);
    $display("FIGURE ack_pairs_request_to_write_cycles %0d", worst);
  endtask

  task automatic run_ack_pairs();
    idle_link();
    set_pool(255);
    ack_pair_patterns();
    final_checks(1'b0);
  endtask

  // puts to signals whose acknowledgments are held, then the acknowledgments alone, one of count 1 in every
  // cycle in which port 0 is free, or in which each port is free
  task automatic ack_stream(bit spread, bit both_ports);
    logic [11:0] pe;
    logic [40:0] line;
    logic [10:0] signals [$];
    longint puts;
    longint base;
    longint start;
    longint counted;
    longint rate;
    int count;
    string target;
    string ports;
    string name;
    quick_link();
    ack_port_random = 1'b0;
    ack_delay_max = 0;
    ack_combine_max = 1;
    zero_ack_percent = 0;
    ack_enable[1] = both_ports;
    if (spread) begin
      target = "16 signals of bank 4";
      name = "ack_stream_bank";
    end else begin
      target = $sformatf("signal %0d", ACK_SIGNAL);
      name = "ack_stream_signal";
    end
    if (both_ports) begin
      ports = "both ports";
      name = {name, "_two_ports"};
    end else begin
      ports = "port 0";
    end
    name = {name, "_acks_per_1000_cycles"};
    wait_core_ready();

    // one signal, or 16 signals of its bank taken in turn
    for (int index = 0; index < (spread ? 16 : 1); index++) begin
      signals.push_back(spread ? 11'(ACK_BANK_FIRST + 8 * index) : ACK_SIGNAL);
      ack_hold[signals[index]] = 1'b1;
    end
    pe = port_pe(0);
    line = random_line();
    puts = tx_puts;
    for (int index = 0; index < ACK_STREAM_PUTS; index++) begin
      send(0, ordered_beat(pe, line, signals[index % signals.size()]), 1'b0);
      line++;
    end
    count = 0;
    while (tx_puts - puts < ACK_STREAM_PUTS && count < 2000) begin
      @(negedge clk);
      count++;
    end
    wait_cycles(20);

    // the first cycles fill the tracker's acknowledgment buffers, so the count starts later
    base = acks_taken;
    foreach (signals[index]) begin
      ack_hold[signals[index]] = 1'b0;
    end
    count = 0;
    while (acks_taken == base && count < 100) begin
      @(negedge clk);
      count++;
    end
    wait_cycles(ACK_STREAM_SETTLE);
    start = cycle;
    counted = acks_taken;
    while (acks_taken - base < ACK_STREAM_PUTS && cycle - start < 4000) begin
      @(negedge clk);
    end
    rate = ((acks_taken - counted) * 1000) / (cycle - start);
    $display("FIGURE %s %0d", name, rate);
    if (rate < 1000) begin
      fail($sformatf("%0d acknowledgments of count 1 to %s on %s taken in cycles %0d to %0d, fewer than one a cycle",
                     acks_taken - counted, target, ports, start + 1, cycle));
    end
    wait_drained(3000, "acknowledgments alone");
    ack_enable[1] = 1'b1;
  endtask

  task automatic ack_streams();
    ack_stream(1'b0, 1'b0);
    ack_stream(1'b0, 1'b1);
    ack_stream(1'b1, 1'b0);
    ack_stream(1'b1, 1'b1);
  endtask

  task automatic run_ack_stream();
    idle_link();
    ack_streams();
    final_checks(1'b0);
  endtask

  // four ports offer a full line every cycle, the first 600 puts to signal 0x14c and the rest to IDs drawn
  // from 0 to 2047, and the link returns each put's credit only once its acknowledgment is taken
  task automatic ack_return();
    logic [11:0] pes [4];
    logic [40:0] lines [4];
    int sent [4];
    longint puts;
    longint fewest;
    string counts;
    bit missing;
    quick_link();

    // the delay counts from the edge that samples the transfer
    ack_delay_min = RETURN_ACK_DELAY - 1;
    ack_delay_max = RETURN_ACK_DELAY - 1;
    ack_combine_max = 1;
    ack_port_random = 1'b1;
    zero_ack_percent = 0;
    credit_after_ack = 1'b1;
    wait_core_ready();
    for (int port = 0; port < 4; port++) begin
      pes[port] = port_pe(port);
      lines[port] = random_line();
      sent[port] = 0;
    end
    feeding = 1'b1;

    fork
      begin
        while (feeding) begin
          for (int port = 0; port < 4; port++) begin
            while (send_queue[port].size() < 8) begin
              send(port, ordered_beat(pes[port], lines[port],
                                      sent[port] < RETURN_FIRST_PUTS / 4 ? ACK_SIGNAL : 11'(random.below(SIGNALS))),
                   1'b0);
              lines[port]++;
              sent[port]++;
            end
          end
          @(negedge clk);
        end
      end
    join_none
    wait_cycles(RETURN_WARMUP);

    // every window holds a put per cycle, through the acknowledgments of the first 600 puts and beyond
    fewest = RETURN_WINDOW;
    counts = "";
    missing = 1'b0;
    for (int window = 0; window < RETURN_WINDOWS; window++) begin
      puts = tx_puts;
      wait_cycles(RETURN_WINDOW);
      counts = {counts, $sformatf(" %0d", tx_puts - puts)};
      if (tx_puts - puts < fewest) begin
        fewest = tx_puts - puts;
      end
      if (tx_puts - puts < RETURN_WINDOW) begin
        missing = 1'b1;
      end
    end
    if (missing) begin
      fail($sformatf("puts in windows of %0d cycles from cycle %0d, with credits returned after acknowledgment:%s (expected %0d each)",
                     RETURN_WINDOW, cycle - RETURN_WINDOW * RETURN_WINDOWS + 1, counts, RETURN_WINDOW));
    end
    $display("FIGURE ack_return_puts_per_1000_cycles %0d", (fewest * 1000) / RETURN_WINDOW);
    feeding = 1'b0;
    wait_drained(4000, "puts limited by acknowledgments");
    credit_after_ack = 1'b0;
  endtask

  task automatic run_ack_return();
    set_pool(255);
    ack_return();
    final_checks(1'b0);
  endtask

  task automatic run_held_arm();
    int port;
    logic [10:0] armed;
    logic [10:0] other;
    logic [11:0] pe;
    logic [63:0] values [3];
    idle_link();
    wait_core_ready();

    for (int round = 0; round < 4; round++) begin
      longint puts;
      port = round;
      armed = 11'(700 + round);
      other = 11'(708 + round);
      pe = port_pe(port);
      values[0] = unique_value();
      values[1] = unique_value();
      values[2] = unique_value();

      // put A, arm X twice, put B for S, arm S
      ack_hold[armed] = 1'b1;
      send(port, full_beat(pe, random_line(), armed), 1'b0);
      send_request(port, pe, random_line(), armed, values[0], 4'd0);
      send_request(port, pe, random_line(), armed, values[1], 4'd1);
      send_quarters(port, pe, random_line(), other);
      send_request(port, pe, random_line(), other, values[2], 4'd0);
      wait_cycles(150);
      puts = tx_puts;
      if (written_cycle(values[0]) >= 0 || written_cycle(values[2]) >= 0) begin
        fail("signal written while an acknowledgment was held");
      end
      ack_hold[armed] = 1'b0;
      wait_written(values[2], 200, "signal behind a held arm");
      if (written_cycle(values[1]) < written_cycle(values[0])) begin
        fail("second write of a signal before the first");
      end
      wait_drained(500, "held arm");
    end

    // all 256 slots of the armed table in use, then one request more, which waits for a free slot
    begin
      logic [63:0] table_values [257];
      logic [10:0] signal;
      longint puts;
      puts = tx_puts;
      for (int index = 0; index < 256; index++) begin
        port = index % 4;
        signal = 11'(1024 + index);
        table_values[index] = unique_value();
        ack_hold[signal] = 1'b1;
        send(port, full_beat(port_pe(port), random_line(), signal), 1'b0);
        send_request(port, port_pe(port), random_line(), signal, table_values[index], 4'd1);
      end
      wait_cycles(1000);

      // every request found a slot, so the puts behind them are counted and sent
      for (port = 0; port < 4; port++) begin
        send(port, full_beat(port_pe(port), random_line(), 11'(1600 + port)), 1'b0);
      end
      wait_cycles(200);
      if (tx_puts - puts != 260) begin
        fail($sformatf("%0d of 260 puts sent with 256 requests armed", tx_puts - puts));
      end
      table_values[256] = unique_value();
      send_request(0, port_pe(0), random_line(), 11'd1400, table_values[256], 4'd1);
      wait_cycles(100);
      foreach (table_values[index]) begin
        if (written_cycle(table_values[index]) >= 0) begin
          fail($sformatf("signal write %0d of 257 sent with its count held or the armed table full", index));
          break;
        end
      end
      for (int index = 0; index < 256; index++) begin
        ack_hold[1024 + index] = 1'b0;
      end
      wait_drained(3000, "full armed table");
      foreach (table_values[index]) begin
        wait_written(table_values[index], 10, "full armed table");
      end
    end

    // more than 512 puts of one signal unacknowledged, so its count carries into the upper bits
    begin
      logic [63:0] deep_value;
      ack_hold[11'd1960] = 1'b1;
      for (int index = 0; index < 560; index++) begin
        port = index % 4;
        send(port, full_beat(port_pe(port), random_line(), 11'd1960), 1'b0);
      end
      deep_value = unique_value();
      send_request(0, port_pe(0), random_line(), 11'd1960, deep_value, 4'd1);
      wait_cycles(700);
      if (written_cycle(deep_value) >= 0) begin
        fail("signal written with 560 puts unacknowledged");
      end
      ack_hold[11'd1960] = 1'b0;
      wait_drained(3000, "count above 512");
      wait_written(deep_value, 10, "count above 512");
    end

    // requests at count zero from all four ports in one cycle, in four banks
    for (int round = 0; round < 8; round++) begin
      logic [63:0] burst_values [4];
      for (port = 0; port < 4; port++) begin
        burst_values[port] = unique_value();
        send_request(port, port_pe(port), random_line(), 11'(1500 + 8 * round + 2 * port + round % 2),
                     burst_values[port], 4'd1);
      end
      foreach (burst_values[index]) begin
        wait_written(burst_values[index], 100, "requests from four ports in one cycle");
      end
    end
    wait_drained(500, "requests from four ports in one cycle");

    // held acknowledgments released one a cycle, on a fresh core
    core_reset(12);
    ack_streams();
    final_checks(1'b0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] pe;
    logic [40:0] line;
    int first;
    int second;
    idle_link();
    wait_core_ready();

    // reset values, aliases and unmapped offsets
    ahb_expect({24'b0, REG_ID}, ID_VALUE, '1, "ID");
    ahb_expect({24'b0, REG_IDLE_CYCLES}, 32'd8, '1, "IDLE_CYCLES reset value");
    ahb_expect({24'b0, REG_STATUS}, 32'h1, '1, "STATUS reset value");
    ahb_expect({24'b0, REG_UNDERFLOW_ID}, 32'h0, '1, "UNDERFLOW_ID reset value");
    ahb_expect({24'b0, REG_CLEAR}, 32'h0, '1, "CLEAR reads 0");
    ahb_expect(32'hdead_be00, ID_VALUE, '1, "ID through upper address bits");
    for (int offset = 20; offset < 256; offset += 4 + 8 * random.below(3)) begin
      ahb_write(32'(offset), random.word());
      ahb_expect(32'(offset), 32'h0, '1, "unmapped offset");
    end
    ahb_expect({24'b0, REG_IDLE_CYCLES}, 32'd8, '1, "IDLE_CYCLES after unmapped writes");

    // writes to read-only registers, narrow writes and deselected transfers change nothing
    ahb_write({24'b0, REG_ID}, 32'h0);
    ahb_write({24'b0, REG_STATUS}, 32'hffff_ffff);
    ahb_write({24'b0, REG_UNDERFLOW_ID}, 32'h7ff);
    ahb_write({24'b0, REG_IDLE_CYCLES}, 32'h11, 3'd0);
    ahb_write({24'b0, REG_IDLE_CYCLES}, 32'h1111, 3'd1);
    ahb_write({24'b0, REG_IDLE_CYCLES}, 32'h22, 3'd2, 1'b0);
    first = ahb_post(1'b1, {24'b0, REG_IDLE_CYCLES}, 32'h33, 3'd2, 1'b1, 2'b00);
    ahb_wait_done(first, data);
    ahb_expect({24'b0, REG_ID}, ID_VALUE, '1, "ID after a write");
    ahb_expect({24'b0, REG_IDLE_CYCLES}, 32'd8, '1, "IDLE_CYCLES after ignored writes");
    ahb_expect({24'b0, REG_UNDERFLOW_ID}, 32'h0, '1, "UNDERFLOW_ID after a write");

    // back-to-back writes of IDLE_CYCLES, the second may wait for the copy
    first = ahb_post(1'b1, {24'b0, REG_IDLE_CYCLES}, 32'hff);
    second = ahb_post(1'b1, {24'b0, REG_IDLE_CYCLES}, 32'h03);
    ahb_wait_done(first, data);
    ahb_wait_done(second, data);
    ahb_expect({24'b0, REG_IDLE_CYCLES}, 32'h3, '1, "IDLE_CYCLES after two writes");
    wait_cycles(60);
    model.set_idle(3, 3);

    // idle close follows the register
    for (int value = 0; value < 3; value++) begin
      int idle;
      idle = (value == 0) ? 3 : (value == 1) ? 0 : 20;
      if (value > 0) begin
        set_idle_cycles(idle);
      end
      for (int port = 0; port < 4; port++) begin
        int gaps [8];
        gaps = '{0, 1, 2, idle - 2, idle - 1, idle, idle + 1, idle + 2 + random.below(4)};
        foreach (gaps[index]) begin
          if (gaps[index] >= 0) begin
            pe = port_pe(port);
            line = random_line();
            send(port, sparse_beat(pe, line, 11'(port), 20), 1'b0, 30);
            send(port, sparse_beat(pe, line, 11'(port), 20), 1'b0, gaps[index]);
            send(port, sparse_beat(pe, line, 11'(port), 20), 1'b0, gaps[index]);
          end
        end

        // beats without a valid lane count as idle cycles
        for (int empties = idle - 1; empties <= idle + 1; empties++) begin
          pe = port_pe(port);
          line = random_line();
          send(port, sparse_beat(pe, line, 11'(port), 20), 1'b0, 30);
          for (int index = 0; index < empties; index++) begin
            send(port, empty_beat(pe, line, 11'(port)), 1'b0);
          end
          send(port, sparse_beat(pe, line, 11'(port), 20), 1'b0);
        end
      end
      wait_drained(4000, "idle close");
    end
    set_idle_cycles(8);

    // underflow and its first signal ID
    inject_ack(1, 11'h3c5, 1, 1'b0);
    status_wait(32'h3, 32'h3, 20, "UNDERFLOW after an acknowledgment below zero");
    ahb_expect({24'b0, REG_UNDERFLOW_ID}, 32'h3c5, '1, "UNDERFLOW_ID");
    inject_ack(0, 11'h2a, 3, 1'b0);
    wait_hclk(30);
    ahb_expect({24'b0, REG_UNDERFLOW_ID}, 32'h3c5, '1, "UNDERFLOW_ID keeps the first");
    ahb_write({24'b0, REG_CLEAR}, 32'hffff_fffd);
    ahb_write({24'b0, REG_CLEAR}, 32'h2, 3'd0);
    wait_hclk(30);
    ahb_expect({24'b0, REG_STATUS}, 32'h2, 32'h2, "UNDERFLOW after writes that do not clear it");
    ahb_write({24'b0, REG_CLEAR}, 32'h2);
    status_wait(32'h1, 32'h3, 20, "UNDERFLOW after CLEAR");
    ahb_expect({24'b0, REG_CLEAR}, 32'h0, '1, "CLEAR reads 0");
    inject_ack(0, 11'h2a, 2, 1'b0);
    status_wait(32'h3, 32'h3, 20, "second UNDERFLOW");
    ahb_expect({24'b0, REG_UNDERFLOW_ID}, 32'h2a, '1, "UNDERFLOW_ID after CLEAR");
    ahb_write({24'b0, REG_CLEAR}, 32'h2);
    status_wait(32'h1, 32'h3, 20, "second CLEAR");

    // underflows go on through a clear, so the flag stays set and UNDERFLOW_ID takes the later signal
    inject_ack(1, 11'h155, 1, 1'b0);
    status_wait(32'h3, 32'h3, 20, "UNDERFLOW ahead of a clear under underflows");
    ahb_expect({24'b0, REG_UNDERFLOW_ID}, 32'h155, '1, "UNDERFLOW_ID ahead of a clear under underflows");
    for (int index = 0; index < 100; index++) begin
      inject_ack(0, 11'h6b2, 1, 1'b0);
      inject_ack(1, 11'h6b2, 1, 1'b0);
    end
    ahb_write({24'b0, REG_CLEAR}, 32'h2);
    wait_drained(400, "underflows through a clear");
    wait_hclk(20);
    ahb_expect({24'b0, REG_STATUS}, 32'h3, 32'h3, "UNDERFLOW after a clear under underflows");
    ahb_expect({24'b0, REG_UNDERFLOW_ID}, 32'h6b2, '1, "UNDERFLOW_ID after a clear under underflows");
    ahb_write({24'b0, REG_CLEAR}, 32'h2);
    status_wait(32'h1, 32'h3, 20, "third CLEAR");

    // the count stayed at zero, so a put and its request still wait for the acknowledgment
    pe = port_pe(2);
    ack_hold[11'h3c5] = 1'b1;
    send(2, full_beat(pe, random_line(), 11'h3c5), 1'b0);
    send_request(2, pe, random_line(), 11'h3c5, 64'h0123_4567_89ab_cdef, 4'd0);
    wait_cycles(100);
    if (written_cycle(64'h0123_4567_89ab_cdef) >= 0) begin
      fail("signal written before its put was acknowledged, after an underflow");
    end
    ack_hold[11'h3c5] = 1'b0;
    wait_drained(400, "put after underflow");

    // BUSY while one slice holds an open put
    set_idle_cycles(255);
    for (int port = 0; port < 4; port++) begin
      send(port, sparse_beat(port_pe(port), random_line(), 11'd5, 30), 1'b0);
      wait_cycles(30);
      ahb_expect({24'b0, REG_STATUS}, 32'h5, 32'h7, $sformatf("BUSY with an open put on port %0d", port));
      wait_drained(600, "open put");
      status_wait(32'h1, 32'h7, 10, "BUSY after the put left");
    end
    set_idle_cycles(8);
    final_checks(1'b0);
  endtask

  task automatic run_random();
    int length;
    idle_link();
    set_pool(random.range(6, 64));
    credit_delay_max = random.range(1, 20);
    ack_delay_min = 1;
    ack_delay_max = random.range(5, 80);
    ack_combine_max = random.range(1, 31);
    zero_ack_percent = 3;
    wait_core_ready();

    for (int port = 0; port < 4; port++) begin
      logic [40:0] lines [6];
      logic [11:0] pes [2];
      foreach (lines[index]) begin
        lines[index] = random_line();
      end
      pes[0] = port_pe(port);
      pes[1] = port_pe(port);
      length = 0;
      while (length < 700) begin
        int choice;
        int gap;
        logic [11:0] pe;
        logic [40:0] line;
        logic [10:0] signal;
        choice = random.below(100);
        gap = random.chance(60) ? 0 : random.chance(50) ? random.below(4) : random.range(5, 20);
        pe = pes[random.below(2)];
        line = lines[random.below(6)];
        signal = 11'(random.below(6) * 8 + random.below(2));
        if (choice < 45) begin
          for (int part = 0; part < 1 + random.below(4); part++) begin
            send(port, sparse_beat(pe, line, signal, random.range(10, 60)), 1'b0, part == 0 ? gap : random.below(3));
            length++;
          end
        end else if (choice < 60) begin
          send_quarters(port, pe, line, signal, gap);
          length += 4;
        end else if (choice < 70) begin
          send(port, full_beat(pe, line, signal), 1'b0, gap);
          length++;
        end else if (choice < 77) begin
          send(port, empty_beat(pe, line, signal), 1'b0, gap);
          length++;
        end else begin
          send_request(port, pe, line, signal, unique_value(), 4'(random.below(16)), gap);
          length++;
        end
      end
    end
    fork
      begin
        for (int round = 0; round < 10; round++) begin
          wait_cycles(random.range(100, 400));
          credit_hold = random.chance(40);
        end
        credit_hold = 1'b0;
      end
    join_none
    wait_drained(20000, "random traffic");
    credit_hold = 1'b0;
    final_checks(1'b0);
  endtask

  // test selection

  initial begin
    cycle = 0;
    errors = 0;
    seed = 1;
    value_count = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed) * 7919 + 17);
    model = new();
    cycle_limit = 40000;
    reset_low_edges = 0;
    release_edges = 0;
    reset_long = 1'b0;
    foreach (ready_seen[index]) begin
      ready_seen[index] = 1'b0;
      first_ready_cycle[index] = -1;
    end
    for (int port = 0; port < 4; port++) begin
      port_busy[port] = 1'b0;
      port_beat[port] = '0;
      port_is_signal[port] = 1'b0;
      port_accepted[port] = -1;
      port_beats[port] = 0;
    end
    credit_pool = 64;
    credit_owed = 0;
    credit_delay_min = 1;
    credit_delay_max = 4;
    credit_hold = 1'b0;
    return_hold = 1'b0;
    link_started = 1'b0;
    credit_driven = 1'b0;
    credit_pending = 1'b0;
    dut_credits = 0;
    credit_after_ack = 1'b0;
    foreach (ack_hold[index]) begin
      ack_hold[index] = 1'b0;
    end
    ack_delay_min = 4;
    ack_delay_max = 20;
    ack_combine_min = 1;
    ack_combine_max = 31;
    ack_port_random = 1'b0;
    ack_gap = 0;
    ack_split = 1'b0;
    acks_taken = 0;
    zero_ack_percent = 0;
    for (int port = 0; port < 2; port++) begin
      ack_enable[port] = 1'b1;
      ack_busy[port] = 1'b0;
      ack_current[port] = '{data: '0, legal: 1'b0};
      ack_accepted_cycle[port] = -1;
    end
    tx_puts = 0;
    tx_writes = 0;
    tx_transfers = 0;
    beats_accepted = 0;
    window_start = -1;
    window_end = -1;
    window_puts = 0;
    window_beats = 0;
    measure_latency = 1'b0;
    max_store_latency = 0;
    max_signal_latency = 0;
    store_samples = 0;
    signal_samples = 0;
    ahb_address_valid = 1'b0;
    ahb_data_valid = 1'b0;
    ahb_next_id = 0;
    ahb_wait = 0;
    hreset_request = 0;
    hreset_acted = 1'b0;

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

    // both resets from time zero, and the fabric engine releases hresetn
    hreset_request = 4;
    wait_cycles(20);
    rst_n = 1'b1;

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "signal_loop": run_signal_loop();
      "same_line": run_same_line();
      "credits": run_credits();
      "credits_early": run_credits_early();
      "single_slice": run_single_slice();
      "lone_slice_acks": run_lone_slice_acks();
      "bank_wait": run_bank_wait();
      "ack_pairs": run_ack_pairs();
      "ack_stream": run_ack_stream();
      "ack_return": run_ack_return();
      "held_arm": run_held_arm();
      "registers": run_registers();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
