-- one count bank, cycle by cycle: combining buffer entries A and B, bank
-- queue, read, read-data register, add and zero test with bypass, and the
-- write in the same cycle. Signals 0 and 1 share row 0 and signal 2 is alone
-- in row 1. Both table slots keep their signal map in this bank, slot n in
-- row n. The combining stage is reduced to its output, at most two groups a
-- cycle, each one signal's combined sum; the other seven banks are left out,
-- and the token arbiter is reduced to turning a head away, never twice
-- running. The macro returns the old word when a row is read at the edge
-- that writes it. A run is bounded by GROUPS and ARMS.
const
  ROWS: 2;
  SIGNALS: 3;
  SLOTS: 2;
  DEPTH: 2;
  COUNT_MAX: 3;
  ENTRY_MAX: 3;
  GROUPS: 4;
  ARMS: 2;

type
  row_t: 0..ROWS-1;
  half_t: 0..1;
  signal_t: 0..SIGNALS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..COUNT_MAX;
  entry_delta_t: -ENTRY_MAX..ENTRY_MAX;
  groups_t: 0..GROUPS;

  op_t: enum { NO_OP, ARM_CHECK, DISARM };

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
    delta: array [half_t] of entry_delta_t;
    op: op_t;
    op_half: half_t;
    slot: slot_t;
    arrivals: array [half_t] of groups_t;
    accept: boolean;
    seen: groups_t;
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

  -- a group: signal * 6 + kind, kind 0 none, 1 increment, 2 and 3
  -- acknowledgments of one and two, 4 arm check, 5 disarm
  choice_t: 0..SIGNALS*6-1;
  kind_t: 0..5;

var
  memory: array [row_t] of word_t;
  input_a: entry_t;
  input_b: entry_t;
  queue: array [0..DEPTH-1] of entry_t;
  read_stage: stage_t;
  execute_stage: stage_t;
  macro_out: word_t;
  read_data: word_t;
  match: array [1..2] of boolean;
  result: result_t;
  result_2: result_t;
  map_writes: array [0..2] of map_write_t;
  map_read: map_write_t;
  deny: boolean;
  denied: boolean;
  grant_request: boolean;
  grant_slot: slot_t;

  -- reference: every group applied whole, in arrival order
  reference: array [signal_t] of half_state_t;
  architectural: array [row_t] of data_t;
  groups: groups_t;
  arms: 0..ARMS;
  arrived: array [signal_t] of groups_t;
  applied: array [signal_t] of groups_t;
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

function kind_of(c: choice_t): kind_t;
begin
  return c % 6;
end;

function signal_of(c: choice_t): signal_t;
begin
  return c / 6;
end;

function delta_of(k: kind_t): -2..2;
begin
  switch k
    case 1: return 1;
    case 2: return -1;
    case 3: return -2;
  else
    return 0;
  endswitch;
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

function needs_token(e: entry_t): boolean;
begin
  return e.delta[0] < 0 | e.delta[1] < 0 | e.op = ARM_CHECK;
end;

-- the head that the bank would read this cycle: the queue, or combining
-- buffer entry A when the queue is empty
function head_entry(): entry_t;
begin
  if queue[0].valid then
    return queue[0];
  else
    return input_a;
  endif;
end;

function stolen(): boolean;
begin
  return map_read.valid | map_writes[0].valid;
end;

function head_needs_token(): boolean;
var
  head: entry_t;
begin
  head := head_entry();
  if !head.valid | stolen() then
    return false;
  endif;
  return needs_token(head);
end;

function will_pop(): boolean;
var
  head: entry_t;
begin
  head := head_entry();
  return head.valid & !stolen() & !(deny & needs_token(head));
end;

-- a group is legal if the acknowledgments do not exceed the count, an arm has
-- a free slot and a disarm follows the write of its signal
function group_legal(c: choice_t): boolean;
var
  s: signal_t;
  k: kind_t;
begin
  s := signal_of(c);
  k := kind_of(c);
  switch k
    case 0: return true;
    case 1: return reference[s].count + delta_of(k) <= COUNT_MAX;
    case 2, 3: return reference[s].count + delta_of(k) >= 0;
    case 4: return free_slot() >= 0 & arms < ARMS & !disarm_due[s];
    case 5: return disarm_due[s];
  endswitch;
  return false;
end;

function inputs_legal(a: choice_t; b: choice_t): boolean;
var
  used: 0..4;
  head: entry_t;
begin
  used := 0;
  if kind_of(a) != 0 then
    used := used + 1;
  endif;
  if kind_of(b) != 0 then
    used := used + 1;
    if kind_of(a) = 0 | signal_of(a) >= signal_of(b) | (kind_of(a) >= 4 & kind_of(b) >= 4) then
      return false;
    endif;
  endif;
  if groups + used > GROUPS | !group_legal(a) | !group_legal(b) then
    return false;
  endif;

  -- room: this cycle's entries A and B count as entering the queue, and the
  -- head as leaving if it pops
  if input_a.valid then
    used := used + 1;
  endif;
  if input_b.valid then
    used := used + 1;
  endif;
  if kind_of(a) != 0 & queue_length() + used > DEPTH + (will_pop() ? 1 : 0) then
    return false;
  endif;

  return true;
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
procedure apply_reference(s: signal_t; d: entry_delta_t; op: op_t; slot: slot_t; var accept: boolean);
var
  sum: -ENTRY_MAX..COUNT_MAX+ENTRY_MAX;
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

-- one combining-buffer group
procedure make_group(var e: entry_t; c: choice_t);
var
  s: signal_t;
  k: kind_t;
  h: half_t;
  accept: boolean;
  slot: slot_t;
begin
  s := signal_of(c);
  k := kind_of(c);
  h := half_of(s);
  clear_entry(e);
  if k != 0 then
    e.valid := true;
    e.row := row_of(s);
    e.delta[h] := delta_of(k);
    e.delta[1-h] := 0;
    e.arrivals[h] := 1;
    e.arrivals[1-h] := 0;
    e.op := NO_OP;
    if k = 4 then
      e.op := ARM_CHECK;
      e.op_half := h;
      slot := free_slot();
      e.slot := slot;
      slot_busy[slot] := true;
      slot_owner[slot] := s;
      arms := arms + 1;
      map_writes[0].valid := true;
      map_writes[0].slot := slot;
      map_writes[0].signal := s;
    elsif k = 5 then
      e.op := DISARM;
      e.op_half := h;
      disarm_due[s] := false;
    endif;
    apply_reference(s, e.delta[h], e.op, e.slot, accept);
    if k = 4 then
      e.accept := accept;
    endif;
    arrived[s] := arrived[s] + 1;
    e.seen := arrived[s];
    groups := groups + 1;
  endif;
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

-- add, clamp, zero test, fire, then the arm check or the disarm
procedure execute_half(var d: half_state_t; e: entry_t; h: half_t; var fire: boolean; var answer: boolean);
var
  sum: -ENTRY_MAX..COUNT_MAX+ENTRY_MAX;
begin
  sum := d.count + e.delta[h];
  assert sum >= 0 "count below zero from legal traffic";
  assert sum <= COUNT_MAX "count range of the model exceeded";
  d.count := sum;
  fire := false;
  if d.armed & !d.fired & sum = 0 then
    d.fired := true;
    fire := true;
  endif;
  if e.op != NO_OP then
    if e.op_half = h then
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
  endif;
end;

function drained(): boolean;
begin
  return !input_a.valid & !input_b.valid & queue_length() = 0
    & !read_stage.entry.valid & !execute_stage.entry.valid;
end;

startstate
begin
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
  deny := false;
  denied := false;
  grant_request := false;
  undefine grant_slot;
  for s: signal_t do
    reference[s].count := 0;
    reference[s].armed := false;
    reference[s].fired := false;
    undefine reference[s].slot;
    arrived[s] := 0;
    applied[s] := 0;
    disarm_due[s] := false;
  endfor;
  groups := 0;
  arms := 0;
  for slot: slot_t do
    slot_busy[slot] := false;
    undefine slot_owner[slot];
    reference_fired[slot] := false;
    bank_fired[slot] := false;
  endfor;
end;

-- the token arbiter may turn a head away in the next cycle, never twice
-- running, and the egress may take a fired slot's write at the next edge
rule "arbiter will turn the head away"
  !deny & !denied & head_needs_token()
==>
begin
  deny := true;
end;

ruleset slot: slot_t do
  rule "egress will take a signal write"
    !grant_request & !map_read.valid & slot_busy[slot] & bank_fired[slot]
  ==>
  begin
    grant_request := true;
    grant_slot := slot;
  end;
endruleset;

ruleset a: choice_t; b: choice_t do
  rule "clock edge"
    inputs_legal(a, b)
  ==>
  var
    head: entry_t;
    head_from_queue: boolean;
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
    h_signal: signal_t;
  begin
    -- pop: the queue head, or combining buffer entry A when the queue is empty
    head_from_queue := queue[0].valid;
    head := head_entry();
    pop := will_pop();
    denied := head.valid & !stolen() & !pop;
    deny := false;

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
          h_signal := e.row * 2 + h;
          assert same_state(base[h], architectural[e.row][h]) "bypass gives a stale count";
          execute_half(base[h], e, h, fire, answer);
          if fire then
            assert e.delta[h] < 0 | (e.op = ARM_CHECK & e.op_half = h) "fire without a token";
            assert !bank_fired[base[h].slot] "slot fired twice";
            assert reference_fired[base[h].slot] "fire that serial application does not give";
            bank_fired[base[h].slot] := true;
          endif;
          applied[h_signal] := applied[h_signal] + e.arrivals[h];
          if e.op = ARM_CHECK & e.op_half = h then
            assert applied[h_signal] = e.seen "arm check sees a different set of updates";
            assert answer = e.accept "arm answer differs from serial application";
            if !answer then
              slot_busy[e.slot] := false;
              undefine slot_owner[e.slot];
            endif;
          endif;
        endif;
      endfor;
      architectural[e.row] := base;
      next_result.valid := true;
      next_result.row := e.row;
      next_result.data := base;
    endif;

    -- map read result, and the disarm that it starts
    if execute_stage.map_read then
      assert !isundefined(read_data.map) "map read before its write";
      assert read_data.map = execute_stage.map_signal "map names another signal";
      disarm_due[read_data.map] := true;
    endif;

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

    -- read port, sampled before this edge's write; the macro holds its
    -- output when not read, and the read-data register follows one edge later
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

    -- grant frees the slot and asks for its map read
    undefine map_read;
    map_read.valid := false;
    if grant_request then
      map_read.valid := true;
      map_read.slot := grant_slot;
      map_read.signal := slot_owner[grant_slot];
      slot_busy[grant_slot] := false;
      undefine slot_owner[grant_slot];
      bank_fired[grant_slot] := false;
      reference_fired[grant_slot] := false;
      grant_request := false;
      undefine grant_slot;
    endif;

    -- queue: pop, then this cycle's combining buffer entries
    if pop & head_from_queue then
      for i: 0..DEPTH-1 do
        if i + 1 < DEPTH then
          queue[i] := queue[i+1];
        else
          clear_entry(queue[i]);
        endif;
      endfor;
    endif;
    if !(pop & !head_from_queue) then
      insert_entry(input_a);
    endif;
    insert_entry(input_b);

    -- the groups chosen in this cycle become entries A and B
    make_group(input_a, a);
    make_group(input_b, b);

    read_stage := next_read;
    execute_stage := next_execute;
    read_data := next_read_data;
    match := next_match;
    result_2 := result;
    result := next_result;
  end;
endruleset;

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
      applied[s] = arrived[s]
    endforall;

cover "two updates to one row in consecutive cycles"
  execute_stage.entry.valid & read_stage.entry.valid & execute_stage.entry.row = read_stage.entry.row;
cover "a head is turned away while the queue is full"
  denied & queue[0].valid & queue[1].valid;
cover "bypass from the second result back"
  execute_stage.entry.valid & match[2] & !match[1];
cover "an arm is refused" exists s: signal_t do reference[s].armed endexists & input_a.valid & input_a.op = ARM_CHECK & !input_a.accept;
