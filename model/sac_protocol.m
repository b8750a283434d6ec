-- Tamarack-SAC miss, fill, write-back, release and invalidate protocol

const
  WAY_COUNT: 2;
  SA_COUNT: 3;
  ENTRY_COUNT: 2;
  REPLAY_DEPTH: 3;
  PIN_DEPTH: 3;
  WB_DEPTH: 1;

  -- A stored sequence number is kept as its lag behind the last number
  -- given out for its SA. LAG_MAX stands for "two or more behind" and
  -- saturates, so the counter never wraps and never hides a repeat.
  LAG_MAX: 2;

type
  sa_t: scalarset(SA_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  way_t: 0..WAY_COUNT-1;
  lag_t: 0..LAG_MAX;
  -- key versions count back from the record's current key (0)
  version_t: 0..1;
  age_t: 0..PIN_DEPTH-1;
  count_t: 0..PIN_DEPTH;
  slot_t: 0..REPLAY_DEPTH-1;
  length_t: 0..REPLAY_DEPTH;
  wb_slot_t: 0..WB_DEPTH-1;
  wb_length_t: 0..WB_DEPTH;

  -- age: lookups of the same SA accepted earlier and not yet dispatched
  lookup_t: record
    sa: sa_t;
    age: age_t;
    outbound: boolean;
  end;

  line_t: record
    valid: boolean;
    tag: sa_t;
    key_sa: sa_t;
    key_version: version_t;
    lag: lag_t;
    dirty: boolean;
    leaving: boolean;
    owner: entry_t;
    invalidating: boolean;
    drain_for: entry_t;
  end;

  entry_state_t: enum { idle, wait_drain, wait_victim, fill_pending, replaying };

  entry_rec_t: record
    state: entry_state_t;
    sa: sa_t;
    way: way_t;
    fill_error: boolean;
    kicked: boolean;
    length: length_t;
    list: array[slot_t] of lookup_t;
  end;

  pin_t: record
    count: count_t;
    resident: boolean;
    way: way_t;
  end;

  writeback_t: record
    sa: sa_t;
    lag: lag_t;
  end;

  sa_record_t: record
    lag: lag_t;
  end;

  direction_t: enum { unused, inbound_sa, outbound_sa };

  invalidate_state_t: enum { inv_idle, inv_pending, inv_clear, inv_wait_wb, inv_done };

var
  lines: array[way_t] of line_t;
  lru: way_t;
  entries: array[entry_t] of entry_rec_t;
  overflow: array[slot_t] of lookup_t;
  overflow_length: length_t;
  overflow_kicked: boolean;
  input: lookup_t;
  input_valid: boolean;
  pins: array[sa_t] of pin_t;
  wb_queue: array[wb_slot_t] of writeback_t;
  wb_length: wb_length_t;
  memory: array[sa_t] of sa_record_t;
  direction: array[sa_t] of direction_t;
  invalidate_state: invalidate_state_t;
  invalidate_sa: sa_t;

  -- engine side: lookups accepted and not dispatched, contexts not released
  waiting: array[sa_t] of count_t;
  held: array[sa_t] of count_t;


-- Queries

function packets_in_flight(): count_t;
var total: 0..2*SA_COUNT*PIN_DEPTH;
begin
  total := 0;
  for x: sa_t do total := total + waiting[x] + held[x]; end;
  return total;
end;

function replay_words(): 0..ENTRY_COUNT*REPLAY_DEPTH+REPLAY_DEPTH+1;
var total: 0..ENTRY_COUNT*REPLAY_DEPTH+REPLAY_DEPTH+1;
begin
  total := overflow_length;
  for e: entry_t do total := total + entries[e].length; end;
  if input_valid then total := total + 1; end;
  return total;
end;

function holds(w: way_t; x: sa_t): boolean;
begin
  return lines[w].valid & lines[w].tag = x;
end;

function hits(w: way_t; x: sa_t): boolean;
begin
  return holds(w, x) & !lines[w].leaving;
end;

function entry_of(x: sa_t): boolean;
begin
  return exists e: entry_t do entries[e].state != idle & entries[e].sa = x end;
end;

function pinned(w: way_t): boolean;
begin
  return exists x: sa_t do
    pins[x].count > 0 & pins[x].resident & pins[x].way = w
  end;
end;

function owned(w: way_t): boolean;
begin
  return !isundefined(lines[w].owner) | lines[w].invalidating;
end;

function draining(w: way_t): boolean;
begin
  return !isundefined(lines[w].drain_for);
end;

function free(w: way_t): boolean;
begin
  return !pinned(w) & !owned(w) & !lines[w].leaving & !draining(w);
end;

function wb_pending(x: sa_t): boolean;
begin
  return exists i: wb_slot_t do i < wb_length & wb_queue[i].sa = x end;
end;

function fill_held(x: sa_t): boolean;
begin
  return wb_pending(x) | exists w: way_t do holds(w, x) end;
end;


-- Bookkeeping

procedure kick_waiting();
begin
  for e: entry_t do
    if entries[e].state = wait_drain | entries[e].state = wait_victim then
      entries[e].kicked := true;
    end;
  end;
end;

procedure age_others(x: sa_t);
begin
  if input_valid & input.sa = x then input.age := input.age - 1; end;
  for i: slot_t do
    if i < overflow_length & overflow[i].sa = x then
      overflow[i].age := overflow[i].age - 1;
    end;
  end;
  for e: entry_t do
    for i: slot_t do
      if i < entries[e].length & entries[e].list[i].sa = x then
        entries[e].list[i].age := entries[e].list[i].age - 1;
      end;
    end;
  end;
end;

procedure lag_others(x: sa_t; keep: way_t);
begin
  for w: way_t do
    if w != keep & holds(w, x) & lines[w].lag < LAG_MAX then
      lines[w].lag := lines[w].lag + 1;
    end;
  end;
  for i: wb_slot_t do
    if i < wb_length & wb_queue[i].sa = x & wb_queue[i].lag < LAG_MAX then
      wb_queue[i].lag := wb_queue[i].lag + 1;
    end;
  end;
  if memory[x].lag < LAG_MAX then memory[x].lag := memory[x].lag + 1; end;
end;

-- A dispatch from a line sets resident and way even when the entry exists,
-- because a fill_error context may have allocated it with resident clear.
procedure pin(x: sa_t; resident: boolean; w: way_t);
begin
  if resident then
    pins[x].resident := true;
    pins[x].way := w;
  end;
  pins[x].count := pins[x].count + 1;
end;

-- Every context leaves here, so the order and data checks sit here too.
procedure dispatch(l: lookup_t; from_line: boolean; w: way_t);
begin
  assert l.age = 0 "per-SA order: an older lookup of this SA is still waiting";
  waiting[l.sa] := waiting[l.sa] - 1;
  age_others(l.sa);

  if from_line then
    assert hits(w, l.sa) "dispatch from a line that does not hold the SA";
    assert !draining(w) "a draining line gained a pin";
    assert lines[w].key_sa = l.sa & lines[w].key_version = 0
      "context key is not the SA's current record";
    if l.outbound then
      assert lines[w].lag = 0 "outbound number is not one more than the previous";
      lag_others(l.sa, w);
      lines[w].dirty := true;
    end;
    lru := (w = 0) ? 1 : 0;
  end;

  pin(l.sa, from_line, w);
  held[l.sa] := held[l.sa] + 1;
end;

procedure queue_writeback(w: way_t);
begin
  wb_queue[wb_length].sa := lines[w].tag;
  wb_queue[wb_length].lag := lines[w].lag;
  wb_length := wb_length + 1;
end;

procedure append_list(e: entry_t; l: lookup_t);
begin
  entries[e].list[entries[e].length] := l;
  entries[e].length := entries[e].length + 1;
end;

procedure append_overflow(l: lookup_t);
begin
  overflow[overflow_length] := l;
  overflow_length := overflow_length + 1;
end;

procedure pop_overflow();
begin
  for i: slot_t do
    if i + 1 < overflow_length then overflow[i] := overflow[i + 1]; end;
  end;
  overflow_length := overflow_length - 1;
  undefine overflow[overflow_length];
end;

procedure push_overflow(l: lookup_t);
begin
  for i := REPLAY_DEPTH - 1 to 1 by -1 do
    if i <= overflow_length then overflow[i] := overflow[i - 1]; end;
  end;
  overflow[0] := l;
  overflow_length := overflow_length + 1;
end;

procedure free_entry(e: entry_t);
var w: way_t;
begin
  w := entries[e].way;
  undefine lines[w].owner;
  undefine entries[e];
  entries[e].state := idle;
  entries[e].length := 0;
  overflow_kicked := true;
  kick_waiting();
end;


-- Victim choice

procedure choose_victim(e: entry_t);
var
  x: sa_t;
  found: boolean;
  marked: boolean;
  victim: way_t;
begin
  x := entries[e].sa;
  entries[e].kicked := false;

  -- SA still resident in a draining line
  if exists w: way_t do hits(w, x) & draining(w) end then
    cover "miss waits for its SA's draining line" true;
    entries[e].state := wait_drain;
    return;
  end;

  -- An entry that marked a way draining takes exactly that way. Taking another
  -- one would leave the mark behind with lookups of its SA waiting on it.
  found := false;
  marked := false;
  for w: way_t do
    if draining(w) & lines[w].drain_for = e then
      marked := true;
      if !pinned(w) & !owned(w) & !lines[w].leaving then
        cover "miss takes the way it marked draining" true;
        found := true;
        victim := w;
      end;
    end;
  end;

  -- invalid way, PLRU way, lowest free way
  if !marked then
    for w: way_t do
      if !found & !lines[w].valid & free(w) then found := true; victim := w; end;
    end;
    if !found & free(lru) then found := true; victim := lru; end;
    for w: way_t do
      if !found & free(w) then found := true; victim := w; end;
    end;
  end;

  if !found | (lines[victim].valid & lines[victim].dirty & wb_length = WB_DEPTH) then
    cover "dirty victim waits for the write-back queue" found;
    entries[e].state := wait_victim;
    if !found & (forall w: way_t do pinned(w) end)
              & !(exists w: way_t do draining(w) end) then
      cover "fully pinned set marks a way draining" true;
      lines[lru].drain_for := e;
    end;
    return;
  end;

  -- ownership checks against the engine's own view
  assert !(lines[victim].valid & held[lines[victim].tag] > 0) "victim is pinned";
  assert !owned(victim) "victim is owned";
  assert !lines[victim].leaving "victim is leaving";

  if lines[victim].valid & lines[victim].dirty then
    queue_writeback(victim);
  end;
  undefine lines[victim].drain_for;
  lines[victim].leaving := true;
  lines[victim].owner := e;
  entries[e].way := victim;
  entries[e].state := fill_pending;
  undefine entries[e].kicked;
end;


-- Lookup handling in P3 for new lookups and the overflow head. Returns false
-- when the lookup needs a miss entry and none is free.
function handle_lookup(l: lookup_t; from_overflow: boolean): boolean;
var x: sa_t;
begin
  x := l.sa;

  for e: entry_t do
    if entries[e].state != idle & entries[e].sa = x then
      cover "lookup merges after its SA was installed" entries[e].state = replaying;
      append_list(e, l);
      return true;
    end;
  end;

  for w: way_t do
    if hits(w, x) & !draining(w) then
      cover "overflow head hits" from_overflow;
      dispatch(l, true, w);
      return true;
    end;
  end;

  for e: entry_t do
    if entries[e].state = idle then
      entries[e].sa := x;
      entries[e].length := 0;
      entries[e].fill_error := false;
      append_list(e, l);
      choose_victim(e);
      return true;
    end;
  end;
  return false;
end;


startstate
begin
  for w: way_t do
    undefine lines[w];
    lines[w].valid := false;
    lines[w].leaving := false;
    lines[w].invalidating := false;
  end;
  lru := 0;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := idle;
    entries[e].length := 0;
  end;
  undefine overflow;
  overflow_length := 0;
  overflow_kicked := true;
  undefine input;
  input_valid := false;
  for x: sa_t do
    pins[x].count := 0;
    pins[x].resident := false;
    undefine pins[x].way;
    memory[x].lag := 0;
    direction[x] := unused;
    waiting[x] := 0;
    held[x] := 0;
  end;
  undefine wb_queue;
  wb_length := 0;
  invalidate_state := inv_idle;
  undefine invalidate_sa;
end;


-- Classifier

-- An SA keeps the direction of its first lookup.
ruleset x: sa_t; outbound: boolean do
  rule "lookup accepted"
    (direction[x] = unused | (direction[x] = outbound_sa) = outbound)
    & !input_valid
    & packets_in_flight() < PIN_DEPTH
    & replay_words() < REPLAY_DEPTH
    & !(invalidate_state != inv_idle & invalidate_sa = x)
  ==>
  begin
    input.sa := x;
    input.age := waiting[x];
    input.outbound := outbound;
    direction[x] := outbound ? outbound_sa : inbound_sa;
    input_valid := true;
    waiting[x] := waiting[x] + 1;
  end;
end;


-- Arbiter operations

rule "lookup in P3"
  input_valid
==>
var l: lookup_t;
begin
  l := input;
  input_valid := false;
  undefine input;
  if overflow_length > 0 then
    cover "lookup joins a non-empty overflow list" true;
    append_overflow(l);
  elsif !handle_lookup(l, false) then
    append_overflow(l);
  end;
end;

rule "overflow head in P3"
  overflow_length > 0 & overflow_kicked
==>
var l: lookup_t;
begin
  l := overflow[0];
  pop_overflow();
  if !handle_lookup(l, true) then
    push_overflow(l);
    overflow_kicked := false;
  end;
end;

ruleset e: entry_t do
  rule "miss retried"
    (entries[e].state = wait_drain | entries[e].state = wait_victim)
    & entries[e].kicked
  ==>
  begin
    choose_victim(e);
  end;

  rule "replay in P3"
    entries[e].state = replaying
  ==>
  var l: lookup_t;
  begin
    l := entries[e].list[0];
    for i: slot_t do
      if i + 1 < entries[e].length then
        entries[e].list[i] := entries[e].list[i + 1];
      end;
    end;
    entries[e].length := entries[e].length - 1;
    undefine entries[e].list[entries[e].length];
    assert lines[entries[e].way].owner = e "replay from a line its entry does not own";
    cover "fill_error context" entries[e].fill_error;
    dispatch(l, !entries[e].fill_error, entries[e].way);
    if entries[e].length = 0 then free_entry(e); end;
  end;
end;


-- Fill engine and AXI read channel

ruleset e: entry_t; failed: boolean do
  rule "fill read answered"
    entries[e].state = fill_pending & !fill_held(entries[e].sa)
  ==>
  var x: sa_t; w: way_t;
  begin
    x := entries[e].sa;
    w := entries[e].way;
    assert lines[w].owner = e & lines[w].leaving "fill for a line its entry does not own";
    if failed then
      lines[w].valid := false;
      undefine lines[w].tag;
      undefine lines[w].key_sa;
      undefine lines[w].key_version;
      undefine lines[w].lag;
      undefine lines[w].dirty;
    else
      assert memory[x].lag = 0 "fill read a sequence number older than one already sent";
      lines[w].valid := true;
      lines[w].tag := x;
      lines[w].key_sa := x;
      lines[w].key_version := 0;
      lines[w].lag := memory[x].lag;
      lines[w].dirty := false;
    end;
    lines[w].leaving := false;
    undefine lines[w].drain_for;
    entries[e].fill_error := failed;
    entries[e].state := replaying;
  end;
end;


-- AXI write channel: one ID, answered in order

-- A write-back answered with an error stays queued and is sent again, since
-- memory may still hold the older number. Only OKAY frees the slot.
rule "write-back answered"
  wb_length > 0
==>
var x: sa_t;
begin
  x := wb_queue[0].sa;
  cover "refetch waits for the write response" entry_of(x);
  assert wb_queue[0].lag <= memory[x].lag "memory sequence number went backwards";
  memory[x].lag := wb_queue[0].lag;
  for i: wb_slot_t do
    if i + 1 < wb_length then wb_queue[i] := wb_queue[i + 1]; end;
  end;
  wb_length := wb_length - 1;
  undefine wb_queue[wb_length];
  kick_waiting();
end;

rule "write-back answered with an error"
  wb_length > 0
==>
begin
  cover "write-back error" true;
end;


-- Crypto engine releases

ruleset x: sa_t do
  rule "release"
    held[x] > 0
  ==>
  begin
    held[x] := held[x] - 1;
    assert pins[x].count > 0 "release of a held context found no reference";
    pins[x].count := pins[x].count - 1;
    if pins[x].count = 0 then
      pins[x].resident := false;
      undefine pins[x].way;
      kick_waiting();
    end;
  end;

  rule "stray release"
    held[x] = 0 & waiting[x] = 0
  ==>
  begin
    cover "stray release" true;
    assert pins[x].count = 0 "stray release would take a reference";
  end;
end;


-- Software invalidate

ruleset x: sa_t do
  rule "invalidate written"
    invalidate_state = inv_idle
  ==>
  begin
    invalidate_state := inv_pending;
    invalidate_sa := x;
  end;
end;

rule "invalidate in P3"
  invalidate_state = inv_pending
==>
var x: sa_t; found: boolean; w: way_t;
begin
  x := invalidate_sa;
  if entry_of(x) | pins[x].count > 0 | overflow_length > 0
     | (input_valid & input.sa = x) then
    cover "invalidate waits for a pin" pins[x].count > 0;
    cover "invalidate waits for waiting lookups" entry_of(x);
    cover "invalidate waits for a lookup in the skid buffer" input_valid & input.sa = x;
    return;
  end;

  found := false;
  for v: way_t do
    if hits(v, x) then found := true; w := v; end;
  end;
  -- a miss still waits for the write-back of a line that is being evicted
  if !found then
    cover "invalidate waits for an eviction's write-back" wb_pending(x);
    invalidate_state := inv_wait_wb;
    return;
  end;

  if lines[w].dirty then
    cover "invalidate writes back a dirty line" true;
    if wb_length = WB_DEPTH then return; end;
    queue_writeback(w);
  end;
  lines[w].leaving := true;
  lines[w].invalidating := true;
  invalidate_state := inv_clear;
end;

rule "clear in P3"
  invalidate_state = inv_clear
==>
begin
  for w: way_t do
    if lines[w].invalidating then
      lines[w].valid := false;
      undefine lines[w].tag;
      undefine lines[w].key_sa;
      undefine lines[w].key_version;
      undefine lines[w].lag;
      undefine lines[w].dirty;
      undefine lines[w].drain_for;
      lines[w].leaving := false;
      lines[w].invalidating := false;
    end;
  end;
  invalidate_state := inv_wait_wb;
  kick_waiting();
end;

-- A clean line that is being evicted may still hold the SA. It never hits
-- again and the SA's next fill waits for it to be overwritten.
rule "invalidate completes"
  invalidate_state = inv_wait_wb & !wb_pending(invalidate_sa)
==>
var x: sa_t;
begin
  x := invalidate_sa;
  assert !entry_of(x) & pins[x].count = 0 & waiting[x] = 0
    & !(exists w: way_t do hits(w, x) end)
    "invalidate completed while the SA is still in the cache";
  invalidate_state := inv_done;
end;

ruleset rekey: boolean do
  rule "software resumes the SA"
    invalidate_state = inv_done
  ==>
  var x: sa_t;
  begin
    x := invalidate_sa;
    if rekey then
      for w: way_t do
        if holds(w, x) then lines[w].key_version := 1; end;
      end;
      memory[x].lag := 0;
    end;
    invalidate_state := inv_idle;
    undefine invalidate_sa;
  end;
end;


-- Properties

cover "fill held behind a write-back of its SA"
  exists e: entry_t do entries[e].state = fill_pending & wb_pending(entries[e].sa) end;

cover "fill held behind a clean line that still holds its SA"
  exists e: entry_t do
    entries[e].state = fill_pending & !wb_pending(entries[e].sa)
    & exists w: way_t do holds(w, entries[e].sa) end
  end;

cover "both miss entries busy with a lookup in the overflow list"
  overflow_length > 0 & forall e: entry_t do entries[e].state != idle end;

invariant "at most one line per SA"
  forall v: way_t do forall w: way_t do
    (v != w & lines[v].valid & lines[w].valid) -> lines[v].tag != lines[w].tag
  end end;

invariant "one miss entry per SA"
  forall d: entry_t do forall e: entry_t do
    (d != e & entries[d].state != idle & entries[e].state != idle)
      -> entries[d].sa != entries[e].sa
  end end;

invariant "at most one draining line"
  forall v: way_t do forall w: way_t do
    (v != w & draining(v)) -> !draining(w)
  end end;

liveness "every lookup and invalidate completes"
  !input_valid & overflow_length = 0
  & (forall e: entry_t do entries[e].state = idle end)
  & (invalidate_state = inv_idle | invalidate_state = inv_done);
