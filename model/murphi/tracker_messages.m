-- smallest size at which requests collide. To finish within five minutes an
-- arm is one beat, each update buffer holds one beat, the two acknowledgment
-- ports are one channel (acknowledgments of one signal commute), each signal
-- has its own bank queue (two signals in one bank entry are left to the bank
-- model), and the second slice closes one put. One table slot makes a full
-- table, and the reuse of a slot whose disarm is still queued, reachable with
-- two requests.
const
  SLICES: 2;
  SIGNALS: 2;
  PUTS: 2;
  REQUESTS: 1;
  SLOTS: 1;
  CREDITS: 1;
  PORT_BEATS: 1;
  QUEUE: 2;
  OUTPUT: 2;
  POOL: 2;
  ACK_PORTS: 1;
  ACKS: 1;

type
  slice_t: 0..SLICES-1;
  signal_t: scalarset(SIGNALS);
  slot_t: 0..SLOTS-1;
  put_t: 0..SLICES*PUTS-1;
  request_t: 0..SLICES*REQUESTS-1;
  ack_port_t: 0..ACK_PORTS-1;
  count_t: 0..SLICES*PUTS;
  delta_t: -(SLICES*PUTS)..SLICES*PUTS;
  order_t: 0..SLICES*REQUESTS;

  beat_kind_t: enum { INCREMENT, ARM };
  beat_t: record
    kind: beat_kind_t;
    signal: signal_t;
    put_id: put_t;
    request_id: request_t;
  end;

  op_t: enum { NO_OP, ARM_CHECK, DISARM };
  entry_t: record
    delta: delta_t;
    op: op_t;
    slot: slot_t;
    port: slice_t;
  end;

  queue_t: record
    entries: array [0..QUEUE-1] of entry_t;
    length: 0..QUEUE;
  end;

  count_entry_t: record
    count: count_t;
    armed: boolean;
    fired: boolean;
    slot: slot_t;
  end;

  arm_state_t: enum { ARM_IDLE, ARM_OUT, ARM_HELD };
  answer_t: enum { NO_ANSWER, ACCEPTED, REFUSED };
  port_t: record
    beats: array [0..PORT_BEATS-1] of beat_t;
    length: 0..PORT_BEATS;
    arm: arm_state_t;
    slot: slot_t;
    disarm_seen: boolean;
    answer: answer_t;
  end;

  ack_t: record
    signal: signal_t;
    count: 1..2;
  end;
  ack_channel_t: record
    acks: array [0..ACKS-1] of ack_t;
    length: 0..ACKS;
  end;

  slice_state_t: record
    puts_issued: 0..PUTS;
    requests_issued: 0..REQUESTS;
    released: array [0..PUTS-1] of put_t;
    released_length: 0..PUTS;
  end;

  put_state_t: enum { UNBORN, QUEUED, COUNTED, SENT, ACKED };
  request_state_t: enum { R_UNBORN, R_QUEUED, R_ACCEPTED, R_WRITTEN };

var
  slices: array [slice_t] of slice_state_t;
  ports: array [slice_t] of port_t;
  queues: array [signal_t] of queue_t;
  counts: array [signal_t] of count_entry_t;
  busy: array [slot_t] of boolean;
  pending: array [slot_t] of boolean;
  table_request: array [slot_t] of request_t;
  map_signal: array [slot_t] of signal_t;
  output: array [0..OUTPUT-1] of slot_t;
  output_length: 0..OUTPUT;
  pool: 0..POOL;
  disarms: array [0..POOL-1] of signal_t;
  disarm_length: 0..POOL;
  ack_channels: array [ack_port_t] of ack_channel_t;
  credits: 0..CREDITS;
  link_owed: 0..CREDITS;
  link_saw_ready: boolean;
  tracker_ready: boolean;

  -- reference state, for the checks only
  put_state: array [put_t] of put_state_t;
  put_signal: array [put_t] of signal_t;
  request_state: array [request_t] of request_state_t;
  request_signal: array [request_t] of signal_t;
  puts_before: array [request_t] of 0..PUTS;
  covered: array [request_t] of array [put_t] of boolean;
  accept_order: array [request_t] of order_t;
  accepted: array [signal_t] of order_t;
  written: array [signal_t] of order_t;

-- bank queue
function can_update(g: signal_t): boolean;
begin
  return queues[g].length < QUEUE;
end;

procedure push_entry(g: signal_t; d: delta_t; op: op_t; slot: slot_t; port: slice_t);
var
  n: 0..QUEUE;
begin
  n := queues[g].length;
  assert n < QUEUE "bank queue overflow";
  queues[g].entries[n].delta := d;
  queues[g].entries[n].op := op;
  if op = ARM_CHECK then
    queues[g].entries[n].slot := slot;
    queues[g].entries[n].port := port;
  else
    undefine queues[g].entries[n].slot;
    undefine queues[g].entries[n].port;
  endif;
  queues[g].length := n + 1;
end;

procedure push_update(g: signal_t; d: delta_t);
begin
  push_entry(g, d, NO_OP, 0, 0);
end;

procedure pop_entry(g: signal_t);
begin
  for i: 0..QUEUE-1 do
    if i + 1 < queues[g].length then
      queues[g].entries[i] := queues[g].entries[i+1];
    else
      undefine queues[g].entries[i];
    endif;
  endfor;
  queues[g].length := queues[g].length - 1;
end;

procedure pop_beat(s: slice_t);
begin
  for i: 0..PORT_BEATS-1 do
    if i + 1 < ports[s].length then
      ports[s].beats[i] := ports[s].beats[i+1];
    else
      undefine ports[s].beats[i];
    endif;
  endfor;
  ports[s].length := ports[s].length - 1;
end;

procedure push_beat(s: slice_t; kind: beat_kind_t; g: signal_t; p: put_t; r: request_t);
var
  n: 0..PORT_BEATS;
begin
  n := ports[s].length;
  ports[s].beats[n].kind := kind;
  ports[s].beats[n].signal := g;
  if kind = INCREMENT then
    ports[s].beats[n].put_id := p;
    undefine ports[s].beats[n].request_id;
  else
    ports[s].beats[n].request_id := r;
    undefine ports[s].beats[n].put_id;
  endif;
  ports[s].length := n + 1;
end;

procedure push_ack(j: ack_port_t; g: signal_t; c: 1..2);
var
  n: 0..ACKS;
begin
  n := ack_channels[j].length;
  ack_channels[j].acks[n].signal := g;
  ack_channels[j].acks[n].count := c;
  ack_channels[j].length := n + 1;
end;

procedure set_pending(slot: slot_t);
begin
  assert busy[slot] "fire of a free slot";
  assert !pending[slot] "slot fired twice";
  pending[slot] := true;
end;

-- an arm check enters the bank queue: every put counted so far is ahead of
-- it, so its write must wait for those puts
procedure note_covered_puts(r: request_t);
var
  g: signal_t;
  s: slice_t;
begin
  g := request_signal[r];
  s := r / REQUESTS;
  for i: 0..PUTS-1 do
    if i < puts_before[r] then
      assert put_state[s * PUTS + i] != QUEUED "arm issued before an earlier put of its slice was counted";
    endif;
  endfor;
  for p: put_t do
    if put_state[p] = COUNTED | put_state[p] = SENT then
      covered[r][p] := put_signal[p] = g;
    else
      covered[r][p] := false;
    endif;
  endfor;
end;

procedure accept_request(r: request_t);
var
  g: signal_t;
begin
  g := request_signal[r];
  assert request_state[r] = R_QUEUED "request accepted twice";
  request_state[r] := R_ACCEPTED;
  accept_order[r] := accepted[g];
  accepted[g] := accepted[g] + 1;
end;

-- the second slice closes one put less
function put_limit(s: slice_t): 0..PUTS;
begin
  if s = 0 then
    return PUTS;
  else
    return PUTS - 1;
  endif;
end;

function all_done(): boolean;
begin
  for s: slice_t do
    if slices[s].puts_issued < put_limit(s) | slices[s].requests_issued < REQUESTS then
      return false;
    endif;
  endfor;
  for p: put_t do
    if put_state[p] != ACKED & put_state[p] != UNBORN then
      return false;
    endif;
  endfor;
  for r: request_t do
    if request_state[r] != R_WRITTEN then
      return false;
    endif;
  endfor;
  return true;
end;

startstate
begin
  for s: slice_t do
    slices[s].puts_issued := 0;
    slices[s].requests_issued := 0;
    undefine slices[s].released;
    slices[s].released_length := 0;
    undefine ports[s].beats;
    ports[s].length := 0;
    ports[s].arm := ARM_IDLE;
    undefine ports[s].slot;
    ports[s].disarm_seen := false;
    ports[s].answer := NO_ANSWER;
  endfor;
  for g: signal_t do
    undefine queues[g].entries;
    queues[g].length := 0;
    counts[g].count := 0;
    counts[g].armed := false;
    counts[g].fired := false;
    undefine counts[g].slot;
    accepted[g] := 0;
    written[g] := 0;
  endfor;
  for slot: slot_t do
    busy[slot] := false;
    pending[slot] := false;
    undefine table_request[slot];
    undefine map_signal[slot];
  endfor;
  undefine output;
  output_length := 0;
  pool := 0;
  undefine disarms;
  disarm_length := 0;
  for j: ack_port_t do
    undefine ack_channels[j].acks;
    ack_channels[j].length := 0;
  endfor;
  credits := 0;
  link_owed := CREDITS;
  link_saw_ready := false;
  tracker_ready := false;
  for p: put_t do
    put_state[p] := UNBORN;
    undefine put_signal[p];
  endfor;
  for r: request_t do
    request_state[r] := R_UNBORN;
    undefine request_signal[r];
    undefine puts_before[r];
    undefine covered[r];
    undefine accept_order[r];
  endfor;
end;

-- reset sweep and link start
rule "count sweep ends"
  !tracker_ready
==>
begin
  tracker_ready := true;
end;

rule "link samples ack0_ready high"
  tracker_ready & !link_saw_ready
==>
begin
  link_saw_ready := true;
end;

rule "link returns a credit"
  link_saw_ready & link_owed > 0
==>
begin
  credits := credits + 1;
  link_owed := link_owed - 1;
end;

-- slices
ruleset s: slice_t; g: signal_t do
  rule "slice closes a put"
    tracker_ready & slices[s].puts_issued < put_limit(s) & ports[s].length < PORT_BEATS
  ==>
  var
    p: put_t;
  begin
    p := s * PUTS + slices[s].puts_issued;
    put_state[p] := QUEUED;
    put_signal[p] := g;
    push_beat(s, INCREMENT, g, p, 0);
    slices[s].puts_issued := slices[s].puts_issued + 1;
  end;

  rule "slice sends a signal request"
    tracker_ready & slices[s].requests_issued < REQUESTS & ports[s].length < PORT_BEATS
  ==>
  var
    r: request_t;
  begin
    r := s * REQUESTS + slices[s].requests_issued;
    request_state[r] := R_QUEUED;
    request_signal[r] := g;
    puts_before[r] := slices[s].puts_issued;
    push_beat(s, ARM, g, 0, r);
    slices[s].requests_issued := slices[s].requests_issued + 1;
  end;
endruleset;

-- tracker update ports
ruleset s: slice_t do
  rule "tracker takes an increment"
    tracker_ready & ports[s].length > 0 & ports[s].beats[0].kind = INCREMENT
    & can_update(ports[s].beats[0].signal)
  ==>
  var
    p: put_t;
    n: 0..PUTS;
  begin
    p := ports[s].beats[0].put_id;
    assert put_state[p] = QUEUED "increment taken twice";
    push_update(ports[s].beats[0].signal, 1);
    pop_beat(s);
    put_state[p] := COUNTED;
    n := slices[s].released_length;
    slices[s].released[n] := p;
    slices[s].released_length := n + 1;
  end;

  rule "port takes the bank's answer"
    ports[s].answer != NO_ANSWER
  ==>
  begin
    assert ports[s].arm = ARM_OUT "answer without an arm in flight";
    if ports[s].answer = ACCEPTED then
      assert ports[s].length > 0 & ports[s].beats[0].kind = ARM "accepted arm is not at the head";
      pop_beat(s);
      ports[s].arm := ARM_IDLE;
    else
      busy[ports[s].slot] := false;
      undefine table_request[ports[s].slot];
      undefine map_signal[ports[s].slot];
      if ports[s].disarm_seen then
        ports[s].arm := ARM_IDLE;
      else
        ports[s].arm := ARM_HELD;
      endif;
    endif;
    undefine ports[s].slot;
    ports[s].disarm_seen := false;
    ports[s].answer := NO_ANSWER;
  end;
endruleset;

ruleset s: slice_t; slot: slot_t do
  rule "tracker issues an arm check"
    tracker_ready & ports[s].length > 0 & ports[s].beats[0].kind = ARM
    & ports[s].arm = ARM_IDLE & !busy[slot]
    & queues[ports[s].beats[0].signal].length < QUEUE
  ==>
  var
    g: signal_t;
  begin
    g := ports[s].beats[0].signal;
    busy[slot] := true;
    table_request[slot] := ports[s].beats[0].request_id;
    map_signal[slot] := g;
    push_entry(g, 0, ARM_CHECK, slot, s);
    note_covered_puts(ports[s].beats[0].request_id);
    ports[s].arm := ARM_OUT;
    ports[s].slot := slot;
    ports[s].disarm_seen := false;
  end;
endruleset;

ruleset j: ack_port_t do
  rule "tracker takes an acknowledgment"
    tracker_ready & ack_channels[j].length > 0 & can_update(ack_channels[j].acks[0].signal)
  ==>
  begin
    push_update(ack_channels[j].acks[0].signal, -ack_channels[j].acks[0].count);
    for i: 0..ACKS-1 do
      if i + 1 < ack_channels[j].length then
      ack_channels[j].acks[i] := ack_channels[j].acks[i+1];
    else
      undefine ack_channels[j].acks[i];
    endif;
    endfor;
    ack_channels[j].length := ack_channels[j].length - 1;
  end;
endruleset;

-- bank access, in queue order
ruleset g: signal_t do
  rule "bank applies its head entry"
    queues[g].length > 0
  ==>
  var
    e: entry_t;
    sum: -(SLICES*PUTS)..2*SLICES*PUTS;
  begin
    e := queues[g].entries[0];
    pop_entry(g);
    sum := counts[g].count + e.delta;
    assert sum >= 0 "count below zero from legal traffic";
    counts[g].count := sum;

    if counts[g].armed & !counts[g].fired & counts[g].count = 0 then
      counts[g].fired := true;
      set_pending(counts[g].slot);
    endif;

    if e.op = ARM_CHECK then
      assert ports[e.port].arm = ARM_OUT & ports[e.port].answer = NO_ANSWER & ports[e.port].slot = e.slot
        "arm check without its port waiting";
      if counts[g].armed then
        ports[e.port].answer := REFUSED;
      else
        counts[g].armed := true;
        counts[g].slot := e.slot;
        counts[g].fired := counts[g].count = 0;
        if counts[g].fired then
          set_pending(e.slot);
        endif;
        ports[e.port].answer := ACCEPTED;
        accept_request(table_request[e.slot]);
      endif;
    elsif e.op = DISARM then
      assert counts[g].armed & counts[g].fired "disarm of a signal that is not waiting for its write";
      counts[g].armed := false;
      counts[g].fired := false;
      undefine counts[g].slot;
    endif;
  end;
endruleset;

-- fire logic and signal-write buffer
ruleset slot: slot_t do
  rule "fire logic reads a pending slot"
    pending[slot] & output_length < OUTPUT & pool < POOL
  ==>
  begin
    assert busy[slot] "pending slot is free";
    pending[slot] := false;
    output[output_length] := slot;
    output_length := output_length + 1;
    pool := pool + 1;
  end;
endruleset;

rule "egress takes a signal write"
  output_length > 0 & credits > 0
==>
var
  slot: slot_t;
  r: request_t;
  g: signal_t;
begin
  slot := output[0];
  for i: 0..OUTPUT-1 do
    if i + 1 < output_length then
      output[i] := output[i+1];
    else
      undefine output[i];
    endif;
  endfor;
  output_length := output_length - 1;
  credits := credits - 1;
  link_owed := link_owed + 1;

  r := table_request[slot];
  g := request_signal[r];
  assert request_state[r] = R_ACCEPTED "signal write of a request that is not armed";
  assert map_signal[slot] = g "slot map names another signal";
  for p: put_t do
    if covered[r][p] then
      assert put_state[p] = ACKED "signal write before a covered put was acknowledged";
    endif;
  endfor;
  assert accept_order[r] = written[g] "signal writes of one signal out of order";
  written[g] := written[g] + 1;
  request_state[r] := R_WRITTEN;

  busy[slot] := false;
  undefine table_request[slot];
  undefine map_signal[slot];
  disarms[disarm_length] := g;
  disarm_length := disarm_length + 1;
end;

rule "disarm enters its bank queue"
  disarm_length > 0 & queues[disarms[0]].length < QUEUE
==>
begin
  push_entry(disarms[0], 0, DISARM, 0, 0);
  for i: 0..POOL-1 do
    if i + 1 < disarm_length then
      disarms[i] := disarms[i+1];
    else
      undefine disarms[i];
    endif;
  endfor;
  disarm_length := disarm_length - 1;
  pool := pool - 1;
  for s: slice_t do
    if ports[s].arm = ARM_OUT then
      ports[s].disarm_seen := true;
    elsif ports[s].arm = ARM_HELD then
      ports[s].arm := ARM_IDLE;
    endif;
  endfor;
end;

-- egress puts, behind signal writes
ruleset s: slice_t do
  rule "egress takes a put"
    output_length = 0 & credits > 0 & slices[s].released_length > 0
  ==>
  var
    p: put_t;
  begin
    p := slices[s].released[0];
    for i: 0..PUTS-1 do
      if i + 1 < slices[s].released_length then
      slices[s].released[i] := slices[s].released[i+1];
    else
      undefine slices[s].released[i];
    endif;
    endfor;
    slices[s].released_length := slices[s].released_length - 1;
    assert put_state[p] = COUNTED "put sent before it was counted";
    put_state[p] := SENT;
    credits := credits - 1;
    link_owed := link_owed + 1;
  end;
endruleset;

-- link acknowledgments, on either port, singly or two puts of one signal at once
ruleset p: put_t; j: ack_port_t do
  rule "link acknowledges a put"
    put_state[p] = SENT & ack_channels[j].length < ACKS
  ==>
  begin
    put_state[p] := ACKED;
    push_ack(j, put_signal[p], 1);
  end;
endruleset;

ruleset p: put_t; q: put_t; j: ack_port_t do
  rule "link acknowledges two puts together"
    p < q & put_state[p] = SENT & put_state[q] = SENT & put_signal[p] = put_signal[q]
    & ack_channels[j].length < ACKS
  ==>
  begin
    put_state[p] := ACKED;
    put_state[q] := ACKED;
    push_ack(j, put_signal[p], 2);
  end;
endruleset;

-- ownership
invariant "an armed signal that has not fired owns its slot"
  forall g: signal_t do
    (counts[g].armed & !counts[g].fired) ->
      (busy[counts[g].slot] & map_signal[counts[g].slot] = g
       & request_state[table_request[counts[g].slot]] = R_ACCEPTED)
  endforall;

invariant "no two waiting signals share a slot"
  forall g: signal_t do
    forall h: signal_t do
      (g != h & counts[g].armed & !counts[g].fired & counts[h].armed & !counts[h].fired)
        -> counts[g].slot != counts[h].slot
    endforall
  endforall;

invariant "a pending slot is busy"
  forall slot: slot_t do
    pending[slot] -> busy[slot]
  endforall;

invariant "every released put has been counted"
  forall s: slice_t do
    forall i: 0..PUTS-1 do
      i < slices[s].released_length -> put_state[slices[s].released[i]] = COUNTED
    endforall
  endforall;

liveness "every put acknowledged and every signal written"
  all_done();

cover "an arm is refused and held" exists s: slice_t do ports[s].arm = ARM_HELD endexists;
cover "an arm waits for a full table"
  exists s: slice_t do
    ports[s].length > 0 & ports[s].beats[0].kind = ARM & ports[s].arm = ARM_IDLE
    & forall slot: slot_t do busy[slot] endforall
  endexists;
cover "a slot is reused while its disarm is queued"
  disarm_length > 0 & exists s: slice_t do ports[s].arm = ARM_OUT endexists;
cover "a signal fires with no credit in hand"
  credits = 0 & exists slot: slot_t do pending[slot] endexists;
