`timescale 1ns/1ps

package psu_model;

  localparam int PORTS = 4;
  localparam int LANES = 16;
  localparam int SIGNALS = 2048;
  localparam int TABLE_SLOTS = 256;

  localparam logic [1:0] KIND_PUT = 2'b01;
  localparam logic [1:0] KIND_WRITE = 2'b10;

  typedef logic [655:0] beat_t;

  typedef struct packed {
    logic [511:0] data;
    logic [15:0] written;
  } line_t;

  typedef struct {
    bit is_signal;
    beat_t beat;
    longint cycle;
    int position;
    int idle_low;
    int idle_high;
  } item_t;

  typedef struct {
    int port;
    int signal;
    logic [11:0] pe;
    logic [43:0] address;
    logic [63:0] value;
    logic [3:0] operation;
    longint cycle;
    int position;
  } request_t;

  typedef struct {
    int port;
    longint cycle;
    int position;
  } put_record_t;

  // xorshift generator, so that a seed gives the same traffic on every simulator
  class psu_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1) begin
        return 0;
      end
      value = next();
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[47:16];
    endfunction

    function logic [63:0] double();
      logic [63:0] value;
      value = {word(), word()};
      return value;
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // beat fields

  function automatic logic [10:0] beat_signal(beat_t beat);
    return beat[602:592];
  endfunction

  function automatic logic [40:0] beat_line(beat_t beat);
    return beat[643:603];
  endfunction

  function automatic logic [11:0] beat_pe(beat_t beat);
    return beat[655:644];
  endfunction

  function automatic logic [63:0] beat_header(beat_t beat);
    return beat[655:592];
  endfunction

  function automatic bit lane_valid(beat_t beat, int lane);
    return beat[37 * lane + 36];
  endfunction

  function automatic logic [3:0] lane_index(beat_t beat, int lane);
    return beat[37 * lane + 32 +: 4];
  endfunction

  function automatic logic [31:0] lane_data(beat_t beat, int lane);
    return beat[37 * lane +: 32];
  endfunction

  function automatic bit has_valid_lane(beat_t beat);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid(beat, lane)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // beat construction

  function automatic beat_t header_beat(logic [11:0] pe, logic [40:0] line, logic [10:0] signal);
    beat_t beat;
    beat = '0;
    beat[655:644] = pe;
    beat[643:603] = line;
    beat[602:592] = signal;
    return beat;
  endfunction

  function automatic beat_t with_lane(beat_t beat, int lane, logic [3:0] index, logic [31:0] data);
    beat_t result;
    result = beat;
    result[37 * lane +: 32] = data;
    result[37 * lane + 32 +: 4] = index;
    result[37 * lane + 36] = 1'b1;
    return result;
  endfunction

  function automatic beat_t without_lane(beat_t beat, int lane);
    beat_t result;
    result = beat;
    result[37 * lane + 36] = 1'b0;
    return result;
  endfunction

  // request fields sit in lanes 0 to 2, and the other bits carry noise
  function automatic beat_t request_beat(beat_t noise, logic [11:0] pe, logic [40:0] line,
                                         logic [10:0] signal, logic [2:0] offset,
                                         logic [63:0] value, logic [3:0] operation);
    beat_t beat;
    beat = noise;
    beat[655:644] = pe;
    beat[643:603] = line;
    beat[602:592] = signal;
    beat[31:0] = value[31:0];
    beat[37 +: 32] = value[63:32];
    beat[74 +: 4] = operation;
    beat[78 +: 3] = offset;
    return beat;
  endfunction

  function automatic request_t decode_request(beat_t beat);
    request_t request;
    request.port = 0;
    request.signal = int'(beat_signal(beat));
    request.pe = beat_pe(beat);
    request.address = {beat_line(beat), beat[78 +: 3]};
    request.value = {beat[37 +: 32], beat[31:0]};
    request.operation = beat[74 +: 4];
    request.cycle = 0;
    request.position = 0;
    return request;
  endfunction

  function automatic int min_value(int first, int second);
    return (first < second) ? first : second;
  endfunction

  function automatic int max_value(int first, int second);
    return (first > second) ? first : second;
  endfunction

  // line merge, highest lane last so it wins

  function automatic line_t merge_beat(line_t line, beat_t beat);
    line_t result;
    result = line;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid(beat, lane)) begin
        result.data[32 * lane_index(beat, lane) +: 32] = lane_data(beat, lane);
        result.written[lane_index(beat, lane)] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] line_mask(line_t line);
    logic [63:0] mask;
    for (int word = 0; word < 16; word++) begin
      mask[4 * word +: 4] = {4{line.written[word]}};
    end
    return mask;
  endfunction

  function automatic logic [511:0] byte_enables(logic [63:0] mask);
    logic [511:0] bits;
    for (int index = 0; index < 64; index++) begin
      bits[8 * index +: 8] = {8{mask[index]}};
    end
    return bits;
  endfunction

  // transmit headers

  function automatic logic [71:0] put_header(logic [63:0] header);
    return {KIND_PUT, header[63:52], header[51:11], 6'b0, header[10:0]};
  endfunction

  function automatic logic [71:0] write_header(logic [11:0] pe, logic [43:0] address, logic [3:0] operation);
    return {KIND_WRITE, pe, address, 3'b0, 7'b0, operation};
  endfunction

  // arm payload on the update port
  function automatic logic [143:0] arm_payload(logic [10:0] signal, logic [11:0] pe, logic [43:0] address,
                                               logic [3:0] operation, logic [63:0] value);
    return {9'b0, value, operation, address, pe, signal};
  endfunction

  class psu_signal_state;
    put_record_t puts[$];
    int acknowledged;
    longint last_ack_cycle;

    function new();
      acknowledged = 0;
      last_ack_cycle = -1;
    endfunction
  endclass

  class psu_port_state;
    item_t items[$];
    request_t requests[$];
    int next_position;
    bit closed_valid;
    logic [63:0] closed_header;
    longint closed_cycle;
    int closed_idle_low;

    function new();
      next_position = 0;
      closed_valid = 1'b0;
      closed_header = '0;
      closed_cycle = 0;
      closed_idle_low = 1;
    endfunction
  endclass

  // whole unit: beats and acknowledgments in, puts and signal writes out
  class psu_unit_model;
    psu_port_state ports[PORTS];
    psu_signal_state signals[int];
    int idle_low;
    int idle_high;
    int idle_slack;

    // last matched transfer, for the bench's figures
    longint put_last_beat_cycle;
    bit put_full;
    int put_port;
    int write_signal;
    longint write_ack_cycle;
    longint write_request_cycle;
    logic [63:0] write_value;

    function new();
      idle_low = 8;
      idle_high = 8;
      idle_slack = 0;
      reset();
    endfunction

    function void reset();
      foreach (ports[port]) begin
        ports[port] = new();
      end
      signals.delete();
    endfunction

    // range of idle limits that the core copy may hold while IDLE_CYCLES changes
    function void set_idle(int low, int high);
      idle_low = (low < 1) ? 1 : low;
      idle_high = (high < 1) ? 1 : high;
    endfunction

    function psu_signal_state signal_state(int signal);
      if (!signals.exists(signal)) begin
        signals[signal] = new();
      end
      return signals[signal];
    endfunction

    function void accept_beat(int port, beat_t beat, bit is_signal, longint cycle);
      item_t item;
      request_t request;
      item.is_signal = is_signal;
      item.beat = beat;
      item.cycle = cycle;
      item.position = ports[port].next_position;
      item.idle_low = idle_low;
      item.idle_high = idle_high;
      ports[port].next_position++;
      ports[port].items.push_back(item);
      if (is_signal) begin
        request = decode_request(beat);
        request.port = port;
        request.cycle = cycle;
        request.position = item.position;
        ports[port].requests.push_back(request);
      end
    endfunction

    function void acknowledge(int signal, int count, longint cycle);
      psu_signal_state state;
      state = signal_state(signal);
      state.acknowledged += count;
      if (count > 0) begin
        state.last_ack_cycle = cycle;
      end
    endfunction

    function int pending_puts(int port);
      int count;
      count = 0;
      foreach (ports[port].items[index]) begin
        if (!ports[port].items[index].is_signal && has_valid_lane(ports[port].items[index].beat)) begin
          count++;
        end
      end
      return count;
    endfunction

    function int pending_requests();
      int count;
      count = 0;
      foreach (ports[port]) begin
        count += ports[port].requests.size();
      end
      return count;
    endfunction

    function int outstanding();
      int count;
      count = pending_requests();
      foreach (ports[port]) begin
        count += pending_puts(port);
      end
      return count;
    endfunction

    function string describe_outstanding();
      string text;
      text = "";
      foreach (ports[port]) begin
        if (pending_puts(port) > 0) begin
          text = {text, $sformatf(" port %0d: %0d store beats unsent (first accepted in cycle %0d);", port,
                                  pending_puts(port), ports[port].items[0].cycle)};
        end
        foreach (ports[port].requests[index]) begin
          text = {text, $sformatf(" port %0d: signal %0d request from cycle %0d unwritten;", port,
                                  ports[port].requests[index].signal, ports[port].requests[index].cycle)};
        end
      end
      return text;
    endfunction

    function string check_put(logic [511:0] data, logic [63:0] mask, logic [71:0] header, longint cycle);
      psu_port_state state;
      logic [63:0] first_header;
      line_t line;
      line_t first_line;
      int port;
      int last;
      int gap;
      int next;
      longint previous_cycle;
      int previous_high;
      int signal;
      psu_signal_state signal_record;
      put_record_t record;
      int held_count[int];

      if (header[71:70] != KIND_PUT) begin
        return $sformatf("transfer kind %b", header[71:70]);
      end
      port = int'(header[59:58]);
      state = ports[port];

      while (state.items.size() > 0 && (state.items[0].is_signal || !has_valid_lane(state.items[0].beat))) begin
        if (state.items[0].is_signal) begin
          state.closed_valid = 1'b0;
        end
        void'(state.items.pop_front());
      end
      if (state.items.size() == 0) begin
        return $sformatf("put %h for port %0d, which has no store waiting", header, port);
      end

      first_header = beat_header(state.items[0].beat);
      if (header != put_header(first_header)) begin
        return $sformatf("port %0d put header %h, expected %h (first beat accepted in cycle %0d)", port, header,
                         put_header(first_header), state.items[0].cycle);
      end
      // a put closes once IDLE_CYCLES cycles pass without a store beat, so a gap of g idle cycles splits exactly when g >= IDLE_CYCLES
      if (state.closed_valid && state.closed_header == first_header) begin
        gap = int'(state.items[0].cycle - state.closed_cycle) - 1;
        if (gap < min_value(state.closed_idle_low, state.items[0].idle_low) - idle_slack) begin
          return $sformatf("port %0d split stores of one header after %0d idle cycles (beats of cycles %0d and %0d)",
                           port, gap, state.closed_cycle, state.items[0].cycle);
        end
      end

      line = '0;
      first_line = merge_beat(line, state.items[0].beat);
      last = -1;
      previous_cycle = state.items[0].cycle;
      previous_high = state.items[0].idle_high;
      for (int index = 0; index < state.items.size(); index++) begin
        if (state.items[index].is_signal) begin
          break;
        end
        if (!has_valid_lane(state.items[index].beat)) begin
          continue;
        end
        if (beat_header(state.items[index].beat) != first_header) begin
          break;
        end
        if (index > 0 && int'(state.items[index].cycle - previous_cycle) - 1
                         > max_value(previous_high, state.items[index].idle_high) - 1 + idle_slack) begin
          break;
        end
        previous_high = state.items[index].idle_high;
        line = merge_beat(line, state.items[index].beat);
        previous_cycle = state.items[index].cycle;
        if (mask == line_mask(line) && (data & byte_enables(mask)) == (line.data & byte_enables(mask))) begin
          last = index;
          break;
        end
        if (&line.written) begin
          break;
        end
      end
      if (last < 0) begin
        return $sformatf("port %0d put mask %h data %h does not match its stores; the first beat (cycle %0d) alone gives mask %h data %h",
                         port, mask, data, state.items[0].cycle, line_mask(first_line), first_line.data);
      end

      next = -1;
      for (int index = last + 1; index < state.items.size(); index++) begin
        if (state.items[index].is_signal || has_valid_lane(state.items[index].beat)) begin
          next = index;
          break;
        end
      end
      state.closed_valid = 1'b0;
      if (!(&line.written)) begin
        if (next < 0) begin
          state.closed_valid = 1'b1;
          state.closed_header = first_header;
          state.closed_cycle = state.items[last].cycle;
          state.closed_idle_low = state.items[last].idle_low;
        end else if (!state.items[next].is_signal && beat_header(state.items[next].beat) == first_header) begin
          gap = int'(state.items[next].cycle - state.items[last].cycle) - 1;
          if (gap < min_value(state.items[last].idle_low, state.items[next].idle_low) - idle_slack) begin
            return $sformatf("port %0d closed a put early: the next beat of its header came %0d idle cycles later (cycles %0d and %0d)",
                             port, gap, state.items[last].cycle, state.items[next].cycle);
          end
        end
      end

      // a request held behind an armed signal stops every later put of its port
      foreach (state.requests[index]) begin
        if (state.requests[index].position < state.items[last].position) begin
          if (held_count.exists(state.requests[index].signal)) begin
            return $sformatf("port %0d put (last beat cycle %0d) left while the request of cycle %0d for signal %0d waited for the earlier write",
                             port, state.items[last].cycle, state.requests[index].cycle, state.requests[index].signal);
          end
          held_count[state.requests[index].signal] = 1;
        end
      end

      signal = int'(first_header[10:0]);
      record.port = port;
      record.cycle = cycle;
      record.position = state.items[last].position;
      signal_record = signal_state(signal);
      signal_record.puts.push_back(record);

      put_last_beat_cycle = state.items[last].cycle;
      put_full = &line.written;
      put_port = port;
      for (int index = 0; index <= last; index++) begin
        void'(state.items.pop_front());
      end
      return "";
    endfunction

    function string check_write(logic [511:0] data, logic [63:0] mask, logic [71:0] header, longint cycle);
      logic [11:0] pe;
      logic [43:0] address;
      logic [3:0] operation;
      logic [63:0] value;
      int found_port;
      int found_index;
      int later_port;
      request_t request;
      psu_signal_state state;
      int required;
      bit seen[int];

      if (header[71:70] != KIND_WRITE) begin
        return $sformatf("transfer kind %b", header[71:70]);
      end
      if (header[13:11] != 3'b0 || header[10:4] != 7'b0) begin
        return $sformatf("signal write header %h has nonzero address or tag bits", header);
      end
      if (mask != 64'hff) begin
        return $sformatf("signal write mask %h, expected 00000000000000ff", mask);
      end
      if (data[511:64] != '0) begin
        return $sformatf("signal write data above bit 63 is %h", data[511:64]);
      end
      pe = header[69:58];
      address = header[57:14];
      operation = header[3:0];
      value = data[63:0];

      found_port = -1;
      found_index = -1;
      later_port = -1;
      for (int port = 0; port < PORTS && found_port < 0; port++) begin
        seen.delete();
        foreach (ports[port].requests[index]) begin
          request = ports[port].requests[index];
          if (request.pe == pe && request.address == address && request.operation == operation
              && request.value == value) begin
            if (seen.exists(request.signal)) begin
              later_port = port;
            end else begin
              found_port = port;
              found_index = index;
            end
            break;
          end
          seen[request.signal] = 1'b1;
        end
      end
      if (found_port < 0) begin
        if (later_port >= 0) begin
          return $sformatf("signal write pe %h address %h value %h came before an earlier request of its signal on port %0d",
                           pe, address, value, later_port);
        end
        return $sformatf("signal write pe %h address %h operation %h value %h matches no accepted request",
                         pe, address, operation, value);
      end
      request = ports[found_port].requests[found_index];

      // every put of the signal counted before the request must be acknowledged
      foreach (ports[found_port].items[index]) begin
        if (ports[found_port].items[index].position < request.position && !ports[found_port].items[index].is_signal
            && has_valid_lane(ports[found_port].items[index].beat)
            && int'(beat_signal(ports[found_port].items[index].beat)) == request.signal) begin
          return $sformatf("signal %0d written before its put (beat of cycle %0d, port %0d) was sent",
                           request.signal, ports[found_port].items[index].cycle, found_port);
        end
      end
      state = signal_state(request.signal);
      required = 0;
      foreach (state.puts[index]) begin
        if (state.puts[index].cycle < request.cycle
            || (state.puts[index].port == found_port && state.puts[index].position < request.position)) begin
          required++;
        end
      end
      if (state.acknowledged < required) begin
        return $sformatf("signal %0d (request of cycle %0d, port %0d) written with %0d of its %0d covered puts acknowledged",
                         request.signal, request.cycle, found_port, state.acknowledged, required);
      end

      write_signal = request.signal;
      write_ack_cycle = state.last_ack_cycle;
      write_request_cycle = request.cycle;
      write_value = value;
      ports[found_port].requests.delete(found_index);
      return "";
    endfunction
  endclass

  // tracker partition: update beats and acknowledgments in, signal writes out
  typedef struct {
    logic [1:0] kind;
    logic [35:0] data;
    int arm;
    int index;
    longint cycle;
  } update_beat_t;

  typedef struct {
    int port;
    int signal;
    int index;
    logic [143:0] payload;
    logic [71:0] header;
    logic [63:0] value;
    longint last_sent_cycle;
    longint taken_cycle;
    bit taken;
    bit presented;
    bit granted;
  } arm_t;

  typedef struct {
    int port;
    int index;
    longint cycle;
  } increment_t;

  class psu_tracker_model;
    update_beat_t sent[PORTS][$];
    int sent_count[PORTS];
    arm_t arms[$];
    increment_t increments[int][$];
    int acknowledged[int];
    longint last_ack_cycle[int];
    int armed_count;
    bit armed_signal[int];

    // last presented write, for figures
    int write_signal;
    longint write_ack_cycle;
    longint write_arm_cycle;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (sent[port]) begin
        sent[port].delete();
        sent_count[port] = 0;
      end
      arms.delete();
      increments.delete();
      acknowledged.delete();
      last_ack_cycle.delete();
      armed_signal.delete();
      armed_count = 0;
    endfunction

    function update_beat_t increment_beat(int signal);
      update_beat_t beat;
      beat.kind = 2'b00;
      beat.data = {25'b0, 11'(signal)};
      beat.arm = -1;
      beat.index = -1;
      beat.cycle = -1;
      return beat;
    endfunction

    function int new_arm(logic [10:0] signal, logic [11:0] pe, logic [43:0] address, logic [3:0] operation,
                         logic [63:0] value);
      arm_t arm;
      arm.port = -1;
      arm.signal = int'(signal);
      arm.index = -1;
      arm.payload = arm_payload(signal, pe, address, operation, value);
      arm.header = write_header(pe, address, operation);
      arm.value = value;
      arm.last_sent_cycle = -1;
      arm.taken_cycle = -1;
      arm.taken = 1'b0;
      arm.presented = 1'b0;
      arm.granted = 1'b0;
      arms.push_back(arm);
      return arms.size() - 1;
    endfunction

    function update_beat_t arm_beat(int arm_index, int part);
      update_beat_t beat;
      beat.kind = (part == 0) ? 2'b01 : (part == 3) ? 2'b11 : 2'b10;
      beat.data = arms[arm_index].payload[36 * part +: 36];
      beat.arm = arm_index;
      beat.index = -1;
      beat.cycle = -1;
      return beat;
    endfunction

    // the bench drives the beat in the cycle after this one
    function void beat_sent(int port, update_beat_t beat, longint cycle);
      update_beat_t record;
      record = beat;
      record.index = sent_count[port];
      record.cycle = cycle;
      sent_count[port]++;
      sent[port].push_back(record);
      if (beat.kind == 2'b01) begin
        arms[beat.arm].port = port;
        arms[beat.arm].index = record.index;
      end
      if (beat.kind == 2'b11) begin
        arms[beat.arm].last_sent_cycle = cycle;
      end
    endfunction

    function string taken(int port, longint cycle);
      update_beat_t beat;
      increment_t increment;
      if (sent[port].size() == 0) begin
        return $sformatf("update port %0d taken pulse with no beat outstanding", port);
      end
      beat = sent[port].pop_front();
      if (beat.kind == 2'b00) begin
        increment.port = port;
        increment.index = beat.index;
        increment.cycle = cycle;
        increments[int'(beat.data[10:0])].push_back(increment);
        return "";
      end
      if (beat.kind != 2'b01) begin
        return "";
      end
      arms[beat.arm].taken = 1'b1;
      arms[beat.arm].taken_cycle = cycle;
      // an arm for an armed signal, or with every slot in use, must wait for a write to be taken
      if (armed_signal.exists(arms[beat.arm].signal) && armed_signal[arms[beat.arm].signal]) begin
        return $sformatf("arm for signal %0d on port %0d taken in cycle %0d while the signal was still armed",
                         arms[beat.arm].signal, port, cycle);
      end
      if (armed_count >= TABLE_SLOTS) begin
        return $sformatf("arm for signal %0d on port %0d taken in cycle %0d with all %0d slots in use",
                         arms[beat.arm].signal, port, cycle, TABLE_SLOTS);
      end
      if (!arms[beat.arm].granted) begin
        armed_signal[arms[beat.arm].signal] = 1'b1;
        armed_count++;
      end
      return "";
    endfunction

    function void acknowledge(int signal, int count, longint cycle);
      if (!acknowledged.exists(signal)) begin
        acknowledged[signal] = 0;
      end
      acknowledged[signal] += count;
      if (count > 0) begin
        last_ack_cycle[signal] = cycle;
      end
    endfunction

    function int taken_increments(int signal);
      return increments.exists(signal) ? increments[signal].size() : 0;
    endfunction

    function int acknowledged_count(int signal);
      return acknowledged.exists(signal) ? acknowledged[signal] : 0;
    endfunction

    // taken pulses are registered and arms are accepted only once their last beat is in, so an
    // increment pulsed by the cycle that drove the arm's last beat, or ahead of it on its port, is counted
    function bit counted_before(increment_t increment, int arm_index);
      return increment.cycle <= arms[arm_index].last_sent_cycle
             || (increment.port == arms[arm_index].port && increment.index < arms[arm_index].index);
    endfunction

    function int covered(int arm_index);
      increment_t counted [$];
      int required;
      required = 0;
      if (increments.exists(arms[arm_index].signal)) begin
        counted = increments[arms[arm_index].signal];
        foreach (counted[index]) begin
          if (counted_before(counted[index], arm_index)) begin
            required++;
          end
        end
      end
      return required;
    endfunction

    function int find_arm(logic [63:0] value);
      foreach (arms[index]) begin
        if (arms[index].value == value) begin
          return index;
        end
      end
      return -1;
    endfunction

    // first presentation of a write at the head of the stream
    function string present(logic [71:0] header, logic [63:0] value, longint cycle, output int arm_index);
      int signal;
      int required;
      arm_index = -1;
      foreach (arms[index]) begin
        if (!arms[index].presented && arms[index].last_sent_cycle >= 0 && arms[index].header == header
            && arms[index].value == value) begin
          arm_index = index;
          break;
        end
      end
      if (arm_index < 0) begin
        return $sformatf("signal write header %h value %h matches no arm", header, value);
      end
      signal = arms[arm_index].signal;
      arms[arm_index].presented = 1'b1;
      foreach (arms[index]) begin
        if (index != arm_index && !arms[index].presented && arms[index].signal == signal && arms[index].taken
            && arms[index].taken_cycle < arms[arm_index].last_sent_cycle) begin
          return $sformatf("signal %0d written out of order: an arm taken in cycle %0d is still unwritten",
                           signal, arms[index].taken_cycle);
        end
      end
      required = covered(arm_index);
      if (acknowledged_count(signal) < required) begin
        return $sformatf("signal %0d written in cycle %0d with %0d of its %0d covered increments acknowledged",
                         signal, cycle, acknowledged_count(signal), required);
      end
      write_signal = signal;
      write_ack_cycle = last_ack_cycle.exists(signal) ? last_ack_cycle[signal] : -1;
      write_arm_cycle = arms[arm_index].last_sent_cycle;
      return "";
    endfunction

    function void grant(int arm_index, longint cycle);
      arms[arm_index].granted = 1'b1;
      if (arms[arm_index].taken) begin
        armed_signal[arms[arm_index].signal] = 1'b0;
        armed_count--;
      end
    endfunction

    function int unwritten();
      int count;
      count = 0;
      foreach (arms[index]) begin
        if (!arms[index].granted) begin
          count++;
        end
      end
      return count;
    endfunction

    function int untaken();
      int count;
      count = 0;
      foreach (sent[port]) begin
        count += sent[port].size();
      end
      return count;
    endfunction
  endclass

endpackage
