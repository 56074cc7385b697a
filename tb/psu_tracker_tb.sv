`timescale 1ns/1ps

module psu_tracker_tb;

  import psu_model::*;

  localparam int SWEEP_CYCLES = 128;
  localparam int READY_LIMIT = 136;
  localparam int UPDATE_CREDITS = 8;
  localparam int SIGNAL_LATENCY_BOUND = 11;
  localparam int ARM_LATENCY_BOUND = 16;
  localparam int TOKEN_WAIT_BOUND = 4;
  localparam int UNDERFLOW_DELAY = 12;
  localparam int TAKEN_DELAY = 2;
  localparam int PORT_PAIRS [6][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 2}, '{1, 3}, '{2, 3}};
  localparam int ACK_SIGNAL = 'h14c;
  localparam int ACK_BANK_FIRST = 'h104;
  localparam int ACK_ALONE_COUNT = 240;
  localparam int ACK_ALONE_SETTLE = 20;

  // clock

  real clk_period;
  real clk_high;
  logic clk;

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

  // design

  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic [3:0] upd_valid;
  logic [7:0] upd_kind;
  logic [143:0] upd_data;
  wire [3:0] upd_taken;
  logic [1:0] ack_valid;
  wire [1:0] ack_ready;
  logic [31:0] ack_data;
  wire sig_valid;
  wire sig_next_valid;
  wire [63:0] sig_data;
  wire [71:0] sig_header;
  logic sig_grant;
  wire sts_ready;
  wire sts_underflow;
  wire [10:0] sts_underflow_id;
  logic cfg_underflow_clear;

  psu_tracker dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .upd_valid(upd_valid),
    .upd_kind(upd_kind),
    .upd_data(upd_data),
    .upd_taken(upd_taken),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .sig_valid(sig_valid),
    .sig_next_valid(sig_next_valid),
    .sig_data(sig_data),
    .sig_header(sig_header),
    .sig_grant(sig_grant),
    .sts_ready(sts_ready),
    .sts_underflow(sts_underflow),
    .sts_underflow_id(sts_underflow_id),
    .cfg_underflow_clear(cfg_underflow_clear)
  );

  // bench state

  psu_tracker_model model;
  psu_random random;
  string test_name;
  int seed;
  longint cycle;
  longint cycle_limit;
  int errors;

  int reset_low_edges;
  int release_edges;
  bit reset_long;
  bit ready_up;

  // update ports
  typedef struct {
    bit is_arm;
    int signal;
    logic [11:0] pe;
    logic [43:0] address;
    logic [3:0] operation;
    logic [63:0] value;
    int gap;
  } operation_t;

  operation_t operations [4][$];
  update_beat_t drive [4][$];
  int credits [4];
  bit port_sent [4];
  update_beat_t port_beat [4];
  bit port_enable [4];

  // acknowledgments
  typedef struct {
    int signal;
    longint due;
  } unacked_t;

  typedef struct {
    logic [15:0] data;
    bit legal;
  } ack_t;

  unacked_t unacked [$];
  bit ack_hold [SIGNALS];
  bit ack_auto;
  int ack_delay_min;
  int ack_delay_max;
  int ack_combine_max;
  int zero_ack_percent;
  bit ack_enable [2];
  ack_t ack_inject [2][$];
  bit ack_busy [2];
  ack_t ack_current [2];
  longint ack_accepted_cycle [2];
  longint signal_ack_cycle [int];
  longint first_ack_ready [2];

  // signal-write stream
  bit grant_driven;
  bit egress_hold;
  int grant_percent;
  bit head_valid;
  bit previous_grant;
  logic [71:0] head_header;
  logic [63:0] head_data;
  int head_arm;
  bit previous_next_valid;

  // underflow expectations
  bit underflow_expected;
  longint underflow_cycle;
  int underflow_first;
  longint clear_cycle;
  bit clear_driven;

  // figures
  longint window_start;
  longint window_end;
  longint window_updates;
  int watch_signal;
  longint watch_updates;
  longint increments_taken;
  longint acks_taken;
  longint writes_granted;
  int max_signal_latency;
  int max_arm_latency;
  int max_busy_arm_latency;
  bit measure_latency;
  int signal_samples;
  int steady_port;
  int taken_delay_min;
  int taken_delay_max;
  longint steady_taken;
  int steady_delays [$];
  int late_increments [4];

  typedef struct {
    longint cycle;
    int signal;
    logic [63:0] value;
  } write_log_t;

  write_log_t write_log [$];

  // signals updated in the last cycles, for the reset run
  typedef struct {
    longint cycle;
    int signal;
  } touch_t;

  touch_t touched [$];

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, text);
    errors++;
    if (errors >= 5) begin
      $finish;
    end
  endfunction

  function automatic void bench_reset();
    for (int port = 0; port < 4; port++) begin
      drive[port].delete();
      credits[port] = UPDATE_CREDITS;
      port_sent[port] = 1'b0;
    end
    unacked.delete();
    for (int port = 0; port < 2; port++) begin
      ack_inject[port].delete();
      ack_busy[port] = 1'b0;
    end
    head_valid = 1'b0;
    previous_grant = 1'b0;
    previous_next_valid = 1'b0;
    underflow_expected = 1'b0;
    clear_cycle = -100;
    first_ack_ready[0] = -1;
    first_ack_ready[1] = -1;
    model.reset();
  endfunction

  function automatic bit ack_pick(output ack_t ack);
    int signal;
    int limit;
    int count;
    int index;
    signal = -1;
    foreach (unacked[position]) begin
      if (unacked[position].due <= cycle && !ack_hold[unacked[position].signal]) begin
        signal = unacked[position].signal;
        break;
      end
    end
    if (signal < 0) begin
      return 1'b0;
    end
    limit = random.range(1, ack_combine_max);
    count = 0;
    index = 0;
    while (index < unacked.size() && count < limit) begin
      if (unacked[index].signal == signal && unacked[index].due <= cycle) begin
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

  always @(posedge clk) begin
    bit held;
    bit in_window;
    string error;
    ack_t ack;
    int arm_index;
    int latency;
    operation_t operation;

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog after %0d cycles: %0d beats untaken, %0d arms unwritten", cycle_limit,
                     model.untaken(), model.unwritten()));
      $finish;
    end
    in_window = cycle >= window_start && cycle < window_end;

    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges == 1) begin
        bench_reset();
      end
      if (reset_low_edges >= 2) begin
        reset_long = 1'b1;
      end
      release_edges = 0;
      ready_up = 1'b0;
    end else begin
      reset_low_edges = 0;
      release_edges++;
    end

    // outputs while in reset or sweeping
    held = (reset_low_edges >= 2) || (rst_n && reset_long && release_edges <= SWEEP_CYCLES);
    if (held) begin
      if (ack_ready != 2'b0 || upd_taken != 4'b0 || sig_valid || sig_next_valid || sts_ready || sts_underflow) begin
        fail($sformatf("outputs during reset or sweep: ack_ready %b upd_taken %b sig_valid %b sig_next_valid %b sts_ready %b sts_underflow %b",
                       ack_ready, upd_taken, sig_valid, sig_next_valid, sts_ready, sts_underflow));
      end
    end
    if (rst_n && reset_long) begin
      if (sts_ready && !ready_up) begin
        ready_up = 1'b1;
      end
      if (ready_up && !sts_ready) begin
        fail("sts_ready fell without a reset");
      end
      if (release_edges == READY_LIMIT && (!ready_up || ack_ready != 2'b11)) begin
        fail($sformatf("sts_ready %b ack_ready %b, %0d cycles after reset release", sts_ready, ack_ready, READY_LIMIT));
      end
      for (int port = 0; port < 2; port++) begin
        if (ack_ready[port] && first_ack_ready[port] < 0) begin
          first_ack_ready[port] = cycle;
        end
      end
    end

    if (rst_n && !held) begin
      // signal-write stream, against the previous cycle's entry and grant
      if (head_valid && !previous_grant) begin
        if (!sig_valid || sig_header != head_header || sig_data != head_data) begin
          fail($sformatf("signal write withdrawn or changed: valid %b header %h data %h, was %h %h", sig_valid,
                         sig_header, sig_data, head_header, head_data));
        end
      end
      if (head_valid && previous_grant && previous_next_valid && !sig_valid) begin
        fail("sig_next_valid was high, but no entry followed the granted one");
      end
      if (sig_next_valid && !sig_valid) begin
        fail("sig_next_valid without sig_valid");
      end
      if (grant_driven && !sig_valid) begin
        fail("granted cycle with no signal write presented");
      end
      if (sig_valid && (!head_valid || previous_grant)) begin
        error = model.present(sig_header, sig_data, cycle, arm_index);
        if (error != "") begin
          fail(error);
        end
        head_arm = arm_index;
        if (arm_index >= 0) begin
          write_log.push_back('{cycle: cycle, signal: model.write_signal, value: sig_data});
          if (measure_latency && model.write_ack_cycle > model.write_arm_cycle + 20) begin
            latency = int'(cycle - model.write_ack_cycle);
            signal_samples++;
            if (latency > max_signal_latency) begin
              max_signal_latency = latency;
            end
            if (latency > SIGNAL_LATENCY_BOUND) begin
              fail($sformatf("signal %0d written %0d cycles after its last acknowledgment", model.write_signal, latency));
            end
          end
        end
      end
      if (sig_valid && grant_driven && head_arm >= 0) begin
        model.grant(head_arm, cycle);
        writes_granted++;
      end
      head_valid = sig_valid;
      head_header = sig_header;
      head_data = sig_data;
      previous_next_valid = sig_next_valid;
      previous_grant = grant_driven;

      // update ports
      for (int port = 0; port < 4; port++) begin
        // a beat recorded in one cycle is on upd_valid in the next
        if (upd_taken[port] && port == steady_port && model.sent[port].size() > 0) begin
          latency = int'(cycle - model.sent[port][0].cycle) - 1;
          steady_taken++;
          steady_delays.push_back(latency);
          if (latency < taken_delay_min) begin
            taken_delay_min = latency;
          end
          if (latency > taken_delay_max) begin
            taken_delay_max = latency;
          end
        end
        if (upd_taken[port]) begin
          if (model.sent[port].size() > 0 && model.sent[port][0].kind == 2'b00) begin
            if (cycle - model.sent[port][0].cycle - 1 > TAKEN_DELAY) begin
              late_increments[port]++;
            end
            increments_taken++;
            if (in_window) begin
              window_updates++;
            end
            if (int'(model.sent[port][0].data[10:0]) == watch_signal && in_window) begin
              watch_updates++;
            end
            if (ack_auto) begin
              unacked.push_back('{signal: int'(model.sent[port][0].data[10:0]),
                                  due: cycle + random.range(ack_delay_min, ack_delay_max)});
            end
          end
          if (model.sent[port].size() > 0 && model.sent[port][0].kind == 2'b00) begin
            touched.push_back('{cycle: cycle, signal: int'(model.sent[port][0].data[10:0])});
          end
          error = model.taken(port, cycle);
          if (error != "") begin
            fail(error);
          end
          credits[port]++;
          if (credits[port] > UPDATE_CREDITS) begin
            fail($sformatf("update port %0d credits above %0d", port, UPDATE_CREDITS));
          end
        end
      end

      // acknowledgments
      for (int port = 0; port < 2; port++) begin
        if (ack_busy[port] && ack_ready[port]) begin
          if (ack_current[port].legal) begin
            touched.push_back('{cycle: cycle, signal: int'(ack_current[port].data[10:0])});
            model.acknowledge(int'(ack_current[port].data[10:0]), int'(ack_current[port].data[15:11]), cycle);
          end else if (!underflow_expected) begin
            underflow_expected = 1'b1;
            underflow_cycle = cycle;
            underflow_first = int'(ack_current[port].data[10:0]);
          end
          acks_taken++;
          if (in_window) begin
            window_updates++;
            if (int'(ack_current[port].data[10:0]) == watch_signal) begin
              watch_updates++;
            end
          end
          ack_accepted_cycle[port] = cycle;
          signal_ack_cycle[int'(ack_current[port].data[10:0])] = cycle;
          ack_busy[port] = 1'b0;
        end
      end

      while (touched.size() > 64) begin
        void'(touched.pop_front());
      end

      // underflow flag and its first signal ID
      if (clear_driven) begin
        clear_cycle = cycle;
        underflow_expected = 1'b0;
      end
      if (sts_underflow && !underflow_expected && cycle > clear_cycle + 3) begin
        fail($sformatf("sts_underflow high on legal traffic (id %0d)", sts_underflow_id));
      end
      if (underflow_expected && cycle > underflow_cycle + UNDERFLOW_DELAY && !sts_underflow) begin
        fail($sformatf("sts_underflow low %0d cycles after an acknowledgment below zero", UNDERFLOW_DELAY));
      end
      if (underflow_expected && sts_underflow && sts_underflow_id != 11'(underflow_first)) begin
        fail($sformatf("sts_underflow_id %0d, expected %0d", sts_underflow_id, underflow_first));
      end
    end

    // next update beats
    for (int port = 0; port < 4; port++) begin
      port_sent[port] = 1'b0;
      if (rst_n && !held && port_enable[port]) begin
        if (drive[port].size() == 0 && operations[port].size() > 0) begin
          if (operations[port][0].gap > 0) begin
            operations[port][0].gap--;
          end else begin
            operation = operations[port].pop_front();
            if (operation.is_arm) begin
              arm_index = model.new_arm(11'(operation.signal), operation.pe, operation.address, operation.operation,
                                        operation.value);
              for (int part = 0; part < 4; part++) begin
                drive[port].push_back(model.arm_beat(arm_index, part));
              end
            end else begin
              drive[port].push_back(model.increment_beat(operation.signal));
            end
          end
        end
        if (drive[port].size() > 0 && credits[port] > 0) begin
          port_beat[port] = drive[port].pop_front();
          port_sent[port] = 1'b1;
          model.beat_sent(port, port_beat[port], cycle);
          credits[port]--;
        end
      end
    end

    // next acknowledgments
    if (rst_n) begin
      for (int port = 0; port < 2; port++) begin
        if (!ack_busy[port]) begin
          if (ack_inject[port].size() > 0) begin
            ack_current[port] = ack_inject[port].pop_front();
            ack_busy[port] = 1'b1;
          end else if (ack_enable[port] && ack_pick(ack)) begin
            ack_current[port] = ack;
            ack_busy[port] = 1'b1;
          end else if (ack_enable[port] && random.chance(zero_ack_percent)) begin
            ack_current[port].data = {5'd0, 11'(random.below(SIGNALS))};
            ack_current[port].legal = 1'b1;
            ack_busy[port] = 1'b1;
          end
        end
      end
    end

    // the grant follows the stream rule, throttled by the bench
    grant_driven = rst_n && !held && !egress_hold && random.chance(grant_percent)
                   && ((sig_valid && !grant_driven) || (sig_next_valid && grant_driven));

    for (int port = 0; port < 4; port++) begin
      upd_valid[port] <= port_sent[port];
      upd_kind[2 * port +: 2] <= port_sent[port] ? port_beat[port].kind : 2'(random.next());
      upd_data[36 * port +: 36] <= port_sent[port] ? port_beat[port].data : 36'(random.next());
    end
    for (int port = 0; port < 2; port++) begin
      ack_valid[port] <= ack_busy[port];
      ack_data[16 * port +: 16] <= ack_busy[port] ? ack_current[port].data : 16'(random.next());
    end
    sig_grant <= grant_driven;
    cfg_underflow_clear <= clear_driven;
    clear_driven = 1'b0;
  end

  // scenario helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (!(rst_n && ready_up)) begin
      @(negedge clk);
      count++;
      if (count > 1000) begin
        fail("sts_ready never rose");
        $finish;
      end
    end
  endtask

  function automatic bit drained();
    for (int port = 0; port < 4; port++) begin
      if (operations[port].size() > 0 || drive[port].size() > 0) begin
        return 1'b0;
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (ack_busy[port] || ack_inject[port].size() > 0) begin
        return 1'b0;
      end
    end
    return model.untaken() == 0 && model.unwritten() == 0 && unacked.size() == 0;
  endfunction

  task automatic wait_drained(int limit, string what);
    int count;
    count = 0;
    while (!drained()) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s not drained after %0d cycles: %0d beats untaken, %0d arms unwritten, %0d puts unacknowledged",
                       what, limit, model.untaken(), model.unwritten(), unacked.size()));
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

  task automatic wait_written(logic [63:0] value, int limit, string what);
    for (int count = 0; count <= limit; count++) begin
      if (written_cycle(value) >= 0) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("%s: write of value %h missing after %0d cycles", what, value, limit));
  endtask

  int value_count;

  function automatic logic [63:0] unique_value();
    value_count++;
    return {random.word(), 16'(random.next()), 16'(value_count)};
  endfunction

  task automatic increment(int port, int signal, int gap = 0);
    operation_t operation;
    operation = '{is_arm: 1'b0, signal: signal, pe: '0, address: '0, operation: '0, value: '0, gap: gap};
    operations[port].push_back(operation);
  endtask

  task automatic arm(int port, int signal, logic [63:0] value, int gap = 0);
    operation_t operation;
    operation.is_arm = 1'b1;
    operation.signal = signal;
    operation.pe = 12'(random.next());
    operation.address = 44'({random.word(), random.word()});
    operation.operation = 4'(random.below(16));
    operation.value = value;
    operation.gap = gap;
    operations[port].push_back(operation);
  endtask

  task automatic inject_ack(int port, int signal, int count, bit legal);
    ack_inject[port].push_back('{data: {5'(count), 11'(signal)}, legal: legal});
  endtask

  task automatic clear_underflow();
    @(negedge clk);
    clear_driven = 1'b1;
    wait_cycles(1);
  endtask

  function automatic int taken_count(int signal);
    return model.taken_increments(signal);
  endfunction

  task automatic wait_taken(int signal, int count, int limit, string what);
    for (int step = 0; step <= limit; step++) begin
      if (taken_count(signal) >= count) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("%s: %0d of %0d increments of signal %0d taken", what, taken_count(signal), count, signal));
  endtask

  task automatic wait_armed(int count, int limit, string what);
    for (int step = 0; step <= limit; step++) begin
      if (model.armed_count >= count) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("%s: %0d of %0d arms taken", what, model.armed_count, count));
  endtask

  task automatic finish();
    if (signal_samples > 0 || test_name == "arm_zero") begin
      $display("FIGURE tracker_signal_latency_cycles %0d", max_signal_latency);
      if (signal_samples == 0) begin
        fail("no signal latency measured");
      end
    end
    if (model.untaken() != 0 || model.unwritten() != 0) begin
      fail($sformatf("%0d beats untaken and %0d arms unwritten at the end", model.untaken(), model.unwritten()));
    end
    $display("run %s: %0d increments, %0d acknowledgments, %0d writes in %0d cycles", test_name, increments_taken,
             acks_taken, writes_granted, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // runs

  task automatic run_workload();
    int base;
    wait_ready();

    // four increments a cycle to consecutive IDs, and both acknowledgment ports busy
    base = 0;
    for (int step = 0; step < 2400; step++) begin
      for (int port = 0; port < 4; port++) begin
        increment(port, (base + 4 * step + port) % 256);
      end
    end
    window_start = cycle + 300;
    window_end = window_start + 1500;
    wait_cycles(int'(window_end - cycle) + 2);
    $display("FIGURE tracker_updates_per_1000_cycles %0d", (window_updates * 1000) / (window_end - window_start));
    wait_drained(4000, "workload");

    // arms among the updates
    zero_ack_percent = 3;
    grant_percent = 70;
    for (int step = 0; step < 300; step++) begin
      for (int port = 0; port < 4; port++) begin
        int signal;
        signal = random.below(SIGNALS);
        increment(port, signal);
        if (step % 10 == 9) begin
          arm(port, signal, unique_value());
        end
      end
    end
    wait_drained(4000, "workload with arms");
  endtask

  task automatic run_same_signal(bit all_ports);
    int signal;
    logic [63:0] value;
    wait_ready();
    signal = 1234;
    watch_signal = signal;
    ack_delay_min = 2;
    ack_delay_max = 6;

    // one signal updated every cycle, by one port or by all four
    for (int step = 0; step < 1600; step++) begin
      for (int port = 0; port < (all_ports ? 4 : 1); port++) begin
        increment(port, signal);
      end
      if (step == 800) begin
        value = unique_value();
        arm(all_ports ? 2 : 1, signal, value);
      end
    end
    window_start = cycle + 200;
    window_end = window_start + 1000;
    wait_cycles(int'(window_end - cycle) + 2);
    $display("FIGURE same_signal_updates_per_1000_cycles %0d", (watch_updates * 1000) / (window_end - window_start));
    wait_drained(8000, "same signal");
  endtask

  task automatic run_bank_load();
    int signal;
    int loaded [$];
    logic [63:0] value;
    wait_ready();
    ack_auto = 1'b0;

    for (int round = 0; round < 6; round++) begin
      int bank;
      int arm_port;
      int increment_port;
      bank = (3 * round + 1) % 8;
      arm_port = round % 4;
      increment_port = (round < 3) ? arm_port : (arm_port + 1) % 4;

      // counts in one bank, then a stream of acknowledgments to it on both ports
      loaded.delete();
      for (int index = 0; index < 48; index++) begin
        signal = (8 * (index + 48 * round) + bank) % SIGNALS;
        loaded.push_back(signal);
        for (int count = 0; count < 2; count++) begin
          increment(index % 4, signal);
        end
      end
      wait_drained(400, "bank load");
      foreach (loaded[index]) begin
        inject_ack(index % 2, loaded[index], 1, 1'b1);
        inject_ack(1 - index % 2, loaded[index], 1, 1'b1);
      end

      // a put's increment and its arm reach the loaded bank behind the acknowledgments
      signal = (8 * (1000 + round) + bank) % SIGNALS;
      value = unique_value();
      ack_hold[signal] = 1'b1;
      wait_cycles(4);
      increment(increment_port, signal);
      arm(arm_port, signal, value, increment_port == arm_port ? 0 : 12);
      wait_taken(signal, 1, 100, "increment behind the acknowledgments");
      wait_cycles(150);
      if (written_cycle(value) >= 0 && model.covered(model.find_arm(value)) > 0) begin
        fail($sformatf("signal %0d written before its increment was acknowledged", signal));
      end
      inject_ack(round % 2, signal, 1, 1'b1);
      wait_written(value, 40, "arm behind the acknowledgments");
      ack_hold[signal] = 1'b0;
      wait_drained(400, "bank load round");
    end
  endtask

  task automatic run_ack_bank();
    int signals [$];
    logic [63:0] values [$];
    wait_ready();
    ack_auto = 1'b0;

    // counts of four on 96 signals of bank 3, armed
    for (int index = 0; index < 96; index++) begin
      signals.push_back((8 * index + 3) % SIGNALS);
      for (int count = 0; count < 4; count++) begin
        increment((index + count) % 4, signals[index]);
      end
    end
    wait_drained(600, "bank 3 counts");
    for (int index = 0; index < 96; index++) begin
      values.push_back(unique_value());
      arm(index % 4, signals[index], values[index]);
    end
    wait_cycles(200);

    // two acknowledgments a cycle to one bank, some to one signal on both ports
    for (int round = 0; round < 2; round++) begin
      foreach (signals[index]) begin
        if (index % 3 == 0) begin
          inject_ack(0, signals[index], 1, 1'b1);
          inject_ack(1, signals[index], 1, 1'b1);
        end else begin
          inject_ack(round, signals[index], 2, 1'b1);
        end
      end
    end
    wait_drained(1500, "two acknowledgments a cycle to one bank");
    foreach (values[index]) begin
      if (written_cycle(values[index]) < 0) begin
        fail($sformatf("signal %0d never written", signals[index]));
      end
    end

    // four ports and both acknowledgment ports on one bank
    ack_auto = 1'b1;
    ack_delay_min = 1;
    ack_delay_max = 8;
    window_start = cycle + 100;
    window_end = window_start + 600;
    for (int step = 0; step < 250; step++) begin
      for (int port = 0; port < 4; port++) begin
        increment(port, (8 * random.below(256) + 5) % SIGNALS);
      end
      if (step % 25 == 24) begin
        arm(step % 4, (8 * random.below(256) + 5) % SIGNALS, unique_value());
      end
    end
    wait_cycles(int'(window_end - cycle) + 2);
    $display("FIGURE same_bank_updates_per_1000_cycles %0d", (window_updates * 1000) / (window_end - window_start));
    wait_drained(3000, "one bank from every port");
    ack_auto = 1'b0;

    // the second of two acknowledgments to one row takes an armed count to zero, one, two and three
    // cycles after the first, in every bank and half. Count-zero acknowledgments to the next bank
    // space them out.
    signals.delete();
    values.delete();
    for (int spacing = 0; spacing < 3; spacing++) begin
      for (int half = 0; half < 2; half++) begin
        for (int bank = 0; bank < 8; bank++) begin
          signals.push_back(16 * (40 + 2 * spacing + half) + 8 * half + bank);
          increment(bank % 4, signals[signals.size() - 1]);
          increment(bank % 4, signals[signals.size() - 1] ^ 8);
        end
      end
    end
    wait_drained(200, "counts for the row bypass");
    foreach (signals[index]) begin
      values.push_back(unique_value());
      arm(index % 4, signals[index], values[index]);
    end
    wait_armed(signals.size(), 600, "arms for the row bypass");
    foreach (signals[index]) begin
      inject_ack(0, signals[index] ^ 8, 1, 1'b1);
      for (int gap = 0; gap < index / 16; gap++) begin
        inject_ack(0, signals[index] ^ 1, 0, 1'b1);
      end
      inject_ack(0, signals[index], 1, 1'b1);
    end
    wait_drained(400, "row bypass");
    foreach (values[index]) begin
      if (written_cycle(values[index]) < 0) begin
        fail($sformatf("signal %0d never written after acknowledgments to its row", signals[index]));
      end
    end

    // an increment of the other half of a row, then an acknowledgment that takes an armed count to
    // zero in the same cycle or one, two or three cycles later, in every bank and half. The increment
    // needs no token and is read at once, while an acknowledgment that enters alone waits a cycle for
    // its token, so the acknowledgment meets the increment's result in each bypass and in the bank.
    signals.delete();
    values.delete();
    for (int spacing = 0; spacing < 4; spacing++) begin
      for (int half = 0; half < 2; half++) begin
        for (int bank = 0; bank < 8; bank++) begin
          signals.push_back(16 * (50 + 2 * spacing + half) + 8 * half + bank);
          increment(bank % 4, signals[signals.size() - 1]);
        end
      end
    end
    wait_drained(200, "counts for the bypass from an increment");
    foreach (signals[index]) begin
      values.push_back(unique_value());
      arm(index % 4, signals[index], values[index]);
    end
    wait_armed(signals.size(), 800, "arms for the bypass from an increment");
    foreach (signals[index]) begin
      increment(index % 4, signals[index] ^ 8);
      wait_cycles(index / 16);
      inject_ack(0, signals[index], 1, 1'b1);
      wait_written(values[index], 40, "acknowledgment behind an increment of its row");
      inject_ack(1, signals[index] ^ 8, 1, 1'b1);
      wait_cycles(8);
    end
    wait_drained(100, "bypass from an increment");

    // fires on both acknowledgment ports in one cycle, the first in a bank that update port 0 loads
    // in the same cycles, so that its group is often the second of the bank
    for (int bank = 0; bank < 8; bank++) begin
      int first [8];
      int second [8];
      int loaded [8];
      signals.delete();
      values.delete();
      for (int index = 0; index < 8; index++) begin
        first[index] = 16 * (100 + index) + 8 * (index % 2) + bank;
        second[index] = 16 * (110 + index) + 8 * (index / 2 % 2) + (bank + 1 + index % 7) % 8;
        loaded[index] = 16 * (120 + index) + 8 * (index % 2) + bank;
        increment(index % 4, first[index]);
        increment((index + 1) % 4, second[index]);
        signals.push_back(first[index]);
      end
      for (int index = 0; index < 8; index++) begin
        signals.push_back(second[index]);
      end
      wait_drained(200, "counts for paired fires");
      foreach (signals[index]) begin
        values.push_back(unique_value());
        arm(index % 4, signals[index], values[index]);
      end
      wait_armed(signals.size(), 400, "arms for paired fires");
      for (int index = 0; index < 8; index++) begin
        increment(0, loaded[index]);
        inject_ack(0, first[index], 1, 1'b1);
        inject_ack(1, second[index], 1, 1'b1);
      end
      wait_drained(300, "paired fires");
      foreach (values[index]) begin
        if (written_cycle(values[index]) < 0) begin
          fail($sformatf("signal %0d never written in a paired fire beside bank %0d", signals[index], bank));
        end
      end
      for (int index = 0; index < 8; index++) begin
        inject_ack(index % 2, loaded[index], 1, 1'b1);
      end
      wait_drained(100, "loaded bank after paired fires");
    end

    // two fires a cycle from neighbouring banks, so that the later bank in the token order fires on
    // the second set port. Every bank and half takes that place in four rounds, from odd and even
    // slots that are given in the order of the arms.
    for (int round = 0; round < 4; round++) begin
      int later [16];
      int earlier [16];
      signals.delete();
      values.delete();
      for (int place = 0; place < 16; place++) begin
        int target;
        target = (place + 16 - round) % 16;
        later[place] = 16 * (64 + place) + 8 * (target / 8) + target % 8;
        earlier[place] = 16 * (80 + place) + 8 * (1 - target / 8) + (target + 7) % 8;
        increment(place % 4, later[place]);
        increment((place + 1) % 4, earlier[place]);
        if (round < 2) begin
          signals.push_back(earlier[place]);
          signals.push_back(later[place]);
        end else begin
          signals.push_back(later[place]);
          signals.push_back(earlier[place]);
        end
      end
      wait_drained(200, "counts for fires from neighbouring banks");
      foreach (signals[index]) begin
        values.push_back(unique_value());
        arm(index % 4, signals[index], values[index]);
      end
      wait_armed(signals.size(), 400, "arms for fires from neighbouring banks");
      for (int place = 0; place < 16; place++) begin
        inject_ack(0, earlier[place], 1, 1'b1);
        inject_ack(1, later[place], 1, 1'b1);
      end
      wait_drained(300, "fires from neighbouring banks");
      foreach (values[index]) begin
        if (written_cycle(values[index]) < 0) begin
          fail($sformatf("signal %0d never written in a fire from neighbouring banks", signals[index]));
        end
      end
    end

    // acknowledgments alone, one signal and one bank
    ack_alone_rates();
  endtask

  // counts on one signal or on 16 signals of bank 4, then their acknowledgments alone, one of count 1 in
  // every cycle in which port 0 is free, or in which each port is free
  task automatic ack_alone(bit spread, bit both_ports);
    int signals [$];
    longint base;
    longint start;
    longint counted;
    longint rate;
    int count;
    string target;
    string ports;
    string name;
    ack_auto = 1'b0;
    if (spread) begin
      target = "16 signals of bank 4";
      name = "tracker_bank_acks";
    end else begin
      target = $sformatf("signal %0d", ACK_SIGNAL);
      name = "tracker_signal_acks";
    end
    if (both_ports) begin
      ports = "both ports";
      name = {name, "_two_ports"};
    end else begin
      ports = "port 0";
    end
    name = {name, "_per_1000_cycles"};

    for (int index = 0; index < (spread ? 16 : 1); index++) begin
      signals.push_back(spread ? ACK_BANK_FIRST + 8 * index : ACK_SIGNAL);
    end
    for (int index = 0; index < ACK_ALONE_COUNT; index++) begin
      increment(index % 4, signals[index % signals.size()]);
    end
    wait_drained(600, "counts for acknowledgments alone");

    // the first cycles fill the acknowledgment buffers, so the count starts later
    base = acks_taken;
    for (int index = 0; index < ACK_ALONE_COUNT; index++) begin
      inject_ack(both_ports ? index % 2 : 0, signals[index % signals.size()], 1, 1'b1);
    end
    count = 0;
    while (acks_taken == base && count < 100) begin
      @(negedge clk);
      count++;
    end
    wait_cycles(ACK_ALONE_SETTLE);
    start = cycle;
    counted = acks_taken;
    while (acks_taken - base < ACK_ALONE_COUNT && cycle - start < 4000) begin
      @(negedge clk);
    end
    rate = ((acks_taken - counted) * 1000) / (cycle - start);
    $display("FIGURE %s %0d", name, rate);
    if (!both_ports && rate < 1000) begin
      fail($sformatf("%0d acknowledgments of count 1 to %s on %s taken in cycles %0d to %0d, fewer than one a cycle",
                     acks_taken - counted, target, ports, start + 1, cycle));
    end
    wait_drained(2000, "acknowledgments alone");
  endtask

  task automatic ack_alone_rates();
    ack_alone(1'b0, 1'b0);
    ack_alone(1'b0, 1'b1);
    ack_alone(1'b1, 1'b0);
    ack_alone(1'b1, 1'b1);
  endtask

  task automatic run_ack_alone();
    wait_ready();
    ack_alone_rates();
  endtask

  task automatic run_table_full();
    logic [63:0] values [$];
    logic [63:0] extra;
    int held_signal;
    int slot_signal [TABLE_SLOTS];
    logic [63:0] slot_value [TABLE_SLOTS];
    int next_signal;
    logic [47:0] pattern;
    logic [47:0] first_pattern;
    longint start;
    wait_ready();
    ack_auto = 1'b0;

    // 256 armed signals, each with a count of one
    for (int index = 0; index < TABLE_SLOTS + 1; index++) begin
      increment(index % 4, index);
    end
    wait_drained(400, "counts for a full table");
    start = cycle;
    for (int index = 0; index < TABLE_SLOTS; index++) begin
      values.push_back(unique_value());
      arm(index % 4, index, values[index]);
    end
    for (int count = 0; model.armed_count < TABLE_SLOTS; count++) begin
      if (count > 3000) begin
        fail($sformatf("%0d of %0d arms taken", model.armed_count, TABLE_SLOTS));
        break;
      end
      @(negedge clk);
    end
    $display("FIGURE tracker_table_fill_cycles %0d", cycle - start);

    // one more arm waits and stalls only its own port
    held_signal = TABLE_SLOTS;
    extra = unique_value();
    arm(0, held_signal, extra);
    increment(0, 1500);
    wait_cycles(20);
    for (int index = 0; index < 12; index++) begin
      increment(1 + index % 3, 1600 + index);
    end
    wait_cycles(100);
    if (taken_count(1500) != 0) begin
      fail("increment behind a held arm was taken");
    end
    for (int index = 0; index < 12; index++) begin
      if (taken_count(1600 + index) != 1) begin
        fail("increment on another port stalled behind a held arm");
      end
    end

    // a write frees a slot
    inject_ack(1, 77, 1, 1'b1);
    wait_written(values[77], 40, "write from a full table");
    wait_cycles(40);
    if (taken_count(1500) != 1) begin
      fail("held arm not taken after a slot was freed");
    end

    for (int index = 0; index < TABLE_SLOTS + 1; index++) begin
      if (index != 77) begin
        inject_ack(index % 2, index, 1, 1'b1);
      end
    end
    inject_ack(0, 1500, 1, 1'b1);
    for (int index = 0; index < 12; index++) begin
      inject_ack(1, 1600 + index, 1, 1'b1);
    end
    wait_drained(2000, "full table");
    if (written_cycle(extra) < 0) begin
      fail("held arm never written");
    end

    // fires left pending in each pair of neighbouring slots. The two slots above the pair are read
    // first and held in the output buffer, so both fires of the pair wait and the lower slot is read
    // while the upper one is still pending. Slots are given lowest first, so arms sent one after
    // another on one port fill the table, and refill the four freed slots, in order.
    for (int slot = 0; slot < TABLE_SLOTS; slot++) begin
      slot_signal[slot] = 1024 + slot;
      increment(slot % 4, slot_signal[slot]);
    end
    wait_drained(400, "counts for a second full table");
    for (int slot = 0; slot < TABLE_SLOTS; slot++) begin
      slot_value[slot] = unique_value();
      arm(0, slot_signal[slot], slot_value[slot]);
    end
    wait_armed(TABLE_SLOTS, 4000, "arms for a second full table");
    next_signal = 300;
    for (int pair = 0; pair < TABLE_SLOTS / 2; pair++) begin
      int slots [4];
      int refill [4];
      for (int index = 0; index < 4; index++) begin
        slots[index] = (2 * pair + index) % TABLE_SLOTS;
      end
      for (int index = 0; index < 4; index++) begin
        refill[index] = (2 * pair + 2 < TABLE_SLOTS) ? slots[index] : slots[(index + 2) % 4];
      end
      egress_hold = 1'b1;
      inject_ack(0, slot_signal[slots[2]], 1, 1'b1);
      inject_ack(1, slot_signal[slots[3]], 1, 1'b1);
      wait_cycles(12);
      inject_ack(0, slot_signal[slots[0]], 1, 1'b1);
      inject_ack(1, slot_signal[slots[1]], 1, 1'b1);
      wait_cycles(12);
      egress_hold = 1'b0;

      // every pair starts from the same full output buffer, and a pending slot is read as soon as the
      // buffer has room, so the stream must show the same valid pattern for every pair
      pattern = '0;
      for (int step = 0; step < 24; step++) begin
        @(negedge clk);
        pattern = {pattern[45:0], sig_valid, sig_next_valid};
      end
      foreach (slots[index]) begin
        wait_written(slot_value[slots[index]], 20, $sformatf("pending fire of slot pair %0d", pair));
      end
      if (pair == 0) begin
        first_pattern = pattern;
      end else if (pattern != first_pattern) begin
        fail($sformatf("slot pair %0d drained with sig_valid and sig_next_valid %b, pair 0 with %b", pair, pattern,
                       first_pattern));
      end
      wait_cycles(4);
      foreach (refill[index]) begin
        slot_signal[refill[index]] = next_signal;
        slot_value[refill[index]] = unique_value();
        increment(pair % 4, next_signal);
        arm(pair % 4, next_signal, slot_value[refill[index]]);
        next_signal++;
      end
      wait_armed(TABLE_SLOTS, 200, "arms refilling a slot pair");
    end

    for (int slot = 0; slot < TABLE_SLOTS; slot++) begin
      inject_ack(slot % 2, slot_signal[slot], 1, 1'b1);
    end
    wait_drained(2000, "second full table");
  endtask

  task automatic run_arm_zero();
    logic [63:0] values [4];
    longint start;
    wait_ready();
    ack_delay_min = 30;
    ack_delay_max = 40;

    // arms that find the count at zero are written at once
    for (int index = 0; index < 8; index++) begin
      values[0] = unique_value();
      start = cycle;
      arm(index % 4, 40 + index, values[0]);
      wait_written(values[0], ARM_LATENCY_BOUND + 6, "arm at zero");
      if (written_cycle(values[0]) - start > max_arm_latency) begin
        max_arm_latency = int'(written_cycle(values[0]) - start);
      end
      wait_cycles(10);
    end
    $display("FIGURE tracker_arm_at_zero_cycles %0d", max_arm_latency);
    if (max_arm_latency > ARM_LATENCY_BOUND) begin
      fail($sformatf("arm at zero written after %0d cycles", max_arm_latency));
    end

    // a second arm for an armed signal waits until the write is taken
    egress_hold = 1'b1;
    values[0] = unique_value();
    values[1] = unique_value();
    arm(0, 500, values[0]);
    arm(1, 500, values[1], 5);
    increment(1, 501, 0);
    for (int index = 0; index < 20; index++) begin
      arm(2 + index % 2, 600 + index, unique_value());
    end
    wait_cycles(100);
    if (taken_count(501) != 0) begin
      fail("increment behind a held arm was taken");
    end
    egress_hold = 1'b0;
    wait_drained(500, "held arm");
    if (written_cycle(values[0]) > written_cycle(values[1])) begin
      fail("writes of one signal out of order");
    end

    // signal latency from the last acknowledgment
    measure_latency = 1'b1;
    for (int index = 0; index < 8; index++) begin
      int signal;
      signal = 700 + 9 * index;
      values[0] = unique_value();
      for (int count = 0; count <= index % 3; count++) begin
        increment(index % 4, signal);
      end
      arm(index % 4, signal, values[0]);
      wait_written(values[0], 200, "armed signal");
    end

    // stalls of the egress at random
    wait_drained(300, "latency");
    measure_latency = 1'b0;
    grant_percent = 40;
    for (int index = 0; index < 200; index++) begin
      increment(index % 4, 800 + index % 16);
      if (index % 5 == 0) begin
        arm((index + 1) % 4, 800 + index % 16, unique_value());
      end
    end
    wait_drained(3000, "egress stalls");

    // arms at zero while both acknowledgment ports keep the other banks asking for fire tokens, two
    // new requests a cycle, which is all that the arbiter grants. Each port spreads its
    // acknowledgments over three banks, so that each of the six banks asks for a token about every
    // third cycle. The token arbiter serves a bank that it turned away first, so the arm may lose
    // only a few cycles to the acknowledgments. The arm's bank steps through the banks at every
    // stride, so that each bank is turned away after each other bank, and the arbiter starts from a
    // different bank each time.
    grant_percent = 100;
    ack_auto = 1'b0;
    for (int stride = 1; stride < 8; stride++) begin
      int chains;
      chains = stride % 2 == 1 ? 1 : stride == 4 ? 4 : 2;
      for (int origin = 0; origin < chains; origin++) begin
        for (int step = 0; step <= 8 / chains; step++) begin
          arm_beside_busy_banks((origin + step * stride) % 8);
        end
      end
    end
    $display("arm at zero beside busy banks: %0d cycles at most", max_busy_arm_latency);
  endtask

  task automatic arm_beside_busy_banks(int bank);
    int loaded [6];
    int latency;
    logic [63:0] value;
    longint start;
    foreach (loaded[index]) begin
      loaded[index] = 16 * (56 + index) + 8 * (index % 2) + (bank + 1 + index) % 8;
    end
    for (int count = 0; count < 66; count++) begin
      increment(count % 4, loaded[count % 6]);
    end
    wait_drained(200, "counts for busy banks");
    for (int count = 0; count < 33; count++) begin
      inject_ack(0, loaded[count % 3], 1, 1'b1);
      inject_ack(1, loaded[3 + count % 3], 1, 1'b1);
    end
    wait_cycles(6);
    value = unique_value();
    start = cycle;
    arm(bank % 4, 16 * 62 + 8 * (bank % 2) + bank, value);
    wait_written(value, 60, "arm at zero beside busy banks");
    latency = int'(written_cycle(value) - start);
    if (latency > ARM_LATENCY_BOUND + TOKEN_WAIT_BOUND) begin
      fail($sformatf("arm at zero in bank %0d written after %0d cycles beside busy banks", bank, latency));
    end
    if (latency > max_busy_arm_latency) begin
      max_busy_arm_latency = latency;
    end
    wait_drained(200, "busy banks");
  endtask

  task automatic run_increment_first();
    int loaded [8][$];
    int stream [$];
    int signals [$];
    int signal;
    int bank;
    int same_port;
    int reference;
    wait_ready();
    ack_auto = 1'b0;

    // counts of two on 32 signals of every bank
    for (int index = 0; index < 256; index++) begin
      signal = 1024 + index;
      signals.push_back(signal);
      for (int count = 0; count < 2; count++) begin
        increment((index + count) % 4, signal);
        loaded[signal % 8].push_back(signal);
      end
    end
    wait_drained(300, "counts for the increment stream");

    // port 0 increments a new signal in every cycle, bank after bank. One acknowledgment port takes a
    // loaded signal of the bank that the increment reaches in the same cycle, the other one an earlier
    // increment of the stream in another bank, and the ports swap halfway.
    steady_port = 0;
    for (int step = 0; step < 512; step++) begin
      @(negedge clk);
      signal = (613 * step) % 1024;
      bank = signal % 8;
      signals.push_back(signal);
      stream.push_back(signal);
      increment(0, signal);
      same_port = step < 256 ? 0 : 1;
      if (ack_inject[same_port].size() == 0 && loaded[bank].size() > 0) begin
        inject_ack(same_port, loaded[bank].pop_front(), 1, 1'b1);
      end
      if (ack_inject[1 - same_port].size() == 0 && taken_count(stream[0]) > 0 && stream[0] % 8 != bank) begin
        inject_ack(1 - same_port, stream.pop_front(), 1, 1'b1);
      end
    end
    wait_drained(100, "increment stream");
    steady_port = -1;
    $display("FIGURE tracker_increment_taken_cycles %0d", taken_delay_max);
    if (steady_taken != 512 || taken_delay_min != TAKEN_DELAY || taken_delay_max != TAKEN_DELAY) begin
      fail($sformatf("%0d increments of the stream taken %0d to %0d cycles after upd_valid, expected %0d", steady_taken,
                     taken_delay_min, taken_delay_max, TAKEN_DELAY));
    end

    // the rest of the counts, then an arm on every signal, which must find its count at zero
    foreach (stream[index]) begin
      inject_ack(index % 2, stream[index], 1, 1'b1);
    end
    for (int index = 0; index < 8; index++) begin
      foreach (loaded[index][position]) begin
        inject_ack(position % 2, loaded[index][position], 1, 1'b1);
      end
    end
    wait_drained(600, "acknowledgments after the stream");
    foreach (signals[index]) begin
      arm(index % 4, signals[index], unique_value());
    end
    wait_drained(4000, "arms after the stream");

    // acknowledgments that take an armed count to zero on an idle tracker fire after the same number
    // of cycles in every bank, and one that enters beside an increment of its bank, from any port,
    // asks for its token as the increment is read, so it fires as early as one that enters alone.
    // Two increments that enter together leave a room of 2 in the next cycle, so an acknowledgment
    // that reaches the bank one cycle after them still leaves a free entry and enters at once.
    reference = -1;
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 2; port++) begin
        int alone;
        int beside;
        int after;
        int pair;
        int leading;
        int trailing;
        int first;
        int second;
        int crowded [2];
        int stream_port;
        int stream_count [int];
        int latency [5];
        logic [63:0] values [6];
        alone = 16 * (90 + 2 * port) + 8 * port + bank;
        beside = alone + 16;
        after = alone + 64;
        leading = 16 * (106 + 2 * port) + 8 * port + bank;
        trailing = 16 * (107 + 2 * port) + 8 * (1 - port) + bank;
        first = 16 * (80 + 2 * port) + 8 * port + bank;
        second = 16 * (81 + 2 * port) + 8 * (1 - port) + bank;
        crowded[0] = 16 * (84 + port) + 8 * port + bank;
        crowded[1] = 16 * (86 + port) + 8 * (1 - port) + bank;
        increment(bank % 4, alone);
        increment((bank + 1) % 4, beside);
        increment((bank + 2) % 4, after);
        increment((bank + 3) % 4, leading);
        increment(bank % 4, trailing);
        increment((bank + 1) % 4, first);
        increment((bank + 2) % 4, second);
        increment((bank + 3) % 4, crowded[0]);
        increment(bank % 4, crowded[1]);
        wait_drained(40, "counts for acknowledgments beside increments");
        foreach (values[index]) begin
          values[index] = unique_value();
        end
        arm(bank % 4, alone, values[0]);
        arm((bank + 1) % 4, beside, values[1]);
        arm((bank + 2) % 4, after, values[2]);
        arm((bank + 3) % 4, leading, values[3]);
        arm(bank % 4, trailing, values[4]);
        arm((bank + 1) % 4, second, values[5]);
        wait_armed(6, 160, "arms for acknowledgments beside increments");
        wait_cycles(8);
        inject_ack(port, alone, 1, 1'b1);
        wait_written(values[0], 40, "acknowledgment alone");
        latency[0] = int'(written_cycle(values[0]) - ack_accepted_cycle[port]);
        if (reference < 0) begin
          reference = latency[0];
        end
        wait_cycles(12);
        increment((bank + port) % 4, 16 * 100 + bank);
        inject_ack(port, beside, 1, 1'b1);
        wait_written(values[1], 40, "acknowledgment beside an increment");
        latency[1] = int'(written_cycle(values[1]) - ack_accepted_cycle[port]);
        wait_cycles(12);

        // every pair of update ports in turn
        pair = (2 * bank + port) % 6;
        increment(PORT_PAIRS[pair][0], 16 * 101 + bank);
        increment(PORT_PAIRS[pair][1], 16 * 102 + bank);
        wait_cycles(1);
        inject_ack(port, after, 1, 1'b1);
        wait_written(values[2], 40, "acknowledgment after two increments");
        latency[2] = int'(written_cycle(values[2]) - ack_accepted_cycle[port]);
        wait_cycles(12);

        // a second acknowledgment to the bank one cycle after the first, which enters beside an
        // increment with the room at 3. The increment is read at once and the first is queued, so the
        // room reads 2 and the second, alone, enters at once. The two are read in consecutive cycles,
        // and the egress presents the second write two cycles after the first.
        increment((bank + port + 1) % 4, 16 * 110 + bank);
        inject_ack(port, leading, 1, 1'b1);
        wait_cycles(1);
        inject_ack(1 - port, trailing, 1, 1'b1);
        wait_written(values[3], 40, "acknowledgment beside an increment");
        wait_written(values[4], 40, "acknowledgment behind another");
        latency[3] = int'(written_cycle(values[3]) - signal_ack_cycle[leading]);
        if (written_cycle(values[4]) != written_cycle(values[3]) + 2) begin
          fail($sformatf("acknowledgments to bank %0d one cycle apart on ports %0d and %0d written %0d cycles apart, expected 2",
                         bank, port, 1 - port, written_cycle(values[4]) - written_cycle(values[3])));
        end
        wait_cycles(12);

        // two acknowledgments reach the idle bank together, and from the next cycle on an update port
        // sends an increment to the bank in every cycle. The bank takes the one from port 0, then
        // keeps one entry queued, so its room reads 2 and the other, offered beside an increment, would
        // leave no free entry. It is turned away for seven cycles and enters in the first class, and the
        // room reads 1 from then on. Two more acknowledgments, offered with the ninth increment, reach
        // the first class together and enter with the sixteenth and the seventeenth, each alone, so
        // the port loses two cycles there. The egress is held meanwhile, because a slot-map read would
        // take the bank's read port.
        stream_port = (bank + port + 2) % 4;
        stream_count.delete();
        egress_hold = 1'b1;
        inject_ack(0, first, 1, 1'b1);
        inject_ack(1, second, 1, 1'b1);
        wait_cycles(1);
        steady_port = stream_port;
        steady_delays.delete();
        for (int index = 0; index < 22; index++) begin
          signal = 16 * (112 + index % 16) + 8 * (index / 16 % 2) + bank;
          increment(stream_port, signal);
          stream_count[signal] = stream_count.exists(signal) ? stream_count[signal] + 1 : 1;
        end
        wait_cycles(8);
        inject_ack(0, crowded[0], 1, 1'b1);
        inject_ack(1, crowded[1], 1, 1'b1);
        wait_written(values[5], 40, "acknowledgment turned away under an increment stream");
        wait_cycles(24);
        steady_port = -1;
        egress_hold = 1'b0;
        latency[4] = int'(written_cycle(values[5]) - signal_ack_cycle[second]);
        if (latency[4] != reference + 7) begin
          fail($sformatf("acknowledgment to bank %0d turned away under an increment stream fired after %0d cycles, expected %0d",
                         bank, latency[4], reference + 7));
        end
        foreach (steady_delays[index]) begin
          if (steady_delays.size() != 22 || steady_delays[index] != (index < 15 ? TAKEN_DELAY : TAKEN_DELAY + 2)) begin
            fail($sformatf("increment %0d of %0d in the stream to bank %0d taken %0d cycles after upd_valid, expected %0d",
                           index + 1, steady_delays.size(), bank, steady_delays[index], index < 15 ? TAKEN_DELAY : TAKEN_DELAY + 2));
            break;
          end
        end

        if (latency[0] != reference || latency[1] != reference || latency[2] != reference || latency[3] != reference) begin
          fail($sformatf("acknowledgment on port %0d to bank %0d fired after %0d cycles alone, %0d and %0d beside an increment and %0d after two, bank 0 after %0d",
                         port, bank, latency[0], latency[1], latency[3], latency[2], reference));
        end
        for (int row = 100; row < 103; row++) begin
          inject_ack(port, 16 * row + bank, 1, 1'b1);
        end
        inject_ack(1 - port, 16 * 110 + bank, 1, 1'b1);
        foreach (stream_count[index]) begin
          inject_ack(index % 2, index, stream_count[index], 1'b1);
        end
        wait_drained(60, "acknowledgment beside an increment");
      end
    end
    $display("FIGURE tracker_acknowledgment_to_write_cycles %0d", reference);

    // two increments and a fresh acknowledgment reach an idle bank together. The increments rank
    // ahead of an acknowledgment that has not been turned away, and an idle bank takes two groups,
    // so both increments are taken two cycles after upd_valid whatever the port.
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 2; port++) begin
        int ports [2];
        int late;
        ports = PORT_PAIRS[(2 * bank + port) % 6];
        increment(bank % 4, 16 * 103 + bank);
        wait_drained(40, "count for an acknowledgment beside two increments");
        late = late_increments[ports[0]] + late_increments[ports[1]];
        increment(ports[0], 16 * 104 + bank);
        increment(ports[1], 16 * 105 + bank);
        inject_ack(port, 16 * 103 + bank, 1, 1'b1);
        wait_cycles(8);
        if (late_increments[ports[0]] + late_increments[ports[1]] != late) begin
          fail($sformatf("increments on ports %0d and %0d to idle bank %0d taken late beside an acknowledgment on port %0d",
                         ports[0], ports[1], bank, port));
        end
        inject_ack(0, 16 * 104 + bank, 1, 1'b1);
        inject_ack(1, 16 * 105 + bank, 1, 1'b1);
        wait_drained(60, "acknowledgment beside two increments");
      end
    end
  endtask

  task automatic run_waiting_head();
    int loaded [8][16];
    int acked [int];
    int signal;
    int bank;
    int next_arm;
    wait_ready();
    ack_auto = 1'b0;

    // counts of six on 16 signals of every bank
    for (int bank = 0; bank < 8; bank++) begin
      for (int index = 0; index < 16; index++) begin
        loaded[bank][index] = 256 + 8 * index + bank;
        acked[loaded[bank][index]] = 0;
        for (int count = 0; count < 6; count++) begin
          increment((index + count) % 4, loaded[bank][index]);
        end
      end
    end
    wait_drained(400, "counts for waiting heads");

    // one round for each bank. Armed signals with counts of one hold the slots below the bank's first
    // slot, so the arms at zero on ports 2 and 3, which name signals of this bank, take slots of this
    // bank too, and their slot map writes and reads take its read port while the arm checks wait for
    // tokens. Both acknowledgment ports keep four other banks asking for tokens.
    next_arm = 0;
    for (int focus = 0; focus < 8; focus++) begin
      logic [63:0] held [$];
      held.delete();
      for (int slot = 0; slot < focus; slot++) begin
        held.push_back(unique_value());
        increment(slot % 4, 1536 + slot);
        arm(slot % 4, 1536 + slot, held[slot]);
      end
      wait_armed(focus, 100, "arms holding the lower slots");

      for (int step = 0; step < 100; step++) begin
        @(negedge clk);
        if (random.chance(60)) begin
          increment(0, loaded[focus][random.below(16)]);
        end
        bank = random.chance(30) ? focus : (focus + 1 + random.below(4)) % 8;
        increment(1, loaded[bank][random.below(16)]);
        for (int port = 0; port < 2; port++) begin
          if (ack_inject[port].size() == 0) begin
            bank = (focus + 1 + port + 2 * (step % 2)) % 8;
            signal = loaded[bank][0];
            foreach (loaded[bank][index]) begin
              if (taken_count(loaded[bank][index]) - acked[loaded[bank][index]] > taken_count(signal) - acked[signal]) begin
                signal = loaded[bank][index];
              end
            end
            if (taken_count(signal) - acked[signal] >= 2) begin
              inject_ack(port, signal, 1, 1'b1);
              acked[signal]++;
            end
          end
        end
        for (int port = 2; port < 4; port++) begin
          if (operations[port].size() == 0 && drive[port].size() == 0) begin
            arm(port, 1024 + 8 * (next_arm % 128) + focus, unique_value());
            next_arm++;
          end
        end
      end

      for (int slot = 0; slot < focus; slot++) begin
        inject_ack(slot % 2, 1536 + slot, 1, 1'b1);
      end
      wait_drained(400, "waiting heads");
      foreach (held[index]) begin
        if (written_cycle(held[index]) < 0) begin
          fail($sformatf("signal %0d holding slot %0d never written", 1536 + index, index));
        end
      end
    end

    // the rest of the counts, then an arm on every loaded signal, which must find its count at zero
    for (int bank = 0; bank < 8; bank++) begin
      foreach (loaded[bank][index]) begin
        signal = loaded[bank][index];
        for (int left = taken_count(signal) - acked[signal]; left > 0; left -= 31) begin
          inject_ack(index % 2, signal, left > 31 ? 31 : left, 1'b1);
        end
      end
    end
    wait_drained(1000, "acknowledgments after waiting heads");
    for (int bank = 0; bank < 8; bank++) begin
      foreach (loaded[bank][index]) begin
        arm(index % 4, loaded[bank][index], unique_value());
      end
    end
    wait_drained(1000, "arms after waiting heads");

    // arms on port 0 while port 1 increments other signals of the same bank in every cycle, so that
    // each arm enters as the second group of its bank
    max_arm_latency = 0;
    for (int bank = 0; bank < 8; bank++) begin
      logic [63:0] value;
      longint start;
      for (int index = 0; index < 48; index++) begin
        increment(1, 16 * (index % 16) + 8 * (index / 16 % 2) + bank);
      end
      value = unique_value();
      start = cycle;
      arm(0, 16 * 20 + bank, value, 4);
      wait_written(value, 60, "arm beside increments");
      if (written_cycle(value) - start > max_arm_latency) begin
        max_arm_latency = int'(written_cycle(value) - start);
      end
      wait_drained(100, "increments beside an arm");
      for (int row = 0; row < 16; row++) begin
        inject_ack(0, 16 * row + bank, 2, 1'b1);
        inject_ack(1, 16 * row + 8 + bank, 1, 1'b1);
      end
      wait_drained(100, "acknowledgments beside an arm");
    end
    $display("FIGURE tracker_arm_beside_increments_cycles %0d", max_arm_latency);
  endtask

  task automatic run_underflow();
    logic [63:0] value;
    wait_ready();

    // the first signal ID is kept until the flag is cleared
    inject_ack(0, 0, 0, 1'b1);
    wait_cycles(30);
    inject_ack(1, 1027, 1, 1'b0);
    wait_cycles(20);
    inject_ack(0, 13, 3, 1'b0);
    wait_cycles(20);
    if (!sts_underflow || sts_underflow_id != 11'd1027) begin
      fail($sformatf("underflow %b id %0d, expected 1 and 1027", sts_underflow, sts_underflow_id));
    end
    clear_underflow();
    wait_cycles(20);
    inject_ack(0, 13, 1, 1'b0);
    wait_cycles(20);
    clear_underflow();
    wait_cycles(20);

    // counts below zero stay at zero
    value = unique_value();
    ack_hold[1027] = 1'b1;
    increment(2, 1027);
    arm(2, 1027, value);
    wait_cycles(100);
    if (written_cycle(value) >= 0) begin
      fail("arm after an underflow written before its increment was acknowledged");
    end
    ack_hold[1027] = 1'b0;
    wait_written(value, 100, "arm after an underflow");

    // underflow beside legal updates, and an underflow with count at its largest
    for (int index = 0; index < 40; index++) begin
      increment(index % 4, 1100 + index);
    end
    inject_ack(1, 1999, 31, 1'b0);
    wait_drained(600, "legal updates beside an underflow");
    clear_underflow();
    wait_drained(200, "underflow");
  endtask

  task automatic run_reset();
    logic [63:0] values [$];
    int recent [$];
    int signal;
    wait_ready();

    // armed signals with counts of one
    for (int index = 0; index < 8; index++) begin
      ack_hold[400 + index] = 1'b1;
      increment(index % 4, 400 + index);
      arm(index % 4, 400 + index, unique_value());
    end
    wait_cycles(60);
    if (model.armed_count != 8) begin
      fail($sformatf("%0d of 8 arms taken before reset", model.armed_count));
    end

    // every bank busy, and one bank loaded past its queue, when the reset comes. Only increments are
    // sent, so that nothing queued nets out to zero.
    ack_auto = 1'b0;
    for (int step = 0; step < 200; step++) begin
      for (int port = 0; port < 3; port++) begin
        signal = (step % 2 == 0) ? (8 * random.below(256) + 5) % SIGNALS : random.below(SIGNALS);
        increment(port, signal);
      end

      // arms on the first rows, written at once, so that slot map writes are in flight at the reset
      if (step % 4 == 0) begin
        arm(3, 64 + step % 32, unique_value());
      end else begin
        increment(3, random.below(SIGNALS));
      end
    end
    inject_ack(0, 999, 1, 1'b0);
    wait_cycles(120);
    @(negedge clk);
    foreach (touched[index]) begin
      if (touched[index].cycle >= cycle - 40) begin
        recent.push_back(touched[index].signal);
      end
    end

    // increments whose taken pulse has not been seen may have been counted just before the reset
    for (int port = 0; port < 4; port++) begin
      foreach (model.sent[port][index]) begin
        if (model.sent[port][index].kind == 2'b00) begin
          recent.push_back(int'(model.sent[port][index].data[10:0]));
        end
      end
    end
    rst_n = 1'b0;
    for (int port = 0; port < 4; port++) begin
      operations[port].delete();
    end
    wait_cycles(10);
    rst_n = 1'b1;

    // a second reset in the sweep
    wait_cycles(50);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;

    // acknowledgments offered from release, taken in the first cycle after the sweep
    wait_cycles(1);
    inject_ack(0, 1500, 1, 1'b0);
    inject_ack(1, 12, 0, 1'b1);
    wait_ready();
    wait_cycles(3);
    if (ack_accepted_cycle[0] != first_ack_ready[0] || ack_accepted_cycle[1] != first_ack_ready[1]) begin
      fail($sformatf("acknowledgments taken in cycles %0d and %0d, their readies rose in cycles %0d and %0d",
                     ack_accepted_cycle[0], ack_accepted_cycle[1], first_ack_ready[0], first_ack_ready[1]));
    end
    wait_cycles(20);
    if (!sts_underflow || sts_underflow_id != 11'd1500) begin
      fail($sformatf("underflow %b id %0d after the first acknowledgment after reset", sts_underflow, sts_underflow_id));
    end
    clear_underflow();

    // counts and arms are gone, so arms on armed and counted signals are written at once
    for (int index = 0; index < 8; index++) begin
      values.push_back(unique_value());
      arm(index % 4, 400 + index, values[index]);
    end
    recent.sort();
    for (int index = 0; index < recent.size(); index++) begin
      if (index == 0 || recent[index] != recent[index - 1]) begin
        values.push_back(unique_value());
        arm(index % 4, recent[index], values[values.size() - 1]);
      end
    end
    for (int index = 0; index < 32; index++) begin
      values.push_back(unique_value());
      arm(index % 4, 64 + index, values[values.size() - 1]);
    end
    foreach (values[index]) begin
      wait_written(values[index], 80, "arm on a signal counted or armed before reset");
    end
    for (int index = 0; index < 8; index++) begin
      ack_hold[400 + index] = 1'b0;
    end
    ack_auto = 1'b1;
    for (int step = 0; step < 100; step++) begin
      for (int port = 0; port < 4; port++) begin
        increment(port, random.below(SIGNALS));
      end
    end
    wait_drained(1000, "traffic after reset");

    // a reset of one cycle, sampled together with an acknowledgment on each port. Both are dropped
    // with the reset, so they must not reach the swept counts as underflows.
    ack_auto = 1'b0;
    wait_cycles(20);
    inject_ack(0, 1300, 1, 1'b1);
    inject_ack(1, 1301, 1, 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    values.delete();
    for (int index = 0; index < 2; index++) begin
      values.push_back(unique_value());
      arm(index, 1300 + index, values[index]);
    end
    wait_cycles(40);
    if (sts_underflow) begin
      fail($sformatf("underflow of signal %0d after a reset of one cycle", sts_underflow_id));
    end
    foreach (values[index]) begin
      wait_written(values[index], 40, "arm after a reset of one cycle");
    end
    wait_drained(200, "reset of one cycle");
  endtask

  task automatic run_random();
    int signals [12];

    // pairs that share a bank row, one in each half
    for (int index = 0; index < 12; index += 2) begin
      signals[index] = random.chance(50) ? 16 * random.below(128) + random.below(2) : random.below(SIGNALS);
      signals[index + 1] = signals[index] ^ 8;
    end
    ack_delay_min = 1;
    ack_delay_max = random.range(4, 60);
    ack_combine_max = random.range(1, 31);
    zero_ack_percent = 4;
    grant_percent = random.range(30, 100);
    wait_ready();

    for (int port = 0; port < 4; port++) begin
      for (int step = 0; step < 400; step++) begin
        int signal;
        signal = signals[random.below(12)];
        if (random.chance(85)) begin
          increment(port, signal, random.chance(70) ? 0 : random.below(6));
        end else begin
          arm(port, signal, unique_value(), random.below(3));
        end
      end
    end
    fork
      begin
        for (int round = 0; round < 8; round++) begin
          wait_cycles(random.range(50, 200));
          egress_hold = random.chance(40);
          port_enable[random.below(4)] = random.chance(70);
        end
        egress_hold = 1'b0;
        foreach (port_enable[port]) begin
          port_enable[port] = 1'b1;
        end
      end
    join_none
    wait_drained(12000, "random updates");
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
    random = new(longint'(seed) * 6007 + 3);
    model = new();
    cycle_limit = 30000;
    reset_low_edges = 0;
    release_edges = 0;
    reset_long = 1'b0;
    ready_up = 1'b0;
    for (int port = 0; port < 4; port++) begin
      credits[port] = UPDATE_CREDITS;
      port_sent[port] = 1'b0;
      port_beat[port] = '{kind: 2'b00, data: '0, arm: -1, index: -1, cycle: 0};
      port_enable[port] = 1'b1;
    end
    foreach (ack_hold[index]) begin
      ack_hold[index] = 1'b0;
    end
    ack_auto = 1'b1;
    ack_delay_min = 2;
    ack_delay_max = 12;
    ack_combine_max = 31;
    zero_ack_percent = 0;
    for (int port = 0; port < 2; port++) begin
      ack_enable[port] = 1'b1;
      ack_busy[port] = 1'b0;
      ack_current[port] = '{data: '0, legal: 1'b0};
      ack_accepted_cycle[port] = -1;
    end
    grant_driven = 1'b0;
    egress_hold = 1'b0;
    grant_percent = 100;
    head_valid = 1'b0;
    previous_grant = 1'b0;
    first_ack_ready[0] = -1;
    first_ack_ready[1] = -1;
    head_header = '0;
    head_data = '0;
    head_arm = -1;
    previous_next_valid = 1'b0;
    underflow_expected = 1'b0;
    underflow_cycle = 0;
    underflow_first = 0;
    clear_cycle = -100;
    clear_driven = 1'b0;
    window_start = -1;
    window_end = -1;
    window_updates = 0;
    watch_signal = -1;
    watch_updates = 0;
    increments_taken = 0;
    acks_taken = 0;
    writes_granted = 0;
    max_signal_latency = 0;
    max_arm_latency = 0;
    max_busy_arm_latency = 0;
    measure_latency = 1'b0;
    signal_samples = 0;
    steady_port = -1;
    taken_delay_min = 1000;
    taken_delay_max = 0;
    steady_taken = 0;
    foreach (late_increments[port]) begin
      late_increments[port] = 0;
    end

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    upd_valid = '0;
    upd_kind = '0;
    upd_data = '0;
    ack_valid = '0;
    ack_data = '0;
    sig_grant = 1'b0;
    cfg_underflow_clear = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;

    case (test_name)
      "workload": run_workload();
      "same_signal": run_same_signal(1'b0);
      "same_signal_all": run_same_signal(1'b1);
      "bank_load": run_bank_load();
      "ack_bank": run_ack_bank();
      "ack_alone": run_ack_alone();
      "increment_first": run_increment_first();
      "waiting_head": run_waiting_head();
      "table_full": run_table_full();
      "arm_zero": run_arm_zero();
      "underflow": run_underflow();
      "reset": run_reset();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
