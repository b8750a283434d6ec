-- Tamarack-SAC pipeline P0 to P3, one rule per core cycle

const
  SET_COUNT: 2;
  SA_COUNT: 3;
  ENTRY_COUNT: 2;
  PIN_SLOTS: 3;
  PIN_DEPTH: 3;
  REPLAY_DEPTH: 3;

type
  -- SAs 0 and 2 share set 0, SA 1 sits in set 1. The two sets share one key
  -- row of the single way, one half each.
  sa_t: 0..SA_COUNT-1;
  set_t: 0..SET_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  pin_slot_t: 0..PIN_SLOTS-1;
  count_t: 0..PIN_DEPTH;
  age_t: 0..PIN_DEPTH-1;
  list_index_t: 0..REPLAY_DEPTH-1;
  list_length_t: 0..REPLAY_DEPTH;

  lookup_t: record
    sa: sa_t;
    age: age_t;
  end;

  kind_t: enum {
    no_op, lookup_op, overflow_op, replay_op, retry_op,
    install_op, install_hole, invalidate_op, clear_op
  };

  -- compare results carried down the pipe
  stage_t: record
    kind: kind_t;
    sa: sa_t;
    word: lookup_t;
    entry: entry_t;
    index: list_index_t;
    miss_hit: boolean;
    miss_entry: entry_t;
    pin_hit: boolean;
    pin_slot: pin_slot_t;
    tag_hit: boolean;
    leaving: boolean;
    key_valid: boolean;
    key: sa_t;
    row_valid: array[set_t] of boolean;
    row: array[set_t] of sa_t;
  end;

  -- what the operation in P3 changed this cycle
  update_t: record
    miss_alloc: boolean;
    miss_alloc_entry: entry_t;
    miss_alloc_sa: sa_t;
    miss_free: boolean;
    miss_free_entry: entry_t;
    pin_alloc: boolean;
    pin_alloc_slot: pin_slot_t;
    pin_alloc_sa: sa_t;
    leaving_change: boolean;
    leaving_set: set_t;
    leaving_value: boolean;
  end;

  entry_state_t: enum { idle, wait_victim, filling, fill_ready, replaying };

  entry_rec_t: record
    state: entry_state_t;
    sa: sa_t;
    kicked: boolean;
    retry_in_flight: boolean;
    cursor: list_length_t;
    length: list_length_t;
    list: array[list_index_t] of lookup_t;
  end;

  pin_rec_t: record
    valid: boolean;
    sa: sa_t;
    count: count_t;
  end;

  invalidate_state_t: enum { inv_idle, inv_pending, inv_in_flight, inv_wait, inv_clear, inv_clearing, inv_done };

var
  p1: stage_t;
  p2: stage_t;
  p3: stage_t;
  last_update: update_t;
  hole_next: boolean;

  -- SRAMs: tag word per set, one key row split in halves by set
  tag_valid: array[set_t] of boolean;
  tag: array[set_t] of sa_t;
  key_valid: array[set_t] of boolean;
  key: array[set_t] of sa_t;

  -- line state as the protocol sees it, updated in P3
  line_valid: array[set_t] of boolean;
  line_sa: array[set_t] of sa_t;
  leaving: array[set_t] of boolean;
  owner: array[set_t] of entry_t;
  owned_by_invalidate: array[set_t] of boolean;

  entries: array[entry_t] of entry_rec_t;
  pins: array[pin_slot_t] of pin_rec_t;
  overflow: array[list_index_t] of lookup_t;
  overflow_length: list_length_t;
  overflow_kicked: boolean;
  overflow_in_flight: boolean;
  skid: lookup_t;
  skid_valid: boolean;
  invalidate_state: invalidate_state_t;
  invalidate_sa: sa_t;

  waiting: array[sa_t] of count_t;
  held: array[sa_t] of count_t;


function set_of(x: sa_t): set_t;
begin
  return (x = 1) ? 1 : 0;
end;

function uses_compare(k: kind_t): boolean;
begin
  return k = lookup_op | k = overflow_op | k = replay_op | k = invalidate_op;
end;

function packets_in_flight(): 0..2*SA_COUNT*PIN_DEPTH;
var total: 0..2*SA_COUNT*PIN_DEPTH;
begin
  total := 0;
  for x: sa_t do total := total + waiting[x] + held[x]; end;
  return total;
end;

-- replay words held plus one for every lookup that may still miss
function replay_words(): 0..4*REPLAY_DEPTH+4;
var total: 0..4*REPLAY_DEPTH+4;
begin
  total := overflow_length;
  for e: entry_t do total := total + entries[e].length; end;
  if skid_valid then total := total + 1; end;
  if p1.kind = lookup_op then total := total + 1; end;
  if p2.kind = lookup_op then total := total + 1; end;
  if p3.kind = lookup_op then total := total + 1; end;
  return total;
end;

function pinned(s: set_t): boolean;
begin
  return line_valid[s] & exists k: pin_slot_t do
    pins[k].valid & pins[k].sa = line_sa[s] & pins[k].count > 0
  end;
end;

function lookup_in_flight(x: sa_t): boolean;
begin
  return (skid_valid & skid.sa = x)
       | ((p1.kind = lookup_op | p1.kind = overflow_op) & p1.sa = x)
       | ((p2.kind = lookup_op | p2.kind = overflow_op) & p2.sa = x);
end;


-- Compare corrections

procedure correct(var s: stage_t; u: update_t);
begin
  if !uses_compare(s.kind) then return; end;
  if u.miss_alloc then
    if u.miss_alloc_sa = s.sa then
      s.miss_hit := true;
      s.miss_entry := u.miss_alloc_entry;
    elsif s.miss_hit & s.miss_entry = u.miss_alloc_entry then
      s.miss_hit := false;
      undefine s.miss_entry;
    end;
  end;
  if u.miss_free & s.miss_hit & s.miss_entry = u.miss_free_entry then
    cover "compare corrected for an entry freed by the last replay" true;
    s.miss_hit := false;
    undefine s.miss_entry;
  end;
  if u.pin_alloc then
    if u.pin_alloc_sa = s.sa then
      s.pin_hit := true;
      s.pin_slot := u.pin_alloc_slot;
    elsif s.pin_hit & s.pin_slot = u.pin_alloc_slot then
      cover "pin slot reused for another SA under a compare in flight" true;
      s.pin_hit := false;
      undefine s.pin_slot;
    end;
  end;
  if u.leaving_change & u.leaving_set = set_of(s.sa) then
    s.leaving := u.leaving_value;
  end;
end;

procedure compare(var s: stage_t);
begin
  if !uses_compare(s.kind) then return; end;
  s.miss_hit := false;
  undefine s.miss_entry;
  for e: entry_t do
    if entries[e].state != idle & entries[e].sa = s.sa then
      s.miss_hit := true;
      s.miss_entry := e;
    end;
  end;
  s.pin_hit := false;
  undefine s.pin_slot;
  for k: pin_slot_t do
    if pins[k].valid & pins[k].sa = s.sa then
      s.pin_hit := true;
      s.pin_slot := k;
    end;
  end;
  s.leaving := leaving[set_of(s.sa)];
end;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.miss_alloc := false;
  u.miss_free := false;
  u.pin_alloc := false;
  u.leaving_change := false;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.kind := no_op;
end;


-- P3 bookkeeping

procedure kick_waiting();
begin
  for e: entry_t do
    if entries[e].state = wait_victim then entries[e].kicked := true; end;
  end;
end;

procedure age_others(x: sa_t);
begin
  if skid_valid & skid.sa = x then skid.age := skid.age - 1; end;
  if (p1.kind = lookup_op | p1.kind = overflow_op | p1.kind = replay_op) & p1.sa = x then
    p1.word.age := p1.word.age - 1;
  end;
  if (p2.kind = lookup_op | p2.kind = overflow_op | p2.kind = replay_op) & p2.sa = x then
    p2.word.age := p2.word.age - 1;
  end;
  for i: list_index_t do
    if i < overflow_length & overflow[i].sa = x then
      overflow[i].age := overflow[i].age - 1;
    end;
  end;
  -- words already picked as replays are aged in their stage instead
  for e: entry_t do
    for i: list_index_t do
      if entries[e].cursor <= i & i < entries[e].length & entries[e].list[i].sa = x then
        entries[e].list[i].age := entries[e].list[i].age - 1;
      end;
    end;
  end;
end;

procedure set_leaving(var u: update_t; s: set_t; value: boolean);
begin
  leaving[s] := value;
  u.leaving_change := true;
  u.leaving_set := s;
  u.leaving_value := value;
end;

procedure dispatch(var u: update_t);
var x: sa_t; slot: pin_slot_t; found: boolean;
begin
  x := p3.sa;
  assert p3.word.age = 0 "per-SA order: an older lookup of this SA is still waiting";
  waiting[x] := waiting[x] - 1;
  age_others(x);

  assert line_valid[set_of(x)] & line_sa[set_of(x)] = x & !leaving[set_of(x)]
    "dispatch from a line that does not hold the SA";
  assert p3.key_valid & p3.key = x "context key belongs to another SA";

  if p3.pin_hit then
    pins[p3.pin_slot].count := pins[p3.pin_slot].count + 1;
  else
    found := false;
    for k: pin_slot_t do
      if !found & !pins[k].valid then found := true; slot := k; end;
    end;
    assert found "pin table full";
    pins[slot].valid := true;
    pins[slot].sa := x;
    pins[slot].count := 1;
    u.pin_alloc := true;
    u.pin_alloc_slot := slot;
    u.pin_alloc_sa := x;
  end;
  held[x] := held[x] + 1;
end;

procedure choose_victim(e: entry_t; var u: update_t);
var s: set_t;
begin
  s := set_of(entries[e].sa);
  if !pinned(s) & isundefined(owner[s]) & !owned_by_invalidate[s] & !leaving[s] then
    set_leaving(u, s, true);
    owner[s] := e;
    entries[e].state := filling;
    entries[e].kicked := false;
  else
    entries[e].state := wait_victim;
    entries[e].kicked := false;
  end;
end;

-- done is false when a miss entry is needed and none is free
procedure handle_lookup(var u: update_t; var done: boolean);
var x: sa_t; found: boolean; e: entry_t;
begin
  x := p3.sa;
  done := true;

  if p3.miss_hit then
    cover "lookup joins a list that is replaying" entries[p3.miss_entry].state = replaying;
    alias en: entries[p3.miss_entry] do
      en.list[en.length] := p3.word;
      en.length := en.length + 1;
    end;
    return;
  end;

  if p3.tag_hit & !p3.leaving then
    dispatch(u);
    return;
  end;

  found := false;
  for d: entry_t do
    if !found & entries[d].state = idle then found := true; e := d; end;
  end;
  if !found then
    done := false;
    return;
  end;
  entries[e].sa := x;
  entries[e].cursor := 0;
  entries[e].length := 1;
  entries[e].list[0] := p3.word;
  entries[e].retry_in_flight := false;
  u.miss_alloc := true;
  u.miss_alloc_entry := e;
  u.miss_alloc_sa := x;
  choose_victim(e, u);
end;

procedure free_entry(e: entry_t);
var s: set_t;
begin
  s := set_of(entries[e].sa);
  undefine owner[s];
  undefine entries[e];
  entries[e].state := idle;
  entries[e].length := 0;
  entries[e].cursor := 0;
  overflow_kicked := true;
  kick_waiting();
end;


-- One operation in P3

procedure stage_three(var u: update_t);
var x: sa_t; s: set_t; done: boolean; truth_hit: boolean; truth_entry: entry_t;
    truth_pin: boolean; truth_slot: pin_slot_t;
begin
  clear_update(u);
  if p3.kind = no_op | p3.kind = install_hole then return; end;

  -- P3 correction for the operation ahead, and the pin valid re-check
  correct(p3, last_update);
  if uses_compare(p3.kind) & p3.pin_hit then
    if !pins[p3.pin_slot].valid then
      cover "pin entry freed by a release under a compare in flight" true;
      p3.pin_hit := false;
      undefine p3.pin_slot;
    end;
  end;

  -- every carried compare must match the tables as they stand now
  if uses_compare(p3.kind) then
    x := p3.sa;
    s := set_of(x);
    truth_pin := false;
    for k: pin_slot_t do
      if pins[k].valid & pins[k].sa = x then truth_pin := true; truth_slot := k; end;
    end;
    assert p3.pin_hit = truth_pin & (!truth_pin | p3.pin_slot = truth_slot)
      "pin-table compare found a different entry";
    if p3.kind != replay_op then
      truth_hit := false;
      for e: entry_t do
        if entries[e].state != idle & entries[e].sa = x then truth_hit := true; truth_entry := e; end;
      end;
      assert p3.miss_hit = truth_hit & (!truth_hit | p3.miss_entry = truth_entry)
        "miss-table compare found a different entry";
      assert p3.leaving = leaving[s] "leaving bit is stale";
      assert p3.tag_hit = (line_valid[s] & line_sa[s] = x) "tag compare is stale";
    end;
  end;

  switch p3.kind
  case lookup_op:
    if overflow_length > 0 then
      overflow[overflow_length] := p3.word;
      overflow_length := overflow_length + 1;
    else
      handle_lookup(u, done);
      if !done then
        overflow[overflow_length] := p3.word;
        overflow_length := overflow_length + 1;
      end;
    end;

  case overflow_op:
    for i: list_index_t do
      if i + 1 < overflow_length then overflow[i] := overflow[i + 1]; end;
    end;
    overflow_length := overflow_length - 1;
    undefine overflow[overflow_length];
    handle_lookup(u, done);
    if !done then
      for i := REPLAY_DEPTH - 1 to 1 by -1 do
        if i <= overflow_length then overflow[i] := overflow[i - 1]; end;
      end;
      overflow[0] := p3.word;
      overflow_length := overflow_length + 1;
      overflow_kicked := false;
    end;
    overflow_in_flight := false;

  case replay_op:
    assert owner[set_of(p3.sa)] = p3.entry "replay from a line its entry does not own";
    dispatch(u);
    if p3.index + 1 = entries[p3.entry].length then
      u.miss_free := true;
      u.miss_free_entry := p3.entry;
      free_entry(p3.entry);
    end;

  case retry_op:
    entries[p3.entry].retry_in_flight := false;
    choose_victim(p3.entry, u);
    cover "retried miss takes its victim" entries[p3.entry].state = filling;

  case install_op:
    s := set_of(p3.sa);
    line_valid[s] := true;
    line_sa[s] := p3.sa;
    set_leaving(u, s, false);

  case invalidate_op:
    x := p3.sa;
    s := set_of(x);
    if p3.miss_hit | p3.pin_hit | overflow_length > 0 | lookup_in_flight(x) then
      cover "invalidate waits for a lookup in the pipe" lookup_in_flight(x);
      invalidate_state := inv_wait;
    elsif p3.tag_hit & !p3.leaving then
      set_leaving(u, s, true);
      owned_by_invalidate[s] := true;
      invalidate_state := inv_clear;
    else
      invalidate_state := inv_done;
    end;

  case clear_op:
    s := set_of(p3.sa);
    line_valid[s] := false;
    undefine line_sa[s];
    set_leaving(u, s, false);
    owned_by_invalidate[s] := false;
    kick_waiting();
    invalidate_state := inv_done;
  end;
end;


-- P1 work: SRAM access and table compares

procedure stage_one();
var s: set_t;
begin
  if p1.kind = no_op then return; end;
  s := set_of(p1.sa);

  switch p1.kind
  case install_op:
    tag_valid[s] := true;
    tag[s] := p1.sa;
    for h: set_t do
      p1.row_valid[h] := key_valid[h];
      if key_valid[h] then p1.row[h] := key[h]; end;
    end;

  case install_hole:
    -- the install ahead is in P2 with the row it read
    assert p2.kind = install_op "install hole without its install";
    for h: set_t do
      key_valid[h] := p2.row_valid[h];
      if p2.row_valid[h] then key[h] := p2.row[h]; end;
    end;
    key_valid[set_of(p2.sa)] := true;
    key[set_of(p2.sa)] := p2.sa;

  case clear_op:
    tag_valid[s] := false;
    undefine tag[s];

  else
    p1.tag_hit := tag_valid[s] & tag[s] = p1.sa;
    p1.key_valid := key_valid[s];
    if key_valid[s] then p1.key := key[s]; end;
  end;

  compare(p1);
end;


-- P0: the arbiter

procedure arbiter(var next: stage_t);
begin
  clear_stage(next);

  if hole_next then
    next.kind := install_hole;
    next.sa := p1.sa;
    hole_next := false;
    return;
  end;

  for e: entry_t do
    if next.kind = no_op & entries[e].state = fill_ready then
      next.kind := install_op;
      next.entry := e;
      next.sa := entries[e].sa;
      entries[e].state := replaying;
      entries[e].cursor := 0;
      hole_next := true;
    end;
  end;
  if next.kind != no_op then return; end;

  if invalidate_state = inv_clear then
    next.kind := clear_op;
    next.sa := invalidate_sa;
    invalidate_state := inv_clearing;
    return;
  end;

  if invalidate_state = inv_pending then
    next.kind := invalidate_op;
    next.sa := invalidate_sa;
    invalidate_state := inv_in_flight;
    return;
  end;

  for e: entry_t do
    if next.kind = no_op & entries[e].state = wait_victim & entries[e].kicked
       & !entries[e].retry_in_flight then
      next.kind := retry_op;
      next.entry := e;
      next.sa := entries[e].sa;
      entries[e].kicked := false;
      entries[e].retry_in_flight := true;
    end;
  end;
  if next.kind != no_op then return; end;

  -- the cursor moves when the replay is picked, so one list can replay every cycle
  for e: entry_t do
    if next.kind = no_op & entries[e].state = replaying
       & entries[e].cursor < entries[e].length then
      next.kind := replay_op;
      next.entry := e;
      next.sa := entries[e].sa;
      next.index := entries[e].cursor;
      next.word := entries[e].list[entries[e].cursor];
      entries[e].cursor := entries[e].cursor + 1;
    end;
  end;
  if next.kind != no_op then return; end;

  if overflow_length > 0 & overflow_kicked & !overflow_in_flight then
    next.kind := overflow_op;
    next.word := overflow[0];
    next.sa := overflow[0].sa;
    overflow_in_flight := true;
    return;
  end;

  if skid_valid then
    next.kind := lookup_op;
    next.word := skid;
    next.sa := skid.sa;
    skid_valid := false;
    undefine skid;
  end;
end;


startstate
begin
  clear_stage(p1);
  clear_stage(p2);
  clear_stage(p3);
  clear_update(last_update);
  hole_next := false;
  for s: set_t do
    tag_valid[s] := false;
    undefine tag[s];
    key_valid[s] := false;
    undefine key[s];
    line_valid[s] := false;
    undefine line_sa[s];
    leaving[s] := false;
    undefine owner[s];
    owned_by_invalidate[s] := false;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := idle;
    entries[e].length := 0;
    entries[e].cursor := 0;
  end;
  for k: pin_slot_t do
    pins[k].valid := false;
    undefine pins[k].sa;
    pins[k].count := 0;
  end;
  undefine overflow;
  overflow_length := 0;
  overflow_kicked := true;
  overflow_in_flight := false;
  undefine skid;
  skid_valid := false;
  invalidate_state := inv_idle;
  undefine invalidate_sa;
  for x: sa_t do
    waiting[x] := 0;
    held[x] := 0;
  end;
end;


-- One core cycle. The top value of new_lookup, release and fill means none.
-- software picks an SA to invalidate, nothing (SA_COUNT), or the expiry of
-- the invalidate retry timer (SA_COUNT + 1).

ruleset new_lookup: 0..SA_COUNT; release: 0..SA_COUNT; fill: 0..ENTRY_COUNT; software: 0..SA_COUNT+1 do
  rule "cycle"
    (new_lookup = SA_COUNT
      | (!skid_valid & packets_in_flight() < PIN_DEPTH & replay_words() < REPLAY_DEPTH
         & !(invalidate_state != inv_idle & invalidate_sa = new_lookup)))
    & (release = SA_COUNT | held[release] > 0)
    & (fill = ENTRY_COUNT | entries[fill].state = filling)
    & (software = SA_COUNT | (software = SA_COUNT + 1 & invalidate_state = inv_wait)
       | (software < SA_COUNT & invalidate_state = inv_idle))
  ==>
  var u: update_t; next: stage_t; freed: boolean;
  begin
    -- The P1 compare reads the tables before this cycle's P3 update, so it is
    -- corrected against P3 as well as P2 is. Without it an operation two
    -- behind misses the update.
    stage_one();
    stage_three(u);
    cover "compare in P1 meets an allocation of its SA in P3"
      u.miss_alloc & uses_compare(p1.kind) & p1.sa = u.miss_alloc_sa;
    correct(p2, u);
    correct(p1, u);

    -- release port, both effects when it meets a dispatch of the same SA
    if release < SA_COUNT then
      cover "release meets a dispatch of its SA"
        (p3.kind = lookup_op | p3.kind = replay_op | p3.kind = overflow_op) & p3.sa = release
        & held[release] > 1;
      held[release] := held[release] - 1;
      freed := false;
      for k: pin_slot_t do
        if pins[k].valid & pins[k].sa = release then
          pins[k].count := pins[k].count - 1;
          if pins[k].count = 0 then
            pins[k].valid := false;
            undefine pins[k].sa;
            freed := true;
          end;
        end;
      end;
      if freed then kick_waiting(); end;
    end;

    if fill < ENTRY_COUNT then entries[fill].state := fill_ready; end;

    if software < SA_COUNT then
      invalidate_state := inv_pending;
      invalidate_sa := software;
    elsif software = SA_COUNT + 1 then
      invalidate_state := inv_pending;
    end;
    if invalidate_state = inv_done then
      assert !lookup_in_flight(invalidate_sa) & waiting[invalidate_sa] = 0
        & !(exists e: entry_t do entries[e].state != idle & entries[e].sa = invalidate_sa end)
        & !(exists k: pin_slot_t do pins[k].valid & pins[k].sa = invalidate_sa end)
        "invalidate completed while the SA is still in the cache";
      invalidate_state := inv_idle;
      undefine invalidate_sa;
    end;

    arbiter(next);
    p3 := p2;
    p2 := p1;
    p1 := next;
    last_update := u;

    if new_lookup < SA_COUNT then
      skid.sa := new_lookup;
      skid.age := waiting[new_lookup];
      skid_valid := true;
      waiting[new_lookup] := waiting[new_lookup] + 1;
    end;
  end;
end;


invariant "an install's second slot is empty"
  p2.kind = install_op -> p1.kind = install_hole;

cover "replay in the first slot after an install"
  p1.kind = replay_op & p2.kind = install_hole;

cover "installs to both halves of a key row back to back"
  p1.kind = install_op & p3.kind = install_op & set_of(p1.sa) != set_of(p3.sa);

cover "three operations on one SA in P1 to P3"
  uses_compare(p1.kind) & uses_compare(p2.kind) & uses_compare(p3.kind)
  & p1.sa = p2.sa & p2.sa = p3.sa;

cover "replay credit holds lookups back while packets could still enter"
  replay_words() >= REPLAY_DEPTH & packets_in_flight() < PIN_DEPTH;

cover "both miss entries busy with a lookup in the overflow list"
  overflow_length > 0 & forall e: entry_t do entries[e].state != idle end;

invariant "at most one miss entry per SA"
  forall d: entry_t do forall e: entry_t do
    (d != e & entries[d].state != idle & entries[e].state != idle)
      -> entries[d].sa != entries[e].sa
  end end;

invariant "at most one pin entry per SA"
  forall j: pin_slot_t do forall k: pin_slot_t do
    (j != k & pins[j].valid & pins[k].valid) -> pins[j].sa != pins[k].sa
  end end;

liveness "every lookup completes"
  !skid_valid & overflow_length = 0
  & p1.kind = no_op & p2.kind = no_op & p3.kind = no_op
  & (forall e: entry_t do entries[e].state = idle end)
  & invalidate_state = inv_idle;
