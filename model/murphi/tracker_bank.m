-- one count bank, cycle by cycle, behind a reduced combining stage with the
-- rank of the RTL: an update port that may offer an increment in every
-- cycle, both acknowledgment ports (sources 4 and 5) and a port for arms and
-- disarms, each holding its group until the stage takes it and counting the
-- cycles it is turned away. Waiting groups are ordered by age, at most one
-- group that no increment leads enters in a cycle, an acknowledgment, arm or
-- disarm enters only where it leaves a free entry after itself and the
-- increments ahead of it, and one turned away ESCALATE cycles running ranks
-- ahead of the increments and needs only the room. An increment and both
-- acknowledgments of one signal form a group that the increment leads and
-- that needs a fire token. The bank has combining buffer entries A and B, a
-- queue of three read with the pass, the read, read-data register, add and
-- zero test with bypass, and the write in the same cycle. Signals 0 and 1
-- share row 0 and signal 2 is alone in row 1. Both table slots keep their
-- signal map in this bank, slot n in row n. An arm comes from an update port
-- below the increments, so it leads a group that it shares with an
-- increment, and a disarm comes from the last source. The other update
-- ports, acknowledgments of more than one, the conflict of an arm with the
-- disarm of its signal, the sweep and the other seven banks are left out,
-- and the token arbiter is reduced to turning a head away for at most TURNS
-- cycles running. The macro returns the old word when a row is read at the
-- edge that writes it, and its output is undefined when it is not read. A
-- run is bounded by GROUPS offers, of which ARMS are arms. A group that an
-- increment leads and that needs a token takes a whole run, because the
-- signal needs two increments first. At this size neither the age order nor
-- the escalation is needed for the wait bound.
const
  ROWS: 2;
  SIGNALS: 3;
  SLOTS: 2;
  DEPTH: 3;
  COUNT_MAX: 2;
  ACK_MAX: 1;
  TURNS: 1;
  ESCALATE: 7;
  WAIT_LIMIT: 7;
  IN_FLIGHT: 7;
  GROUPS: 5;
  ARMS: 2;

type
  row_t: 0..ROWS-1;
  half_t: 0..1;
  signal_t: 0..SIGNALS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..COUNT_MAX;
  delta_t: -2*ACK_MAX..1;
  ahead_t: 0..IN_FLIGHT-1;
  room_t: 0..DEPTH;
  class_t: 0..2;
  rank_t: 0..2;
  turned_t: 0..WAIT_LIMIT+1;
  port_t: 0..6;

  op_t: enum { NO_OP, ARM_CHECK, DISARM };
  source_t: enum { INCREMENT, ACK_0, ACK_1, ARM_OR_DISARM };

  half_state_t: record
    count: count_t;
    armed: boolean;
    fired: boolean;
    slot: slot_t;
  end;
  data_t: array [half_t] of half_state_t;

  word_t: record
    data: data_t;
    map: signal_t;
  end;

  entry_t: record
    valid: boolean;
    row: row_t;
    half: half_t;
    delta: delta_t;
    op: op_t;
    slot: slot_t;
    accept: boolean;
    ahead: ahead_t;
  end;

  stage_t: record
    entry: entry_t;
    map_read: boolean;
    map_slot: slot_t;
    map_signal: signal_t;
  end;

  result_t: record
    valid: boolean;
    row: row_t;
    data: data_t;
  end;

  map_write_t: record
    valid: boolean;
    slot: slot_t;
    signal: signal_t;
  end;

  -- port is the source index in the RTL, which breaks ties in the rank
  offer_t: record
    valid: boolean;
    signal: signal_t;
    amount: 1..ACK_MAX;
    op: op_t;
    port: port_t;
    turned: turned_t;
  end;
  offers_t: array [source_t] of offer_t;

  -- new offers, the last value of each is none. An acknowledgment is
  -- signal * ACK_MAX + amount - 1, and an arm or disarm is signal * 2 + 0
  -- for an arm, 1 for a disarm
  increment_choice_t: 0..SIGNALS;
  ack_choice_t: 0..SIGNALS*ACK_MAX;
  op_choice_t: 0..SIGNALS*2;
  take_t: 0..SLOTS;

var
  offers: offers_t;
  memory: array [row_t] of word_t;
  input_a: entry_t;
  input_b: entry_t;
  queue: array [0..DEPTH-1] of entry_t;
  queue_other: boolean;
  read_stage: stage_t;
  execute_stage: stage_t;
  macro_out: word_t;
  read_data: word_t;
  match: array [1..2] of boolean;
  result: result_t;
  result_2: result_t;
  map_writes: array [0..2] of map_write_t;
  map_read: map_write_t;
  head_turns: 0..TURNS;
  deny: boolean;
  take: take_t;
  offered: 0..GROUPS;
  arms: 0..ARMS;

  -- reference: every group applied whole, in arrival order
  reference: array [signal_t] of half_state_t;
  architectural: array [row_t] of data_t;
  in_flight: array [signal_t] of 0..IN_FLIGHT;
  slot_busy: array [slot_t] of boolean;
  slot_owner: array [slot_t] of signal_t;
  reference_fired: array [slot_t] of boolean;
  bank_fired: array [slot_t] of boolean;
  disarm_due: array [signal_t] of boolean;

function row_of(s: signal_t): row_t;
begin
  return s / 2;
end;

function half_of(s: signal_t): half_t;
begin
  return s % 2;
end;

function signal_exists(r: row_t; h: half_t): boolean;
begin
  return r * 2 + h < SIGNALS;
end;

function queue_length(): 0..DEPTH;
var
  n: 0..DEPTH;
begin
  n := 0;
  for i: 0..DEPTH-1 do
    if queue[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_slot(): -1..SLOTS-1;
begin
  for slot: slot_t do
    if !slot_busy[slot] then
      return slot;
    endif;
  endfor;
  return -1;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_result(var w: result_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_offer(var o: offer_t);
begin
  undefine o;
  o.valid := false;
  o.turned := 0;
end;

function needs_token(e: entry_t): boolean;
begin
  return e.delta < 0 | e.op = ARM_CHECK;
end;

function stolen(): boolean;
begin
  return map_read.valid | map_writes[0].valid;
end;

-- the head is the queue, or combining buffer entry A when the queue is empty
function may_turn_away(): boolean;
begin
  if stolen() | head_turns = TURNS then
    return false;
  endif;
  if queue[0].valid then
    return needs_token(queue[0]);
  endif;
  return input_a.valid & needs_token(input_a);
end;

-- queue_other is the registered signal test of the first two entries
function passes(deny: boolean): boolean;
begin
  return deny & queue[0].valid & queue[1].valid & !needs_token(queue[1])
    & queue[1].op = NO_OP & queue_other;
end;

function pop_ready(deny: boolean): boolean;
begin
  return (queue[0].valid | input_a.valid) & !stolen() & (!deny | passes(deny));
end;

function bank_room(deny: boolean): room_t;
var
  free: -2..DEPTH+1;
begin
  free := DEPTH - queue_length();
  if input_a.valid then
    free := free - 1;
  endif;
  if input_b.valid then
    free := free - 1;
  endif;
  if pop_ready(deny) then
    free := free + 1;
  endif;
  if free < 0 then
    return 0;
  elsif free > DEPTH then
    return DEPTH;
  endif;
  return free;
end;

-- a source offers a new group only when it holds none. The acknowledgments
-- of a signal, waiting and new, do not exceed its count, and with its
-- increment they keep the count in range. The reference moves only when a
-- group is accepted, and a group takes every source of its signal.
procedure add_offer(m: source_t; s: signal_t; var up: 0..1; var down: 0..2*ACK_MAX);
begin
  if offers[m].valid then
    if offers[m].signal = s then
      if m = INCREMENT then
        up := 1;
      else
        down := down + offers[m].amount;
      endif;
    endif;
  endif;
end;

function counts_legal(i: increment_choice_t; a0: ack_choice_t; a1: ack_choice_t): boolean;
var
  up: 0..1;
  down: 0..2*ACK_MAX;
begin
  if i = SIGNALS & a0 = SIGNALS * ACK_MAX & a1 = SIGNALS * ACK_MAX then
    return true;
  endif;
  for s: signal_t do
    up := 0;
    down := 0;
    add_offer(INCREMENT, s, up, down);
    add_offer(ACK_0, s, up, down);
    add_offer(ACK_1, s, up, down);
    if i = s then
      up := 1;
    endif;
    if a0 != SIGNALS * ACK_MAX & a0 / ACK_MAX = s then
      down := down + a0 % ACK_MAX + 1;
    endif;
    if a1 != SIGNALS * ACK_MAX & a1 / ACK_MAX = s then
      down := down + a1 % ACK_MAX + 1;
    endif;
    if down > reference[s].count | reference[s].count + up - down > COUNT_MAX then
      return false;
    endif;
  endfor;
  return true;
end;

function op_legal(c: op_choice_t): boolean;
begin
  if c = SIGNALS * 2 then
    return true;
  endif;
  if offers[ARM_OR_DISARM].valid then
    return false;
  endif;
  if c % 2 = 1 then
    return disarm_due[c / 2];
  endif;
  return free_slot() >= 0 & !disarm_due[c / 2] & arms < ARMS;
end;

function within_run(i: increment_choice_t; a0: ack_choice_t; a1: ack_choice_t; o: op_choice_t): boolean;
var
  n: 0..4;
begin
  n := 0;
  if i != SIGNALS then
    n := n + 1;
  endif;
  if a0 != SIGNALS * ACK_MAX then
    n := n + 1;
  endif;
  if a1 != SIGNALS * ACK_MAX then
    n := n + 1;
  endif;
  if o != SIGNALS * 2 then
    n := n + 1;
  endif;
  return offered + n <= GROUPS;
end;

function take_legal(slot: slot_t): boolean;
begin
  return take = SLOTS & !map_read.valid & slot_busy[slot] & bank_fired[slot];
end;

function same_state(x: half_state_t; y: half_state_t): boolean;
begin
  if x.count != y.count | x.armed != y.armed | x.fired != y.fired then
    return false;
  endif;
  if x.armed then
    return x.slot = y.slot;
  endif;
  return true;
end;

-- reference application of one group, and the outcome of an arm check
procedure apply_reference(s: signal_t; d: delta_t; op: op_t; slot: slot_t; var accept: boolean);
var
  sum: -2*ACK_MAX..COUNT_MAX+1;
begin
  sum := reference[s].count + d;
  assert sum >= 0 & sum <= COUNT_MAX "reference count out of range";
  reference[s].count := sum;
  if reference[s].armed & !reference[s].fired & sum = 0 then
    reference[s].fired := true;
    reference_fired[reference[s].slot] := true;
  endif;
  accept := false;
  if op = ARM_CHECK then
    if !reference[s].armed then
      accept := true;
      reference[s].armed := true;
      reference[s].slot := slot;
      reference[s].fired := sum = 0;
      if sum = 0 then
        reference_fired[slot] := true;
      endif;
    endif;
  elsif op = DISARM then
    reference[s].armed := false;
    reference[s].fired := false;
    undefine reference[s].slot;
  endif;
end;

-- one accepted group: the sum and the operation of every source that names
-- the leader's signal
procedure make_group(var e: entry_t; offer: offers_t; leader: source_t);
var
  s: signal_t;
  delta: delta_t;
  accept: boolean;
  slot: slot_t;
begin
  assert !e.valid "two accepted groups in one combining entry";
  s := offer[leader].signal;
  delta := 0;
  clear_entry(e);
  e.valid := true;
  e.op := NO_OP;
  for m: source_t do
    if offer[m].valid then
      if offer[m].signal = s then
        switch m
          case INCREMENT: delta := delta + 1;
          case ACK_0, ACK_1: delta := delta - offer[m].amount;
          case ARM_OR_DISARM: e.op := offer[m].op;
        endswitch;
      endif;
    endif;
  endfor;
  cover "an increment leads a group that needs a fire token" leader = INCREMENT & delta < 0;
  e.row := row_of(s);
  e.half := half_of(s);
  e.delta := delta;
  if e.op = ARM_CHECK then
    slot := free_slot();
    e.slot := slot;
    slot_busy[slot] := true;
    slot_owner[slot] := s;
    map_writes[0].valid := true;
    map_writes[0].slot := slot;
    map_writes[0].signal := s;
  elsif e.op = DISARM then
    disarm_due[s] := false;
  endif;
  apply_reference(s, delta, e.op, e.slot, accept);
  if e.op = ARM_CHECK then
    e.accept := accept;
  endif;
  e.ahead := in_flight[s];
  in_flight[s] := in_flight[s] + 1;
end;

procedure insert_entry(e: entry_t);
var
  n: 0..DEPTH;
begin
  if e.valid then
    n := queue_length();
    assert n < DEPTH "bank queue overflow";
    queue[n] := e;
  endif;
end;

-- a younger group of the signal that has just been applied
procedure one_less_ahead(var e: entry_t; r: row_t; h: half_t);
begin
  if e.valid then
    if e.row = r & e.half = h then
      assert e.ahead > 0 "a group overtakes an older group of its signal";
      e.ahead := e.ahead - 1;
    endif;
  endif;
end;

-- add, clamp, zero test, fire, then the arm check or the disarm
procedure execute_half(var d: half_state_t; e: entry_t; h: half_t; var fire: boolean; var answer: boolean);
var
  sum: -2*ACK_MAX..COUNT_MAX+1;
begin
  sum := d.count;
  if e.half = h then
    sum := sum + e.delta;
  endif;
  assert sum >= 0 "count below zero from legal traffic";
  assert sum <= COUNT_MAX "count range of the model exceeded";
  d.count := sum;
  fire := false;
  if d.armed & !d.fired & sum = 0 then
    d.fired := true;
    fire := true;
  endif;
  if e.op != NO_OP & e.half = h then
    if e.op = ARM_CHECK then
      answer := !d.armed;
      if !d.armed then
        d.armed := true;
        d.slot := e.slot;
        d.fired := sum = 0;
        fire := sum = 0;
      endif;
    else
      assert d.armed & d.fired "disarm of a signal that is not waiting for its write";
      d.armed := false;
      d.fired := false;
      undefine d.slot;
    endif;
  endif;
end;

function drained(): boolean;
begin
  return !input_a.valid & !input_b.valid & queue_length() = 0
    & !read_stage.entry.valid & !execute_stage.entry.valid;
end;

startstate
begin
  for s: source_t do
    clear_offer(offers[s]);
  endfor;
  for r: row_t do
    for h: half_t do
      memory[r].data[h].count := 0;
      memory[r].data[h].armed := false;
      memory[r].data[h].fired := false;
      undefine memory[r].data[h].slot;
      architectural[r][h] := memory[r].data[h];
    endfor;
    undefine memory[r].map;
  endfor;
  clear_entry(input_a);
  clear_entry(input_b);
  for i: 0..DEPTH-1 do
    clear_entry(queue[i]);
  endfor;
  queue_other := false;
  clear_entry(read_stage.entry);
  read_stage.map_read := false;
  undefine read_stage.map_slot;
  undefine read_stage.map_signal;
  clear_entry(execute_stage.entry);
  execute_stage.map_read := false;
  undefine execute_stage.map_slot;
  undefine execute_stage.map_signal;
  undefine macro_out;
  undefine read_data;
  for i: 1..2 do
    match[i] := false;
  endfor;
  clear_result(result);
  clear_result(result_2);
  for i: 0..2 do
    undefine map_writes[i];
    map_writes[i].valid := false;
  endfor;
  undefine map_read;
  map_read.valid := false;
  head_turns := 0;
  deny := false;
  take := SLOTS;
  offered := 0;
  arms := 0;
  for s: signal_t do
    reference[s].count := 0;
    reference[s].armed := false;
    reference[s].fired := false;
    undefine reference[s].slot;
    in_flight[s] := 0;
    disarm_due[s] := false;
  endfor;
  for slot: slot_t do
    slot_busy[slot] := false;
    undefine slot_owner[slot];
    reference_fired[slot] := false;
    bank_fired[slot] := false;
  endfor;
end;

-- the token arbiter and the egress choose ahead of the edge in rules of
-- their own, so that their choices do not multiply the edge's ruleset
rule "the token arbiter turns the head away"
  !deny & may_turn_away()
==>
begin
  deny := true;
end;

ruleset slot: slot_t do
  rule "the egress takes the signal write of a fired slot"
    take_legal(slot)
  ==>
  begin
    take := slot;
  end;
endruleset;

-- in each cycle the free sources may offer new groups
ruleset increment_choice: increment_choice_t; ack_0_choice: ack_choice_t;
        ack_1_choice: ack_choice_t; op_choice: op_choice_t do
  rule "clock edge"
    (increment_choice = SIGNALS | !offers[INCREMENT].valid)
    & (ack_0_choice = SIGNALS * ACK_MAX | !offers[ACK_0].valid)
    & (ack_1_choice = SIGNALS * ACK_MAX | !offers[ACK_1].valid)
    & op_legal(op_choice)
    & within_run(increment_choice, ack_0_choice, ack_1_choice, op_choice)
    & counts_legal(increment_choice, ack_0_choice, ack_1_choice)
  ==>
  var
    offer: offers_t;
    leader: array [source_t] of boolean;
    class: array [source_t] of class_t;
    high: array [source_t] of boolean;
    rank: array [source_t] of rank_t;
    taken: array [source_t] of boolean;
    other_ahead: array [source_t] of boolean;
    accepted: array [source_t] of boolean;
    waited: 0..ESCALATE;
    room: room_t;
    limit: rank_t;
    head: entry_t;
    head_from_queue: boolean;
    pass: boolean;
    pop: boolean;
    next_read: stage_t;
    next_execute: stage_t;
    next_match: array [1..2] of boolean;
    next_result: result_t;
    next_read_data: word_t;
    base: data_t;
    e: entry_t;
    fire: boolean;
    answer: boolean;
    s: signal_t;
  begin
    -- execute: the base word is the newer of the two results that the read
    -- could not see, and the result is written at this edge
    clear_result(next_result);
    if execute_stage.entry.valid then
      e := execute_stage.entry;
      if match[1] then
        base := result.data;
      elsif match[2] then
        base := result_2.data;
      else
        base := read_data.data;
      endif;
      answer := false;
      for h: half_t do
        if signal_exists(e.row, h) then
          assert same_state(base[h], architectural[e.row][h]) "bypass gives a stale count";
          execute_half(base[h], e, h, fire, answer);
          if fire then
            assert e.delta < 0 & e.half = h | (e.op = ARM_CHECK & e.half = h) "fire without a token";
            assert !bank_fired[base[h].slot] "slot fired twice";
            assert reference_fired[base[h].slot] "fire that serial application does not give";
            bank_fired[base[h].slot] := true;
          endif;
        endif;
      endfor;
      architectural[e.row] := base;
      next_result.valid := true;
      next_result.row := e.row;
      next_result.data := base;

      -- groups of one signal are applied in arrival order
      assert e.ahead = 0 "a group overtakes an older group of its signal";
      s := e.row * 2 + e.half;
      in_flight[s] := in_flight[s] - 1;
      one_less_ahead(read_stage.entry, e.row, e.half);
      for i: 0..DEPTH-1 do
        one_less_ahead(queue[i], e.row, e.half);
      endfor;
      one_less_ahead(input_a, e.row, e.half);
      one_less_ahead(input_b, e.row, e.half);

      if e.op = ARM_CHECK then
        assert answer = e.accept "arm answer differs from serial application";
        if !answer then
          slot_busy[e.slot] := false;
          undefine slot_owner[e.slot];
        endif;
      endif;
    endif;

    -- map read result, and the disarm that it starts
    if execute_stage.map_read then
      assert !isundefined(read_data.map) "map read before its write";
      assert read_data.map = execute_stage.map_signal "map names another signal";
      disarm_due[read_data.map] := true;
    endif;

    -- pop: the head, or the entry behind it while the head waits for tokens
    room := bank_room(deny);
    pass := passes(deny);
    pop := pop_ready(deny);
    head_from_queue := queue[0].valid;
    if pass then
      head := queue[1];
    elsif head_from_queue then
      head := queue[0];
    else
      head := input_a;
    endif;

    -- offers of this cycle
    offer := offers;
    if increment_choice != SIGNALS then
      offer[INCREMENT].valid := true;
      offer[INCREMENT].signal := increment_choice;
      offer[INCREMENT].op := NO_OP;
      offer[INCREMENT].port := 1;
      offered := offered + 1;
    endif;
    if ack_0_choice != SIGNALS * ACK_MAX then
      offer[ACK_0].valid := true;
      offer[ACK_0].signal := ack_0_choice / ACK_MAX;
      offer[ACK_0].amount := ack_0_choice % ACK_MAX + 1;
      offer[ACK_0].op := NO_OP;
      offer[ACK_0].port := 4;
      offered := offered + 1;
    endif;
    if ack_1_choice != SIGNALS * ACK_MAX then
      offer[ACK_1].valid := true;
      offer[ACK_1].signal := ack_1_choice / ACK_MAX;
      offer[ACK_1].amount := ack_1_choice % ACK_MAX + 1;
      offer[ACK_1].op := NO_OP;
      offer[ACK_1].port := 5;
      offered := offered + 1;
    endif;
    if op_choice != SIGNALS * 2 then
      offer[ARM_OR_DISARM].valid := true;
      offer[ARM_OR_DISARM].signal := op_choice / 2;
      offered := offered + 1;
      if op_choice % 2 = 0 then
        offer[ARM_OR_DISARM].op := ARM_CHECK;
        offer[ARM_OR_DISARM].port := 0;
        arms := arms + 1;
      else
        offer[ARM_OR_DISARM].op := DISARM;
        offer[ARM_OR_DISARM].port := 6;
      endif;
    endif;

    -- groups and their leaders
    for m: source_t do
      leader[m] := offer[m].valid;
      for t: source_t do
        if offer[t].valid & offer[m].valid then
          if offer[t].signal = offer[m].signal & offer[t].port < offer[m].port then
            leader[m] := false;
          endif;
        endif;
      endfor;
      waited := offer[m].turned > ESCALATE ? ESCALATE : offer[m].turned;
      high[m] := waited != 0;
      if m = INCREMENT then
        class[m] := 1;
      elsif waited = ESCALATE then
        class[m] := 0;
      else
        class[m] := 2;
      endif;
    endfor;

    -- rank and acceptance. Only the first group that no increment leads can
    -- enter, and in the third class only where it leaves a free entry behind
    -- it, so the next increment still finds room beside a head that waits.
    limit := room = DEPTH ? 2 : room;
    for m: source_t do
      rank[m] := 0;
      other_ahead[m] := false;
      taken[m] := false;
      if leader[m] then
        for t: source_t do
          if t != m & leader[t] then
            -- the age order of the RTL: the longer wait first, then the port
            if class[t] < class[m]
               | (class[t] = class[m]
                  & ((high[t] & !high[m])
                     | (high[t] & high[m] & (offer[t].turned > offer[m].turned
                        | (offer[t].turned = offer[m].turned & offer[t].port < offer[m].port)))
                     | (!high[t] & !high[m] & offer[t].port < offer[m].port))) then
              if t != INCREMENT then
                other_ahead[m] := true;
              elsif rank[m] != 2 then
                rank[m] := rank[m] + 1;
              endif;
            endif;
          endif;
        endfor;
        if other_ahead[m] & rank[m] != 2 then
          rank[m] := rank[m] + 1;
        endif;
        if m = INCREMENT | class[m] = 0 then
          taken[m] := rank[m] < limit & (m = INCREMENT | !other_ahead[m]);
        else
          taken[m] := rank[m] + 1 < room & !other_ahead[m];
        endif;
      endif;
    endfor;
    for m: source_t do
      accepted[m] := false;
      for t: source_t do
        if taken[t] & offer[m].valid then
          if offer[t].signal = offer[m].signal then
            accepted[m] := true;
          endif;
        endif;
      endfor;
    endfor;

    -- read stage: match flags against the results the read could not see
    clear_entry(next_execute.entry);
    next_execute.map_read := read_stage.map_read;
    undefine next_execute.map_slot;
    undefine next_execute.map_signal;
    if read_stage.map_read then
      next_execute.map_slot := read_stage.map_slot;
      next_execute.map_signal := read_stage.map_signal;
    endif;
    for i: 1..2 do
      next_match[i] := false;
    endfor;
    if read_stage.entry.valid then
      next_execute.entry := read_stage.entry;
      if execute_stage.entry.valid then
        next_match[1] := execute_stage.entry.row = read_stage.entry.row;
      endif;
      if result.valid then
        next_match[2] := result.row = read_stage.entry.row;
      endif;
    endif;

    -- read port, sampled before this edge's write. The macro holds its
    -- output when not read, which the model leaves undefined so that a stale
    -- word is never used.
    next_read_data := macro_out;
    clear_entry(next_read.entry);
    next_read.map_read := false;
    undefine next_read.map_slot;
    undefine next_read.map_signal;
    if pop then
      macro_out := memory[head.row];
      next_read.entry := head;
    elsif map_read.valid then
      macro_out := memory[map_read.slot];
      next_read.map_read := true;
      next_read.map_slot := map_read.slot;
      next_read.map_signal := map_read.signal;
    else
      undefine macro_out;
    endif;

    -- write port: the count fields of the result, or a map write in the
    -- bubble that its steal left two cycles earlier
    if next_result.valid then
      memory[next_result.row].data := next_result.data;
    endif;
    if map_writes[2].valid then
      assert !next_result.valid "map write meets a count write";
      memory[map_writes[2].slot].map := map_writes[2].signal;
    endif;
    for i: 0..1 do
      map_writes[2-i] := map_writes[1-i];
    endfor;
    undefine map_writes[0];
    map_writes[0].valid := false;

    -- the egress frees the slot and asks for its map read
    undefine map_read;
    map_read.valid := false;
    if take != SLOTS then
      map_read.valid := true;
      map_read.slot := take;
      map_read.signal := slot_owner[take];
      slot_busy[take] := false;
      undefine slot_owner[take];
      bank_fired[take] := false;
      reference_fired[take] := false;
    endif;

    -- queue: pop, then this cycle's combining buffer entries
    if pop & pass then
      queue[1] := queue[2];
      clear_entry(queue[2]);
    elsif pop & head_from_queue then
      for i: 0..DEPTH-2 do
        queue[i] := queue[i+1];
      endfor;
      clear_entry(queue[DEPTH-1]);
    endif;
    if !(pop & !head_from_queue) then
      insert_entry(input_a);
    endif;
    insert_entry(input_b);
    queue_other := queue[1].valid & !(queue[0].row = queue[1].row & queue[0].half = queue[1].half);
    head_turns := deny ? head_turns + 1 : 0;
    deny := false;
    take := SLOTS;

    -- accepted groups become entries A and B, by rank
    clear_entry(input_a);
    clear_entry(input_b);
    for m: source_t do
      if taken[m] then
        assert rank[m] < 2 "an accepted group has no combining entry";
        if rank[m] = 0 then
          make_group(input_a, offer, m);
        else
          make_group(input_b, offer, m);
        endif;
      endif;
    endfor;

    -- a source turned away keeps its group and counts the cycle
    for m: source_t do
      if offer[m].valid & !accepted[m] then
        if offer[m].turned <= WAIT_LIMIT then
          offer[m].turned := offer[m].turned + 1;
        endif;
        offers[m] := offer[m];
      else
        clear_offer(offers[m]);
      endif;
    endfor;

    read_stage := next_read;
    execute_stage := next_execute;
    read_data := next_read_data;
    match := next_match;
    result_2 := result;
    result := next_result;

    -- drop the words that no stage will use, as the RTL never reads them
    if !(execute_stage.entry.valid & match[2] & !match[1]) then
      clear_result(result_2);
    endif;
    if !(execute_stage.entry.valid & match[1]) & !read_stage.entry.valid then
      clear_result(result);
    endif;
    if !(execute_stage.entry.valid & !match[1] & !match[2]) & !execute_stage.map_read then
      undefine read_data;
    endif;
  end;
endruleset;

invariant "a source is turned away at most WAIT_LIMIT cycles running"
  forall m: source_t do
    offers[m].turned <= WAIT_LIMIT
  endforall;

invariant "an armed signal waiting for its count has a count above zero"
  forall r: row_t do
    forall h: half_t do
      (architectural[r][h].armed & !architectural[r][h].fired) -> architectural[r][h].count > 0
    endforall
  endforall;

invariant "a drained bank equals serial application"
  drained() ->
    forall r: row_t do
      forall h: half_t do
        r * 2 + h >= SIGNALS | same_state(architectural[r][h], reference[r * 2 + h])
      endforall
    endforall;

invariant "a drained bank has made every fire that serial application made"
  drained() ->
    forall slot: slot_t do
      reference_fired[slot] = bank_fired[slot]
    endforall;

invariant "every arrival is applied once the bank drains"
  drained() ->
    forall s: signal_t do
      in_flight[s] = 0
    endforall;

cover "two updates to one row in consecutive cycles"
  execute_stage.entry.valid & read_stage.entry.valid & execute_stage.entry.row = read_stage.entry.row;
cover "a head is turned away while the queue is full"
  head_turns > 0 & queue[DEPTH-1].valid;
cover "an update passes a head that waits for its tokens"
  head_turns > 0 & read_stage.entry.valid;
cover "bypass from the second result back"
  execute_stage.entry.valid & match[2] & !match[1];
cover "an arm is refused" exists s: signal_t do reference[s].armed endexists & input_a.valid & input_a.op = ARM_CHECK & !input_a.accept;
cover "an increment waits" offers[INCREMENT].turned > 0;
cover "a group ranks ahead of the increments"
  exists m: source_t do m != INCREMENT & offers[m].turned >= ESCALATE endexists;
cover "an acknowledgment and an arm wait together"
  (offers[ACK_0].turned > 0 | offers[ACK_1].turned > 0) & offers[ARM_OR_DISARM].turned > 0;
cover "both acknowledgments wait together"
  offers[ACK_0].turned > 0 & offers[ACK_1].turned > 0;

