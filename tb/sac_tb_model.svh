// Counterexamples of the protocol models at the ports, and the pin and drain cases around them

// SAs of one set: ways[0..3] fill the set, ways[4] and ways[5] miss into it. Tag 3 has SA bit 14 set, so
// the retried misses also carry a high index bit.
bit [23:0] ways [6];

task automatic pick_set(input int set_index);
  ways[0] = pool_sa(0, set_index);
  ways[1] = pool_sa(1, set_index);
  ways[2] = pool_sa(2, set_index);
  ways[3] = pool_sa(5, set_index);
  ways[4] = pool_sa(3, set_index);
  ways[5] = pool_sa(6, set_index);
endtask

task automatic release_reads_of(input bit [23:0] sa);
  for (int i = 0; i < RD; i++)
    if (rd_used[i] && rd_slot[i] == sa_slot(sa)) begin
      rd_held[i] = 1'b0;
      rd_due[i] = cycle;
    end
endtask

// release one held context of the SA, the oldest taken first
task automatic release_one(input bit [23:0] sa);
  for (int i = 0; i < ENG; i++)
    if (eng_used[i] && eng_held[i] && eng_sa[i] == sa) begin
      eng_held[i] = 1'b0;
      eng_due[i] = cycle;
      return;
    end
  fail($sformatf("no held context of SA %06h to release", sa));
endtask

task automatic expect_no_fill(input bit [23:0] sa, input int earlier, input string where);
  if (fills_of[sa_slot(sa)] != earlier)
    fail($sformatf("%s: record of SA %06h read too early", where, sa));
endtask

task automatic expect_busy(input bit expected, input string where);
  bit [31:0] data;
  reg_read(R_STATUS, data);
  if (data[1] != expected)
    fail($sformatf("%s: STATUS.INVALIDATE_BUSY is %0d", where, data[1]));
endtask

task automatic total_fills(input int count, output int total);
  total = 0;
  for (int i = 0; i < count; i++)
    total += fills_of[sa_slot(ways[i])];
endtask

// Fill ways 0 to 3 one at a time, so that they take ways 0 to 3, then touch them in the given order. With
// order 1 0 2 3 the pseudo-LRU tree points at way 1.
task automatic fill_ways(input bit outbound);
  for (int i = 0; i < 4; i++) begin
    if (outbound)
      send(ways[i], 1, 0);
    else
      send_kind(ways[i], 0, 2, 0);
    wait_quiet(2000);
  end
endtask

// Inbound touches use the number the line holds, which leaves a clean line clean.
bit touch_inbound;

task automatic touch(input int first, input int second, input int third, input int fourth, input int hold);
  int order [4];
  order = '{first, second, third, fourth};
  for (int i = 0; i < 4; i++) begin
    hold_next[sa_slot(ways[order[i]])] += hold;
    if (touch_inbound)
      send_kind(ways[order[i]], 0, 2, 0);
    else
      send(ways[order[i]], 1, 0);
    wait_sent(200);
    wait_cycles(8);
  end
endtask

task automatic clear_set(input int count);
  for (int i = 0; i < count; i++)
    invalidate(ways[i], 2000);
endtask

// 100 back-to-back hits of SAs resident in other sets must be taken in 100 cycles, give or take a few
task automatic hit_burst(input int set_index);
  longint start;
  start = cycle;
  for (int i = 0; i < 100; i++)
    send(pool_sa(i % 4, set_index + 64), 1, 0);
  wait_sent(400);
  if (cycle - start > 110)
    fail($sformatf("100 hits took %0d cycles while a miss waited for a victim", cycle - start));
endtask

// T1, CX1: the fifth miss of a set whose ways are all owned by pending fills waits for a free way
task automatic model_owned_victim(input int set_index);
  int earlier;
  int later;
  int e_fills;
  longint freed;

  pick_set(set_index);
  for (int i = 0; i < 4; i++)
    send(pool_sa(i, set_index + 64), 1, 0);
  wait_quiet(2000);
  e_fills = fills_of[sa_slot(ways[4])];
  rd_hold_all = 1'b1;
  for (int i = 0; i < 4; i++) begin
    hold_next[sa_slot(ways[i])] = 1;
    send(ways[i], 1, 0);
  end
  wait_reads(4, 400);
  send(ways[4], 1, 0);
  wait_cycles(200);
  expect_no_fill(ways[4], e_fills, "T1 all ways owned");
  release_reads_of(ways[3]);
  release_reads_of(ways[1]);
  release_reads_of(ways[0]);
  release_reads_of(ways[2]);
  wait_held(4, 600);
  wait_cycles(100);
  expect_no_fill(ways[4], e_fills, "T1 all ways pinned");

  // The waiting miss is retried only when a way frees, so hits of other sets keep their full rate meanwhile.
  hit_burst(set_index);

  // the waiting miss must wake up as soon as the lines are free
  freed = cycle;
  release_held(-1);
  while (fills_of[sa_slot(ways[4])] == e_fills && cycle - freed < 120)
    @(posedge clk_core);
  expect_no_fill(ways[4], e_fills + 1, "T1 after the releases");
  wait_cycles(60);
  release_reads();
  rd_hold_all = 1'b0;
  wait_quiet(3000);

  // E holds one of the four lines now, so it hits and at least one of A to D misses
  expect_fills(ways[4], e_fills + 1);
  send(ways[4], 1, 0);
  wait_quiet(2000);
  expect_fills(ways[4], e_fills + 1);
  total_fills(4, earlier);
  for (int i = 0; i < 4; i++)
    send(ways[i], 1, 0);
  wait_quiet(3000);
  total_fills(4, later);
  if (later == earlier)
    fail("T1: five SAs of one set all hit");
  clear_set(5);
  for (int i = 0; i < 4; i++)
    invalidate(pool_sa(i, set_index + 64), 2000);
endtask

// T2, CX2 and PX2: an invalidate meets a lookup of its SA on the way in
task automatic model_invalidate_race(input int set_index, input bit crowded);
  bit [23:0] a;
  int taken;
  a = pool_sa(0, set_index);
  for (int offset = 0; offset < 7; offset++) begin
    send(a, 1, 0);
    wait_quiet(2000);
    if (crowded) begin
      rd_hold_all = 1'b1;
      for (int i = 0; i < 16; i++)
        for (int k = 0; k < 2; k++)
          send(pool_sa(7, 64 + i), 1, 0);
      wait_reads(16, 600);
      release_reads();
      rd_hold_all = 1'b0;
    end
    taken = sa_outstanding[sa_slot(a)];
    send(a, 1, 0);
    while (sa_outstanding[sa_slot(a)] == taken)
      @(posedge clk_core);
    wait_cycles(offset);
    start_invalidate(a);
    wait_invalidate(a, 3000);
    wait_quiet(3000);
    invalidate(a, 2000);
    if (crowded)
      for (int i = 0; i < 16; i++)
        invalidate(pool_sa(7, 64 + i), 2000);
  end
endtask

// T3, CX3 and D3: the only reference left on a refetched line comes from a replay or a later hit
task automatic model_pinned_victim(input int set_index, input bit malformed, input bit hit_holds);
  bit [23:0] a;
  int fills_a;

  pick_set(set_index);
  a = ways[0];
  hold_next[sa_slot(a)] = 1;
  if (malformed)
    send_malformed(a, 7'h01, 0);
  else begin
    read_err_mode[sa_slot(a)] = 3;
    send(a, 1, 0);
  end
  wait_held(1, 600);

  hold_next[sa_slot(a)] = hit_holds ? 0 : 1;
  send(a, 1, 0);
  wait_cycles(150);
  if (hit_holds) begin
    hold_next[sa_slot(a)] = 1;
    send(a, 1, 0);
  end
  wait_held(2, 600);
  release_one(a);
  wait_cycles(40);

  for (int i = 1; i < 4; i++)
    send(ways[i], 1, 0);
  wait_cycles(300);
  for (int i = 1; i < 4; i++)
    send(ways[i], 1, 0);
  wait_cycles(200);

  strict_pin_slot = sa_slot(a);
  fills_a = fills_of[sa_slot(a)];
  send(ways[4], 1, 0);
  wait_cycles(300);
  send(a, 1, 0);
  wait_cycles(200);
  expect_no_fill(a, fills_a, "T3 pinned line");
  start_invalidate(a);
  wait_cycles(150);
  expect_busy(1'b1, "T3 invalidate with a reference held");
  release_held(-1);
  wait_invalidate(a, 3000);
  strict_pin_slot = -1;
  wait_quiet(3000);
  clear_set(5);
endtask

// A malformed context of a resident SA pins the line like any other context. With a hit behind it, the hit
// must keep the line pinned once the malformed one is released.
task automatic model_malformed_resident(input int set_index, input bit hit_follows);
  bit [23:0] a;
  pick_set(set_index);
  a = ways[0];
  fill_ways(1);
  hold_next[sa_slot(a)] = hit_follows ? 2 : 1;
  send_malformed(a, 7'h02, 0);
  if (hit_follows) begin
    send(a, 1, 0);
    wait_held(2, 600);
    release_one(a);
  end else
    wait_held(1, 600);
  wait_cycles(40);
  touch(1, 2, 3, 3, 0);
  wait_cycles(60);
  strict_pin_slot = sa_slot(a);
  send(ways[4], 1, 0);
  wait_cycles(250);
  release_held(-1);
  wait_quiet(3000);
  strict_pin_slot = -1;
  clear_set(5);
endtask

// T4 and T5, CX5 and CX4: invalidate of an SA whose line is being evicted
task automatic model_invalidate_leaving(input int set_index, input bit dirty, input bit hold_b);
  int writes_before;

  pick_set(set_index);
  fill_ways(dirty);
  touch_inbound = !dirty;
  touch(1, 2, 3, 3, 0);
  touch_inbound = 1'b0;
  wait_quiet(2000);
  if (dirty) begin
    if (hold_b)
      b_hold = 1'b1;
    else
      aw_block = 1'b1;
  end else
    rd_hold_all = 1'b1;
  writes_before = aw_total;
  send(ways[4], 1, 0);
  wait_cycles(60);
  start_invalidate(ways[0]);
  wait_cycles(100);
  if (dirty) begin
    expect_busy(1'b1, "T4 write-back held");
    aw_block = 1'b0;
    b_hold = 1'b0;
  end
  wait_invalidate(ways[0], 3000);
  if (!dirty) begin
    if (aw_total != writes_before)
      fail("T5: invalidate of a clean leaving line wrote it back");
    send(ways[0], 0, 0);
    wait_cycles(100);
    release_reads();
    rd_hold_all = 1'b0;
  end
  wait_quiet(3000);
  clear_set(5);
endtask

// T6, CX6 and CX10: refused write-backs, caused by an invalidate or by an eviction
task automatic model_refused_writeback(input int set_index);
  bit [23:0] a;

  pick_set(set_index);
  a = ways[0];
  send(a, 1, 0);
  send(a, 1, 0);
  wait_quiet(2000);
  write_err_mode[sa_slot(a)] = 2;
  invalidate(a, 3000);
  send(a, 1, 0);
  wait_quiet(2000);

  fill_ways(1);
  touch(1, 2, 3, 3, 0);
  wait_quiet(2000);
  write_err_mode[sa_slot(a)] = 2;
  b_lat_min = 20;
  b_lat_max = 30;
  send(ways[4], 1, 0);
  wait_cycles(40);
  invalidate(ways[1], 3000);
  b_lat_min = 2;
  b_lat_max = 12;
  wait_quiet(3000);
  send(a, 1, 0);
  wait_quiet(2000);
  clear_set(5);
endtask

// T7, CX7 and CX8: the miss that marked a draining way takes that way and no other. Reads held in other sets
// keep the lowest miss entries busy, so that the waiting miss can sit in any entry.
task automatic model_drain(input int set_index, input int busy_entries);
  bit [23:0] b;
  bit [23:0] other;
  int e_fills;
  int f_fills;
  int b_fills;

  pick_set(set_index);
  b = ways[1];
  other = pool_sa(7, set_index + 40);
  for (int i = 0; i < 4; i++)
    send(pool_sa(i, set_index + 64), 1, 0);
  fill_ways(1);
  touch(1, 0, 2, 3, 1);
  wait_held(4, 600);
  if (busy_entries > 0) begin
    rd_hold_all = 1'b1;
    for (int i = 0; i < busy_entries; i++)
      send(pool_sa(9, set_index + 80 + i), 1, 0);
    wait_reads(busy_entries, 400);
    rd_hold_all = 1'b0;
  end
  e_fills = fills_of[sa_slot(ways[4])];
  send(ways[4], 1, 0);
  wait_cycles(60);
  release_reads();
  wait_cycles(100);

  // the miss waits for its marked way without taking slots from hits of other sets
  hit_burst(set_index);

  release_one(ways[0]);
  wait_cycles(150);
  expect_no_fill(ways[4], e_fills, "T7 draining way still pinned");
  b_fills = fills_of[sa_slot(b)];
  send(b, 1, 0);
  send(b, 1, 0);
  wait_cycles(60);

  // A fill in another set wakes every waiting miss. B's own miss must keep waiting for its line, although
  // way 0 is free by now.
  send(other, 1, 0);
  wait_cycles(80);
  expect_no_fill(b, b_fills, "T7 lookups of the draining SA");
  expect_no_fill(ways[4], e_fills, "T7 draining way still pinned after a wake-up");
  release_one(b);
  release_held(-1);
  wait_quiet(3000);
  expect_fills(ways[4], e_fills + 1);

  // the miss that took the marked way leaves no mark behind: a second episode in the set
  touch(0, 2, 3, 1, 1);
  wait_held(4, 600);
  f_fills = fills_of[sa_slot(ways[5])];
  send(ways[5], 1, 0);
  wait_cycles(100);
  for (int i = 0; i < 4; i++) begin
    release_one(ways[i]);
    wait_cycles(40);
  end
  wait_quiet(3000);
  expect_fills(ways[5], f_fills + 1);
  clear_set(6);
  invalidate(other, 2000);
  for (int i = 0; i < 4; i++)
    invalidate(pool_sa(i, set_index + 64), 2000);
  for (int i = 0; i < busy_entries; i++)
    invalidate(pool_sa(9, set_index + 80 + i), 2000);
endtask

// Two ways pinned and two owned by misses whose reads are held: the next miss finds no victim and no fully
// pinned set, and must take the first way that is released. It is the third miss in flight.
task automatic model_wait_victim(input int set_index);
  bit [23:0] e;
  int e_fills;
  longint freed;

  pick_set(set_index);
  e = pool_sa(4, set_index);
  fill_ways(1);
  invalidate(ways[2], 2000);
  invalidate(ways[3], 2000);
  hold_next[sa_slot(ways[0])] = 1;
  hold_next[sa_slot(ways[1])] = 1;
  send(ways[0], 1, 0);
  send(ways[1], 1, 0);
  wait_held(2, 600);
  rd_hold_all = 1'b1;
  send(ways[4], 1, 0);
  send(ways[5], 1, 0);
  wait_reads(2, 400);
  e_fills = fills_of[sa_slot(e)];
  send(e, 1, 0);
  wait_cycles(100);
  expect_no_fill(e, e_fills, "every way pinned or owned");

  freed = cycle;
  release_one(ways[1]);
  while (fills_of[sa_slot(e)] == e_fills && cycle - freed < 120)
    @(posedge clk_core);
  expect_fills(e, e_fills + 1);
  release_reads();
  rd_hold_all = 1'b0;
  release_held(-1);
  wait_quiet(3000);
  clear_set(6);
  invalidate(e, 2000);
endtask

// T8, CX9: invalidate of the SA in the draining line
task automatic model_drain_invalidate(input int set_index, input int delay);
  int writes_before;

  pick_set(set_index);
  fill_ways(1);
  touch(1, 0, 2, 3, 1);
  wait_held(4, 600);
  writes_before = aw_total;
  send(ways[4], 1, 0);
  wait_cycles(60);
  release_one(ways[1]);
  wait_cycles(delay);
  invalidate(ways[1], 3000);
  release_held(-1);
  wait_quiet(3000);
  if (aw_total != writes_before + 1)
    fail($sformatf("T8: %0d write-backs, expected exactly one", aw_total - writes_before));
  clear_set(5);
endtask

// T9, PX1: one SA at distances 1 to 3 in the pipeline, hits and misses
task automatic model_distance(input int set_index);
  bit [23:0] a;
  bit [23:0] x;
  bit [23:0] y;
  int earlier;

  a = pool_sa(0, set_index);
  x = pool_sa(0, set_index ^ 1);
  y = pool_sa(1, set_index);
  send(x, 1, 0);
  wait_quiet(2000);
  rd_lat_min = 20;
  rd_lat_max = 20;
  for (int resident = 0; resident < 2; resident++)
    for (int distance = 1; distance <= 4; distance++) begin
      if (resident) begin
        send(a, 1, 0);
        wait_quiet(2000);
      end
      earlier = fills_of[sa_slot(a)];
      send(a, 1, 0);
      if (distance == 4)
        send(y, 1, 0);
      else
        for (int k = 1; k < distance; k++)
          send(k == 1 ? x : pool_sa(1, set_index ^ 1), 1, 0);
      send(a, 1, 0);
      wait_quiet(2000);
      expect_fills(a, earlier + 1 - resident);
      invalidate(a, 2000);
    end
  rd_lat_min = 4;
  rd_lat_max = 20;
  invalidate(x, 2000);
  invalidate(y, 2000);
  invalidate(pool_sa(1, set_index ^ 1), 2000);
endtask

// T10, PX3: a lookup right behind the last replay of its SA
task automatic model_last_replay(input int set_index);
  bit [23:0] a;
  int earlier;
  a = pool_sa(0, set_index);
  for (int delay = 0; delay <= 10; delay++) begin
    earlier = fills_of[sa_slot(a)];
    rd_hold_all = 1'b1;
    send(a, 1, 0);
    wait_reads(1, 400);
    release_reads();
    rd_hold_all = 1'b0;
    wait_cycles(delay);
    send(a, 1, 0);
    wait_quiet(2000);
    expect_fills(a, earlier + 1);
    invalidate(a, 2000);
  end
endtask

// T11: installs into both halves of one key row, answered in consecutive cycles
task automatic model_key_row(input int set_index);
  bit [23:0] a;
  bit [23:0] k;
  for (int tag = 0; tag < 4; tag++) begin
    a = pool_sa(tag, set_index | 1);
    k = pool_sa(tag, set_index & ~1);
    rd_hold_all = 1'b1;
    send(a, 1, 0);
    send(k, 1, 0);
    wait_reads(2, 400);
    release_reads();
    rd_hold_all = 1'b0;
    wait_quiet(2000);
    send(a, 1, 0);
    send(k, 0, 0);
    wait_quiet(2000);
  end
endtask

// Pin counts: releases that leave references behind keep the line, and the last one frees it
task automatic model_pin_count(input int set_index);
  bit [23:0] x;
  int e_fills;
  int references [3] = '{1, 5, 6};

  pick_set(set_index);
  x = ways[0];
  foreach (references[r]) begin
    fill_ways(1);
    hold_next[sa_slot(x)] = references[r];
    for (int i = 0; i < references[r]; i++)
      send(x, 1, 0);
    wait_held(references[r], 600);
    touch(1, 2, 3, 3, 0);
    wait_cycles(40);
    for (int i = 1; i < references[r]; i++) begin
      release_one(x);
      wait_cycles(20);
    end
    strict_pin_slot = sa_slot(x);
    send(ways[4], 1, 0);
    wait_cycles(200);
    release_held(-1);
    wait_quiet(3000);
    strict_pin_slot = -1;
    clear_set(5);
  end

  // the last release unpins: a miss into a set pinned everywhere else takes the freed line
  fill_ways(1);
  touch(1, 2, 3, 0, 1);
  wait_held(4, 600);
  wait_cycles(20);
  release_one(x);
  wait_cycles(40);
  e_fills = fills_of[sa_slot(ways[4])];
  send(ways[4], 1, 0);
  wait_cycles(250);
  expect_fills(ways[4], e_fills + 1);
  release_held(-1);
  wait_quiet(3000);
  clear_set(5);
endtask

// References on 42 SAs at once, six of them on one SA, use the pin table far beyond its first entries. Every
// release must find its reference, and every SA must be free to invalidate afterwards.
task automatic model_pin_spread(input int first_set);
  bit [23:0] many;
  int count;
  many = pool_sa(8, first_set + 37);
  for (int i = 0; i < 42; i++)
    send(pool_sa(8, first_set + i), 1, 0);
  wait_quiet(3000);
  for (int i = 0; i < 42; i++) begin
    count = (i == 37) ? 6 : 1;
    hold_next[sa_slot(pool_sa(8, first_set + i))] = count;
    for (int k = 0; k < count; k++)
      send(pool_sa(8, first_set + i), 1, 0);
  end
  wait_held(47, 1000);
  for (int k = 0; k < 5; k++) begin
    release_one(many);
    wait_cycles(10);
  end
  release_held(-1);
  wait_quiet(3000);
  check_counters(-1);
  for (int i = 0; i < 42; i++)
    invalidate(pool_sa(8, first_set + i), 2000);
endtask

// Hits of one set in consecutive cycles must each update the pseudo-LRU tree. Touching ways 1, 0, 2 and 3
// back to back leaves the tree on way 1, so the next miss evicts B and A still hits.
task automatic model_plru_burst(input int set_index);
  int a_fills;
  int c_fills;

  pick_set(set_index);
  fill_ways(1);
  for (int round = 0; round < 2; round++) begin
    send(ways[1], 1, 0);
    send(ways[0], 1, 0);
    send(ways[2], 1, 0);
    send(ways[3], 1, 0);
    wait_quiet(2000);
    a_fills = fills_of[sa_slot(ways[0])];
    send(ways[4 + round], 1, 0);
    wait_quiet(2000);
    send(ways[0], 1, 0);
    wait_quiet(2000);
    expect_no_fill(ways[0], a_fills, "pseudo-LRU after back-to-back hits");
    if (round == 0) begin
      invalidate(ways[4], 2000);
      send(ways[1], 1, 0);
      wait_quiet(2000);
    end
  end
  clear_set(6);

  // two hits in consecutive cycles, ways 0 and 2, and neither may be the next victim
  fill_ways(1);
  send(ways[0], 1, 0);
  send(ways[2], 1, 0);
  wait_quiet(2000);
  a_fills = fills_of[sa_slot(ways[0])];
  c_fills = fills_of[sa_slot(ways[2])];
  send(ways[4], 1, 0);
  wait_quiet(2000);
  send(ways[0], 1, 0);
  send(ways[2], 1, 0);
  wait_quiet(2000);
  expect_no_fill(ways[0], a_fills, "pseudo-LRU after hits of ways 0 and 2");
  expect_no_fill(ways[2], c_fills, "pseudo-LRU after hits of ways 0 and 2");
  clear_set(5);
endtask

// dirty victims of several sets queue their write-backs behind a held AW channel
task automatic model_writeback_queue(input int set_index);
  for (int s = 0; s < 4; s++) begin
    pick_set(set_index + s);
    fill_ways(1);
  end
  aw_block = 1'b1;
  for (int s = 0; s < 4; s++)
    send(pool_sa(3, set_index + s), 1, 0);
  wait_cycles(150);
  aw_block = 1'b0;
  wait_quiet(3000);
  for (int s = 0; s < 4; s++) begin
    pick_set(set_index + s);
    clear_set(5);
  end
endtask

// The same cases once more after a core reset in mid-traffic. test_mode is held high through that reset,
// which the test pins allow, to use the bypass of the reset synchronizers.
int retest_sets [3] = '{5, 18, 28};

task automatic model_after_reset();
  random_traffic(300, 8, 6, 75, 40, 10);
  wait_cycles(rnd_range(100, 200));
  test_mode = 1'b1;
  #(core_period_ns * rnd(1000) / 1000.0 + 0.01);
  core_reset_pulse(min_reset_ns() + rnd(2000) / 1000.0);
  test_mode = 1'b0;
  after_core_reset(1'b1);
  wait_quiet(10000);

  // lookups still queued at the reset went in afterwards, so empty the sets used again
  foreach (retest_sets[i]) begin
    pick_set(retest_sets[i]);
    clear_set(6);
  end
endtask

task automatic test_model();
  watchdog_ns = 400000.0;
  axi_defaults();
  power_on(random_base(), random_attr());

  note("T1 second miss into an owned way");
  model_owned_victim(5);
  note("T2 invalidate passing a lookup");
  model_invalidate_race(8, 1'b0);
  model_invalidate_race(9, 1'b1);
  note("T3 fill_error or malformed context, then a refetch");
  for (int variant = 0; variant < 4; variant++)
    model_pinned_victim(10 + variant, variant[0], variant[1]);
  model_malformed_resident(34, 1'b1);
  model_malformed_resident(36, 1'b0);
  note("T4 T5 invalidate of a leaving line");
  model_invalidate_leaving(14, 1'b1, 1'b0);
  model_invalidate_leaving(15, 1'b1, 1'b1);
  model_invalidate_leaving(16, 1'b0, 1'b0);
  note("T6 refused write-backs");
  model_refused_writeback(17);
  note("T7 fully pinned set and its draining way");
  model_drain(18, 0);
  note("miss waiting for a way that is pinned or owned");
  model_wait_victim(38);
  note("T8 invalidate of the draining line");
  model_drain_invalidate(19, 0);
  model_drain_invalidate(20, 4);
  note("T9 one SA at distances 1 to 3");
  model_distance(22);
  note("T10 lookup behind the last replay");
  model_last_replay(24);
  note("T11 both halves of a key row");
  model_key_row(26);
  note("pin counts");
  model_pin_count(28);
  model_pin_spread(40);
  note("pseudo-LRU after back-to-back hits, queued write-backs");
  model_plru_burst(30);
  model_writeback_queue(32);

  note("core reset in mid-traffic, then T1 and T7 again");
  model_after_reset();
  model_owned_victim(5);
  model_drain(18, 13);
  check_counters(-1);
endtask
