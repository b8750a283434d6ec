// Tests, one task per +test=NAME

// helpers

task automatic expect_fills(input bit [23:0] sa, input int count);
  if (fills_of[sa_slot(sa)] != count)
    fail($sformatf("record of SA %06h read %0d times, expected %0d", sa, fills_of[sa_slot(sa)], count));
endtask

task automatic wait_held(input int count, input int limit);
  longint start;
  start = cycle;
  while (held_count(-1) < count && cycle - start < longint'(limit))
    @(posedge clk_core);
  if (held_count(-1) < count)
    fail($sformatf("only %0d of %0d held contexts arrived in %0d cycles", held_count(-1), count, limit));
endtask

task automatic wait_reads(input int count, input int limit);
  longint start;
  start = cycle;
  while (rd_count < count && cycle - start < longint'(limit))
    @(posedge clk_core);
  if (rd_count < count)
    fail($sformatf("only %0d of %0d reads issued in %0d cycles", rd_count, count, limit));
endtask

// a context of the SA within the limit after its lookup
task automatic expect_bounded(input bit [23:0] sa, input longint since, input int limit);
  if (sa_last_context[sa_slot(sa)] < since || sa_last_context[sa_slot(sa)] - since > longint'(limit))
    fail($sformatf("SA %06h: no context within %0d cycles of cycle %0d", sa, limit, since));
endtask

// write INVALIDATE, then read it until busy clears; the line must be gone afterwards
task automatic start_invalidate(input bit [23:0] sa);
  reg_write(R_INVALIDATE, {8'd0, sa});
endtask

task automatic wait_invalidate(input bit [23:0] sa, input int limit);
  bit [31:0] data;
  longint start;
  int slot;
  slot = sa_slot(sa);
  start = cycle;
  forever begin
    reg_read(R_INVALIDATE, data);
    if (data[23:0] != sa || data[30:24] != 0)
      fail($sformatf("INVALIDATE reads %08h during an invalidate of %06h", data, sa));
    if (!data[31])
      break;
    if (cycle - start > longint'(limit)) begin
      fail($sformatf("invalidate of SA %06h still busy after %0d cycles", sa, limit));
      break;
    end
  end
  if (slot >= 0) begin
    if (wb_open[slot] != 0)
      fail($sformatf("invalidate of SA %06h done before its write response", sa));
    if (sa_unreleased[slot] != 0 || sa_waiting[slot] != 0)
      fail($sformatf("invalidate of SA %06h done with lookups or references left", sa));
    if (mem_seq(slot) != sb_seq[slot])
      fail($sformatf("invalidate of SA %06h done with %016h in memory, the cache had reached %016h", sa, mem_seq(slot),
                     sb_seq[slot]));
    sb_filled[slot] = 1'b0;
  end
  reg_read(R_STATUS, data);
  if (data[1])
    fail("STATUS.INVALIDATE_BUSY set after the invalidate finished");
endtask

task automatic invalidate(input bit [23:0] sa, input int limit);
  start_invalidate(sa);
  wait_invalidate(sa, limit);
endtask

// software changes a record while the SA is not cached
task automatic rewrite_record(input int slot, input bit [255:0] record);
  mem_rec[slot] = record;
  sb_seq[slot] = record[191:128];
  sb_fill_seq[slot] = record[191:128];
  shadow_seq[slot] = record[191:128];
endtask

task automatic set_seq(input int slot, input bit [63:0] number);
  bit [255:0] record;
  record = mem_rec[slot];
  record[191:128] = number;
  rewrite_record(slot, record);
endtask

task automatic axi_defaults();
  rd_hold_all = 1'b0;
  rd_lat_min = 4;
  rd_lat_max = 20;
  r_valid_pct = 100;
  ar_ready_pct = 100;
  ar_block = 1'b0;
  aw_ready_pct = 100;
  w_ready_pct = 100;
  aw_block = 1'b0;
  w_block = 1'b0;
  b_hold = 1'b0;
  b_lat_min = 2;
  b_lat_max = 12;
  ctx_ready_pct = 100;
  ctx_hold = 1'b0;
  ctx_period = 0;
  rel_delay_min = 1;
  rel_delay_max = 8;
  rel_hold_all = 1'b0;
endtask

task automatic axi_busy_settings();
  rd_lat_min = 2;
  rd_lat_max = 60;
  r_valid_pct = 70;
  ar_ready_pct = 70;
  aw_ready_pct = 60;
  w_ready_pct = 60;
  b_lat_min = 1;
  b_lat_max = 30;
  exokay_pct = 20;
endtask

// random traffic over hot SAs (tags 0-1 of the first hot_sets sets) and cold ones (any set, more tags)
int excluded_slot = -1;
int malformed_pct = 0;

task automatic random_traffic(input int count, input int hot_sets, input int cold_tags, input int out_pct,
                              input int miss_pct, input int gap_pct);
  bit [23:0] sa;
  int gap;
  for (int i = 0; i < count; i++) begin
    do begin
      if (chance(miss_pct))
        sa = pool_sa(2 + int'(rnd(cold_tags)), int'(rnd(SETS)));
      else
        sa = pool_sa(int'(rnd(2)), int'(rnd(hot_sets)));
    end while (sa_slot(sa) == excluded_slot);
    gap = chance(gap_pct) ? rnd_range(1, 4) : 0;
    if (chance(malformed_pct) && read_err_mode[sa_slot(sa)] == 0 && write_err_mode[sa_slot(sa)] == 0)
      send_malformed(sa, 7'(rnd_range(1, 127)), gap);
    else
      send(sa, chance(out_pct), gap);
  end
endtask

// smoke: reset values, register map, ERROR responses, first misses and hits

task automatic test_smoke();
  bit [31:0] pattern;
  bit [23:0] sa;
  bit [23:0] example;
  bit [255:0] record;
  bit [11:0] bad_offsets [10];
  bit [11:0] rw_offsets [4];
  bit [31:0] inject_kept;

  watchdog_ns = 60000.0;
  axi_defaults();

  // fabric up first; ID and CONFIG answer with no wait state while the core is in reset
  repeat (3)
    @(posedge clk_fabric);
  reset_checks = 1'b1;
  #(min_reset_ns());
  rst_fabric_n = 1'b1;
  reg_expect(R_ID, id_value());
  if (ahb_waits != 0)
    fail($sformatf("ID read with %0d wait states", ahb_waits));
  reg_expect(R_CONFIG, CONFIG_VALUE);
  if (ahb_waits != 0)
    fail($sformatf("CONFIG read with %0d wait states", ahb_waits));
  reg_expect_error(1'b0, R_STATUS, 3'd2, 0);
  reg_expect_error(1'b1, R_CTRL, 3'd2, 1);
  reg_expect_error(1'b0, R_COUNTERS, 3'd2, 0);
  rst_core_n = 1'b1;
  wait_cycles(8);
  reg_expect_error(1'b0, R_BASE_LO, 3'd2, 0);
  wait_sweep();
  check_core_reset_values();

  // nothing is accepted while CTRL.ENABLE is 0
  sa = pool_sa(0, 1);
  send(sa, 1, 0);
  wait_cycles(60);
  if (exp_counter[C_LOOKUPS] != 0)
    fail("lookup accepted before CTRL.ENABLE was set");

  // read-write registers keep exactly their fields; a refused ERR_INJECT write keeps the old value
  rw_offsets[0] = R_BASE_LO;
  rw_offsets[1] = R_BASE_HI;
  rw_offsets[2] = R_AXI_ATTR;
  rw_offsets[3] = R_ERR_INJECT;
  inject_kept = 32'd0;
  for (int r = 0; r < 4; r++)
    for (int p = 0; p < 4; p++) begin
      case (p)
        0: pattern = 32'hFFFF_FFFF;
        1: pattern = 32'h5555_5555;
        2: pattern = 32'hAAAA_AAAA;
        default: pattern = rand32();
      endcase
      if (rw_offsets[r] == R_ERR_INJECT && inject_refused(pattern)) begin
        reg_expect_error(1'b1, R_ERR_INJECT, 3'd2, pattern);
        reg_expect(R_ERR_INJECT, inject_kept);
      end else begin
        reg_write(rw_offsets[r], pattern);
        reg_expect(rw_offsets[r], pattern & reg_mask(rw_offsets[r]));
        if (rw_offsets[r] == R_ERR_INJECT)
          inject_kept = pattern & reg_mask(R_ERR_INJECT);
      end
    end
  reg_write(R_ERR_INJECT, 32'd0);

  // ERROR responses, which change nothing
  bad_offsets[0] = 12'h01C;
  bad_offsets[1] = 12'h028;
  bad_offsets[2] = 12'h02C;
  bad_offsets[3] = 12'h03C;
  bad_offsets[4] = 12'h070;
  bad_offsets[5] = 12'h07C;
  bad_offsets[6] = 12'h080;
  bad_offsets[7] = 12'h400;
  bad_offsets[8] = 12'hFFC;
  bad_offsets[9] = 12'h012;
  for (int i = 0; i < 10; i++) begin
    reg_expect_error(1'b0, bad_offsets[i], 3'd2, 0);
    reg_expect_error(1'b1, bad_offsets[i], 3'd2, rand32());
  end
  for (int size = 0; size < 8; size++)
    if (size != 2) begin
      reg_expect_error(1'b0, R_ID, 3'(size), 0);
      reg_expect_error(1'b0, R_STATUS, 3'(size), 0);
      reg_expect_error(1'b1, R_BASE_HI, 3'(size), 32'h0000_00A5);
    end
  reg_expect_error(1'b1, R_ID, 3'd2, 32'h1234_5678);
  reg_expect_error(1'b1, R_CONFIG, 3'd2, 32'h1234_5678);
  reg_expect_error(1'b1, R_STATUS, 3'd2, 32'hFFFF_FFFF);
  reg_expect(R_ID, id_value());
  reg_expect(R_CONFIG, CONFIG_VALUE);
  reg_expect(R_BASE_HI, base_cur[39:32]);
  unselected_write(R_BASE_LO, 32'hFFFF_FFE0);
  reg_expect(R_BASE_LO, base_cur[31:0]);

  // the waiting lookup goes once the block is configured
  configure(random_base(), random_attr());
  wait_quiet(2000);
  expect_fills(sa, 1);

  // an isolated hit takes exactly 5 cycles
  send(sa, 0, 0);
  wait_quiet(2000);
  if (last_latency != 5)
    fail($sformatf("isolated hit took %0d cycles, the specification gives 5", last_latency));
  expect_fills(sa, 1);

  // worked examples of the initial counter block
  example = 24'h000345;
  record = mem_rec[sa_slot(example)];
  record[191:128] = 64'h0000_0001_FFFF_FFFE;
  record[223:192] = 32'hCAFE_F00D;
  record[232] = 1'b1;
  rewrite_record(sa_slot(example), record);
  push_lookup(make_lookup(example, 32'h1234, 1'b1, 7'd0), 0, -1);
  push_lookup(make_lookup(example, 32'h1235, 1'b1, 7'd0), 0, -1);
  wait_quiet(2000);
  if ({last_context[sa_slot(example)][223:128], last_context[sa_slot(example)][224], 31'd0} !=
      128'hCAFEF00D_00000002_00000000_80000000)
    fail($sformatf("T1 of the worked example is %h", {last_context[sa_slot(example)][223:128],
                                                        last_context[sa_slot(example)][224], 31'd0}));
  example = pool_sa(5, 70);
  set_seq(sa_slot(example), 64'h0000_0001_FFFF_FFF0);
  push_lookup(make_lookup(example, 32'h0000_0000, 1'b0, 7'd0), 0, -1);
  wait_quiet(2000);
  if (last_context[sa_slot(example)][191:128] != 64'h0000_0002_0000_0000)
    fail("inbound worked example not extended to 0000000200000000");
  example = pool_sa(5, 71);
  set_seq(sa_slot(example), 64'h0000_0001_0000_0010);
  push_lookup(make_lookup(example, 32'hFFFF_FFF0, 1'b0, 7'd0), 0, -1);
  push_lookup(make_lookup(example, 32'h0000_0020, 1'b0, 7'd0), 0, -1);
  push_lookup(make_lookup(example, 32'h0000_0021, 1'b1, 7'd0), 0, -1);
  wait_quiet(2000);
  if (last_context[sa_slot(example)][191:128] != 64'h0000_0001_0000_0021)
    fail("inbound example did not raise the stored number to 0000000100000020");

  // a few misses and hits in both directions, then the counters
  for (int i = 0; i < 24; i++)
    send(pool_sa(i % 3, 8 + i % 5), 2, int'(rnd(3)));
  send_malformed(pool_sa(0, 8), 7'h40, 0);
  wait_quiet(4000);
  check_counters(-1);
  clear_counters();
  check_counters(0);

  // one stray release, then CTRL.ENABLE cleared holds lookups back
  push_stray(24'h0BEEF0);
  wait_quiet(500);
  reg_write(R_CTRL, 32'hFFFF_FFFE);
  reg_expect(R_CTRL, 32'd0);
  send(pool_sa(0, 8), 1, 0);
  wait_cycles(60);
  if (exp_counter[C_LOOKUPS] != 0)
    fail("lookup accepted after CTRL.ENABLE was cleared");
  reg_write(R_CTRL, 32'hFFFF_FFFF);
  reg_expect(R_CTRL, 32'd1);
  wait_quiet(1000);
  check_counters(0);
endtask

// random: a long random stimulus from the reference model, checked against its expected contexts

task automatic test_random();
  bit [63:0] params [0:255];
  string prefix;
  int errors;

  watchdog_ns = 150000.0;
  if (!$value$plusargs("case=%s", prefix))
    prefix = "tests/cases/random";
  for (int i = 0; i < 256; i++)
    params[i] = '1;
  for (int i = 0; i < FILE_MAX; i++)
    case_line[i] = '1;
  $readmemh({prefix, "_params.hex"}, params);
  $readmemh({prefix, "_lookups.hex"}, case_line);
  case_count = int'(params[1]);
  errors = int'(params[2]);
  if (params[0] == '1 || case_count <= 0 || case_count > FILE_MAX || errors > 200) begin
    fail($sformatf("case files %s_*.hex missing or unreadable", prefix));
    return;
  end
  if (case_line[case_count - 1] == '1 || case_line[case_count] != '1) begin
    fail($sformatf("%s_lookups.hex does not hold exactly %0d lookups", prefix, case_count));
    return;
  end
  table_seed = params[0];
  for (int s = 0; s < SLOTS; s++) begin
    mem_rec[s] = base_record(slot_sa(s));
    rewrite_record(s, mem_rec[s]);
  end
  for (int i = 0; i < errors; i++)
    read_err_mode[sa_slot(params[3 + i][23:0])] = 1 + i % 2;

  axi_defaults();
  axi_busy_settings();
  ctx_ready_pct = 85;
  rel_delay_min = 1;
  rel_delay_max = 70;
  power_on(random_base(), random_attr());

  for (int i = 0; i < case_count; i++)
    push_lookup(case_line[i][63:0], chance(20) ? rnd_range(1, 5) : 0, i);

  // bursts of backpressure while the stimulus runs
  while (lq_head != lq_tail) begin
    wait_cycles(rnd_range(200, 600));
    case (rnd(4))
      0: begin
        ctx_hold = 1'b1;
        wait_cycles(rnd_range(20, 60));
        ctx_hold = 1'b0;
      end
      1: begin
        rel_hold_all = 1'b1;
        wait_cycles(rnd_range(40, 120));
        rel_hold_all = 1'b0;
        release_held(-1);
      end
      2: push_stray(24'hBEEF00 + 24'(rnd(200)));
      default: begin
        rd_hold_all = 1'b1;
        wait_cycles(rnd_range(40, 150));
        rd_hold_all = 1'b0;
        release_reads();
      end
    endcase
  end
  wait_quiet(20000);
  if (context_total != case_count)
    fail($sformatf("%0d contexts for the %0d lookups of the case", context_total, case_count));
  check_counters(-1);
endtask

// order: one SA or one set at distances 1 to 3, merges, and installs to sets 2k and 2k+1

task automatic test_order();
  bit [23:0] a;
  bit [23:0] b;
  bit [23:0] filler [3];
  bit [23:0] hot [8];
  int set_index;
  int pair;
  int direction;

  watchdog_ns = 150000.0;
  axi_defaults();
  power_on(random_base(), random_attr());

  // installs to sets 2k and 2k+1 of one way back to back, after 0 to 4 ways of both sets were filled
  for (int filled = 0; filled <= 4; filled++)
    for (int offset = 0; offset < 4; offset++) begin
      pair = 2 * (filled * 4 + offset);
      for (int w = 0; w < filled; w++) begin
        send(pool_sa(w, pair), 2, 0);
        send(pool_sa(w, pair + 1), 2, 0);
      end
      wait_quiet(3000);
      rd_hold_all = 1'b1;
      for (int k = 0; k < 3; k++) begin
        send(pool_sa(8, pair), 2, 0);
        send(pool_sa(8, pair + 1), 2, 0);
      end
      if (offset >= 2) begin
        send(pool_sa(9, pair), 1, 0);
        send(pool_sa(9, pair + 1), 1, 0);
      end
      wait_reads(offset >= 2 ? 4 : 2, 400);
      release_reads();
      rd_hold_all = 1'b0;
      // lookups of every SA of both sets land around the installs
      for (int w = 0; w < filled; w++) begin
        send(pool_sa(w, pair + (w % 2)), 2, w == 0 ? offset : 0);
        send(pool_sa(w, pair + 1 - (w % 2)), 2, 0);
      end
      send(pool_sa(8, pair), 2, 0);
      send(pool_sa(8, pair + 1), 2, 0);
      wait_quiet(3000);
      for (int w = 0; w < filled; w++) begin
        send(pool_sa(w, pair), 2, 0);
        send(pool_sa(w, pair + 1), 2, 0);
      end
      send(pool_sa(8, pair), 2, 0);
      send(pool_sa(8, pair + 1), 2, 0);
      wait_quiet(3000);
      if (filled + (offset >= 2 ? 2 : 1) <= 4) begin
        expect_fills(pool_sa(8, pair), 1);
        expect_fills(pool_sa(8, pair + 1), 1);
      end
    end

  // same SA at distances 1, 2 and 3 with fillers of other sets or of the same set
  for (int i = 0; i < 3; i++) begin
    filler[i] = pool_sa(0, 100 + i);
    send(filler[i], 1, 0);
  end
  wait_quiet(2000);
  set_index = 40;
  for (int distance = 1; distance <= 3; distance++)
    for (int hit = 0; hit < 2; hit++)
      for (direction = 0; direction < 3; direction++)
        for (int same_set = 0; same_set < 2; same_set++) begin
          a = pool_sa(0, set_index);
          b = pool_sa(1, set_index);
          rd_lat_min = (distance == 2) ? 0 : 3;
          rd_lat_max = (distance == 2) ? 2 : 30;
          if (hit) begin
            send(a, 1, 0);
            if (same_set)
              send(b, 1, 0);
            wait_quiet(2000);
          end
          for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
            send(a, direction, 0);
            for (int f = 0; f < distance - 1; f++)
              send(same_set ? b : filler[f], 2, 0);
          end
          send_kind(a, 0, 2, 0);
          send_kind(a, 0, 3, 0);
          send_kind(a, 1, 0, 0);
          send_kind(a, 0, 5, 0);
          send_kind(a, 0, 4, 0);
          wait_quiet(3000);
          expect_fills(a, 1);
          set_index++;
        end
  axi_defaults();

  // two misses of one set at distances 1 to 3, then four misses filling an empty set
  for (int distance = 1; distance <= 3; distance++) begin
    a = pool_sa(2, 80 + distance);
    b = pool_sa(3, 80 + distance);
    send(a, 1, 0);
    for (int f = 0; f < distance - 1; f++)
      send(filler[f], 0, 0);
    send(b, 1, 0);
    wait_quiet(2000);
    send(a, 1, 0);
    send(b, 1, 0);
    wait_quiet(2000);
    expect_fills(a, 1);
    expect_fills(b, 1);
  end
  for (int w = 0; w < 4; w++)
    send(pool_sa(4 + w, 90), 1, 0);
  wait_quiet(2000);
  for (int w = 0; w < 4; w++)
    send(pool_sa(4 + w, 90), 0, 0);
  wait_quiet(2000);
  for (int w = 0; w < 4; w++)
    expect_fills(pool_sa(4 + w, 90), 1);

  // the two ways used last are not the next victim of a full set, whatever ways the SAs hold
  for (int order_case = 0; order_case < 12; order_case++) begin
    set_index = 110 + order_case;
    a = pool_sa(order_case / 3, set_index);
    b = pool_sa((order_case / 3 + 1 + order_case % 3) % 4, set_index);
    for (int v = 0; v < 4; v++)
      send(pool_sa(v, set_index), 0, 0);
    wait_quiet(2000);
    send(a, 1, 0);
    wait_quiet(2000);
    send(b, 1, 0);
    wait_quiet(2000);
    send(pool_sa(4, set_index), 1, 0);
    wait_quiet(2000);
    send(a, 0, 0);
    send(b, 0, 0);
    wait_quiet(2000);
    expect_fills(a, 1);
    expect_fills(b, 1);
  end

  // merges: three lookups of one SA and two of another while their reads are held
  wait_quiet(2000);
  clear_counters();
  rd_hold_all = 1'b1;
  a = pool_sa(6, 95);
  b = pool_sa(6, 96);
  send(a, 1, 0);
  send(a, 0, 0);
  send(a, 1, 0);
  send(b, 1, 5);
  send(b, 1, 3);
  wait_reads(2, 400);
  wait_cycles(20);
  release_reads();
  rd_hold_all = 1'b0;
  wait_quiet(2000);
  check_counters(3);

  // lookups of one SA that arrive while its fill is installed and replayed
  for (int offset = 0; offset < 10; offset++) begin
    a = pool_sa(7, 96 + offset);
    rd_hold_all = 1'b1;
    send(a, 1, 0);
    send(a, 1, 0);
    send(a, 0, 0);
    wait_reads(1, 400);
    wait_cycles(10);
    release_reads();
    rd_hold_all = 1'b0;
    for (int k = 0; k < 6; k++)
      send(a, 2, k == 0 ? offset : int'(rnd(2)));
    wait_quiet(2000);
    expect_fills(a, 1);
  end

  // One more lookup of an SA while its list replays into a full output queue. context_ready is low until the
  // read returns and then high in one cycle of three, so replays and the new lookup share the slots.
  for (int i = 0; i < 8; i++) begin
    hot[i] = pool_sa(0, 100 + i);
    send(hot[i], 1, 0);
  end
  wait_quiet(2000);
  for (int variant = 0; variant < 24; variant++) begin
    a = pool_sa(1 + variant % 4, 122 + variant / 4);
    rd_hold_all = 1'b1;
    for (int k = 0; k < (variant < 12 ? 3 : 5); k++)
      send(a, 1, 0);
    wait_reads(1, 400);
    ctx_hold = 1'b1;
    for (int k = 0; k < (variant % 12 < 6 ? 7 : 6); k++)
      send(hot[k], 1, 0);
    wait_cycles(30);
    ctx_period = 3;
    ctx_phase = cycle;
    ctx_hold = 1'b0;
    release_reads();
    rd_hold_all = 1'b0;
    send(a, 1, variant % 6);
    wait_quiet(2000);
    ctx_period = 0;
    expect_fills(a, 1);
  end
  check_counters(-1);
endtask

// overflow: 16 misses outstanding, the overflow list, packets in flight and the output queue

task automatic test_overflow();
  bit [23:0] hits [24];
  bit [31:0] data;
  int lookups_before;
  int waiting;
  int released;

  watchdog_ns = 150000.0;
  axi_defaults();
  power_on(random_base(), random_attr());
  for (int i = 0; i < 24; i++) begin
    hits[i] = pool_sa(0, i);
    send(hits[i], 1, 0);
  end
  wait_quiet(3000);

  // hits keep flowing at full rate with 16 misses outstanding
  rd_hold_all = 1'b1;
  for (int i = 0; i < 16; i++) begin
    send(pool_sa(1, 40 + i), 1, 0);
    send(hits[i], 2, 0);
  end
  for (int i = 0; i < 200; i++)
    send(hits[rnd(24)], 2, 0);
  wait_sent(2000);
  wait_cycles(40);
  if (pend_total != 16)
    fail($sformatf("%0d lookups waiting with 16 misses outstanding, expected only the 16 misses", pend_total));
  reg_read(R_STATUS, data);
  if (data[15:8] != 16 || data[31:24] != 8'(in_flight) || data[7:0] != 8'h01)
    fail($sformatf("STATUS reads %08h with 16 misses outstanding and %0d packets in flight", data, in_flight));
  release_reads();
  rd_hold_all = 1'b0;
  wait_quiet(3000);

  // 24 distinct misses back to back, a hit after each; from the 17th on, everything waits in the overflow list
  clear_counters();
  rd_hold_all = 1'b1;
  for (int i = 0; i < 24; i++) begin
    send(pool_sa(2, 60 + i), 1, 0);
    send(hits[i], 2, 0);
  end
  // older lookups of these SAs wait in the overflow list, so none of them may hit ahead
  send(pool_sa(2, 60), 1, 0);
  send(pool_sa(2, 79), 0, 0);
  send(hits[20], 1, 0);
  send(hits[23], 0, 0);
  wait_sent(2000);
  wait_cycles(60);
  waiting = 16 + 2 * 8 + 4;
  if (pend_total != waiting)
    fail($sformatf("%0d lookups waiting behind the overflow list, expected %0d", pend_total, waiting));
  reg_read(R_STATUS, data);
  if (data[15:8] != 16)
    fail($sformatf("STATUS shows %0d miss entries in use, expected 16", data[15:8]));
  rd_lat_min = 0;
  rd_lat_max = 40;
  for (int i = 0; i < RD; i++)
    if (rd_used[i]) begin
      rd_held[i] = 1'b0;
      rd_due[i] = cycle + longint'(rnd(40));
    end
  rd_hold_all = 1'b0;
  wait_quiet(4000);
  check_counters(-1);
  reg_read(R_COUNTERS + 12'(4 * C_MERGES), data);
  if (data < 18)
    fail($sformatf("MERGES reads %0d, at least 18 lookups joined a list", data));

  // misses crowding four sets, so that victims wait and write-backs run
  axi_busy_settings();
  for (int i = 0; i < 96; i++)
    send(pool_sa(3 + int'(rnd(7)), 100 + int'(rnd(4))), chance(80), 0);
  wait_quiet(8000);
  axi_defaults();

  // no more than PIN_DEPTH packets in flight
  clear_counters();
  rel_hold_all = 1'b1;
  for (int i = 0; i < 80; i++)
    send(hits[i % 24], 2, 0);
  wait_cycles(300);
  if (exp_counter[C_LOOKUPS] != PIN_DEPTH)
    fail($sformatf("%0d lookups accepted with every release held, expected %0d", exp_counter[C_LOOKUPS], PIN_DEPTH));
  reg_read(R_STATUS, data);
  if (data[31:24] != 8'(PIN_DEPTH))
    fail($sformatf("STATUS shows %0d packets in flight, expected %0d", data[31:24], PIN_DEPTH));
  if (lookup_ready)
    fail("lookup_ready high with PIN_DEPTH packets in flight");
  released = 0;
  for (int i = 0; i < ENG && released == 0; i++)
    if (eng_used[i] && eng_held[i]) begin
      eng_held[i] = 1'b0;
      eng_due[i] = cycle;
      released = 1;
    end
  wait_cycles(40);
  if (exp_counter[C_LOOKUPS] != PIN_DEPTH + 1)
    fail($sformatf("%0d lookups accepted after one release, expected %0d", exp_counter[C_LOOKUPS], PIN_DEPTH + 1));
  rel_hold_all = 1'b0;
  release_held(-1);
  wait_quiet(3000);

  // PIN_DEPTH packets made of waiting misses and held hits
  rel_hold_all = 1'b1;
  rd_hold_all = 1'b1;
  lookups_before = exp_counter[C_LOOKUPS];
  for (int i = 0; i < 16; i++)
    send(pool_sa(4, 40 + i), 1, 0);
  for (int i = 0; i < 60; i++)
    send(hits[i % 24], 2, 0);
  wait_cycles(300);
  if (exp_counter[C_LOOKUPS] - lookups_before != PIN_DEPTH)
    fail($sformatf("%0d lookups accepted with misses waiting and releases held, expected %0d",
                   exp_counter[C_LOOKUPS] - lookups_before, PIN_DEPTH));
  release_reads();
  rd_hold_all = 1'b0;
  wait_cycles(100);
  rel_hold_all = 1'b0;
  release_held(-1);
  wait_quiet(3000);

  // context_ready low: the output queue fills, lookup_ready falls, nothing is lost
  lookups_before = exp_counter[C_LOOKUPS];
  ctx_hold = 1'b1;
  for (int i = 0; i < 40; i++)
    send(hits[i % 24], 2, 0);
  wait_cycles(100);
  if (exp_counter[C_LOOKUPS] - lookups_before == 0 || exp_counter[C_LOOKUPS] - lookups_before > 16)
    fail($sformatf("%0d lookups accepted with context_ready low", exp_counter[C_LOOKUPS] - lookups_before));
  if (lookup_ready)
    fail("lookup_ready high with context_ready held low");
  ctx_hold = 1'b0;
  wait_quiet(3000);
  ctx_ready_pct = 30;
  for (int i = 0; i < 300; i++)
    send(hits[rnd(24)], 2, 0);
  wait_quiet(5000);
  ctx_ready_pct = 100;
  check_counters(-1);
endtask

// victim: the victim's SA during its write-back, continuity across evictions, the fully pinned set

task automatic test_victim();
  bit [23:0] a;
  bit [23:0] b;
  bit [23:0] f;
  bit [23:0] x;
  bit [23:0] pinned [3];
  bit [23:0] hot [4];
  bit [23:0] filler [3];
  longint since;
  int set_index;
  int entry;

  watchdog_ns = 200000.0;
  axi_defaults();
  power_on(random_base(), random_attr());
  for (int i = 0; i < 3; i++) begin
    filler[i] = pool_sa(0, 120 + i);
    send(filler[i], 1, 0);
  end
  wait_quiet(2000);

  // lookups of a dirty victim's SA while its write-back waits on AW or on B
  set_index = 0;
  for (int variant = 0; variant < 2; variant++)
    for (int distance = 1; distance <= 3; distance++)
      for (int hit_first = 0; hit_first < 2; hit_first++) begin
        a = pool_sa(0, set_index);
        b = pool_sa(4, set_index);
        send(a, 1, 0);
        send(a, 1, 0);
        for (int i = 0; i < 3; i++) begin
          pinned[i] = pool_sa(1 + i, set_index);
          send(pinned[i], 1, 0);
        end
        wait_quiet(2000);
        for (int i = 0; i < 3; i++) begin
          hold_next[sa_slot(pinned[i])] = 1;
          send(pinned[i], 1, 0);
        end
        wait_held(3, 500);
        if (variant == 0)
          aw_block = 1'b1;
        else
          b_hold = 1'b1;
        if (hit_first) begin
          send(a, 1, 0);
          for (int k = 0; k < distance - 1; k++)
            send(filler[k], 1, 0);
          send(b, 1, 0);
          send(a, 1, 0);
        end else begin
          send(b, 1, 0);
          for (int k = 0; k < distance - 1; k++)
            send(filler[k], 1, 0);
          for (int k = 0; k < 4; k++)
            send(a, 1, 0);
          wait_cycles(80);
          if (sa_waiting[sa_slot(a)] != 4)
            fail($sformatf("SA %06h: %0d of 4 lookups wait for the write-back of its line", a,
                           sa_waiting[sa_slot(a)]));
        end
        wait_cycles(80);
        aw_block = 1'b0;
        b_hold = 1'b0;
        wait_cycles(60);
        release_held(-1);
        wait_quiet(3000);
        send(a, 1, 0);
        send(a, 0, 0);
        wait_quiet(2000);
        set_index++;
      end

  // sequence numbers continue through many evictions and refetches of six SAs in one set
  axi_busy_settings();
  for (int i = 0; i < 300; i++)
    send(pool_sa(i % 6, 30), chance(75), chance(30) ? rnd_range(1, 6) : 0);
  wait_quiet(10000);
  axi_defaults();

  // four hot SAs keep one set fully pinned; a fifth SA's miss completes within a bound
  for (int round = 0; round < 2; round++) begin
    for (int i = 0; i < 4; i++) begin
      hot[i] = pool_sa(i, 40 + round);
      send(hot[i], 1, 0);
    end
    f = pool_sa(4, 40 + round);
    wait_quiet(2000);
    rel_delay_min = 30;
    rel_delay_max = 60;
    for (int i = 0; i < 160; i++)
      send(hot[i % 4], round == 0 ? 1'b1 : 2, 0);
    send(f, 1, 0);
    for (int i = 0; i < 400; i++)
      send(hot[i % 4], round == 0 ? 1'b1 : 2, 0);
    while (sa_outstanding[sa_slot(f)] == 0)
      @(posedge clk_core);
    since = cycle;
    wait_cycles(500);
    expect_bounded(f, since, 400);
    wait_quiet(5000);
    rel_delay_min = 1;
    rel_delay_max = 8;
  end

  // a release and a dispatch of one SA meet; both must take effect
  x = pool_sa(0, 50);
  send(x, 1, 0);
  for (int i = 0; i < 3; i++) begin
    pinned[i] = pool_sa(1 + i, 50);
    send(pinned[i], 1, 0);
  end
  wait_quiet(2000);
  for (int offset = 0; offset < 9; offset++) begin
    for (int i = 0; i < 3; i++) begin
      hold_next[sa_slot(pinned[i])] = 1;
      send(pinned[i], 1, 0);
    end
    hold_next[sa_slot(x)] = 1;
    send(x, 1, 0);
    wait_held(4, 500);
    entry = -1;
    for (int i = 0; i < ENG; i++)
      if (eng_used[i] && eng_held[i] && eng_sa[i] == x)
        entry = i;
    hold_next[sa_slot(x)] = 1;
    send(x, 1, 3);
    eng_held[entry] = 1'b0;
    eng_due[entry] = cycle + longint'(offset);
    wait_held(4, 500);
    // the set is fully pinned; a miss there must not take X while its new context is held
    send(pool_sa(4 + offset, 50), 1, 0);
    wait_cycles(80);
    release_held(-1);
    wait_quiet(3000);
  end
  invalidate(x, 600);
  for (int i = 0; i < 3; i++)
    invalidate(pinned[i], 600);
  check_counters(-1);
endtask

// errors: malformed and fill_error contexts hold references, AXI error responses, key errors, stray releases

task automatic test_errors();
  bit [23:0] x;
  bit [23:0] f;
  bit [23:0] z;
  bit [23:0] pinned [3];
  bit [31:0] value;
  int bit_a;
  int bit_b;

  watchdog_ns = 200000.0;
  axi_defaults();
  power_on(random_base(), random_attr());

  // malformed lookups between hits of one SA; one hit stays with the engine while a miss tries to evict the SA
  for (int round = 0; round < 2; round++) begin
    x = pool_sa(0, round);
    f = pool_sa(4, round);
    send(x, 1, 0);
    for (int i = 0; i < 3; i++) begin
      pinned[i] = pool_sa(1 + i, round);
      send(pinned[i], 1, 0);
    end
    wait_quiet(2000);
    for (int i = 0; i < 3; i++) begin
      hold_next[sa_slot(pinned[i])] = 1;
      send(pinned[i], 1, 0);
    end
    if (round == 0) begin
      hold_next[sa_slot(x)] = 1;
      send(x, 1, 0);
      for (int r = 0; r < 7; r++) begin
        send_malformed(x, 7'(1 << r), 0);
        send(x, 2, 0);
      end
      send_malformed(x, 7'h7F, 0);
    end else begin
      // the only reference left on X is a fill_error context
      wait_held(3, 500);
      invalidate(x, 600);
      read_err_mode[sa_slot(x)] = 3;
      hold_next[sa_slot(x)] = 1;
      send(x, 1, 0);
      send(x, 1, 0);
      wait_held(4, 500);
      send(x, 1, 0);
      send(x, 0, 0);
      strict_pin_slot = sa_slot(x);
    end
    wait_cycles(150);
    send(f, 1, 0);
    wait_cycles(200);
    release_held(-1);
    wait_quiet(3000);
    strict_pin_slot = -1;
    invalidate(x, 600);
  end

  // read errors: every waiting lookup fails, the line stays invalid, the next lookup reads again
  for (int mode = 1; mode <= 2; mode++) begin
    z = pool_sa(5, 10 + mode);
    read_err_mode[sa_slot(z)] = mode;
    rd_hold_all = 1'b1;
    send(z, 1, 0);
    send(z, 0, 0);
    send(pool_sa(6, 10 + mode), 1, 0);
    send(z, 1, 0);
    wait_reads(2, 400);
    release_reads();
    rd_hold_all = 1'b0;
    wait_quiet(2000);
    expect_fills(z, 1);
    send(z, 1, 0);
    wait_quiet(2000);
    expect_fills(z, 2);
    read_err_mode[sa_slot(z)] = 0;
    send(z, 1, 0);
    send(z, 1, 0);
    wait_quiet(2000);
    expect_fills(z, 3);
  end

  // a refused write-back is sent again until it is answered OKAY, and the SA's read waits for that
  for (int attempts = 1; attempts <= 3; attempts++) begin
    x = pool_sa(0, 20 + attempts);
    send(x, 1, 0);
    send(x, 1, 0);
    wait_quiet(2000);
    write_err_mode[sa_slot(x)] = attempts;
    b_hold = attempts == 3;
    for (int i = 1; i <= 4; i++)
      send(pool_sa(i, 20 + attempts), 1, 0);
    wait_sent(500);
    for (int k = 0; k < 400 && wb_open[sa_slot(x)] == 0; k++)
      @(posedge clk_core);
    // the base moves while the first refused write-back waits for its response
    if (attempts == 3) begin
      wait_cycles(20);
      set_base(random_base());
      b_hold = 1'b0;
    end
    send(x, 1, 0);
    send(x, 0, 0);
    wait_quiet(4000);
    expect_fills(x, 2);
  end

  // every single key bit through ERR_INJECT
  wait_quiet(2000);
  clear_counters();
  for (int bit_index = 0; bit_index < 128; bit_index++) begin
    value = 32'h0001_0000 | 32'(bit_index) | (32'(rnd(128)) << 8);
    reg_write(R_ERR_INJECT, value);
    send(pool_sa(10, bit_index), 2, 0);
    send(pool_sa(10, bit_index), 2, 0);
    wait_quiet(2000);
    if (bit_index % 16 == 5)
      reg_expect(R_ERR_INJECT, value & 32'h0000_7F7F);
  end

  // double errors, DOUBLE winning over SINGLE, and the status kept until the line is refilled
  for (int i = 0; i < 26; i++) begin
    case (i)
      0: begin bit_a = 0; bit_b = 127; end
      1: begin bit_a = 63; bit_b = 64; end
      2: begin bit_a = 126; bit_b = 1; end
      default: begin
        bit_a = int'(rnd(128));
        do
          bit_b = int'(rnd(128));
        while (bit_b == bit_a);
      end
    endcase
    value = (i == 25 ? 32'h0003_0000 : 32'h0002_0000) | 32'(bit_a) | (32'(bit_b) << 8);
    reg_write(R_ERR_INJECT, value);
    send(pool_sa(11, i), 2, 0);
    send(pool_sa(11, i), 2, 0);
    wait_quiet(2000);
    reg_expect(R_ERR_INJECT, value & 32'h0000_7F7F);
  end
  for (int k = 0; k < 3; k++)
    send(pool_sa(11, 0), 2, 0);
  send(pool_sa(10, 7), 1, 0);
  wait_quiet(2000);
  invalidate(pool_sa(11, 0), 600);
  invalidate(pool_sa(10, 7), 600);
  send(pool_sa(11, 0), 1, 0);
  send(pool_sa(10, 7), 1, 0);
  wait_quiet(2000);
  if (last_context[sa_slot(pool_sa(11, 0))][231:229] != ST_OK || last_context[sa_slot(pool_sa(10, 7))][231:229] != ST_OK)
    fail("key status not cleared by a refill");

  // an armed error waits through a failed fill for the next install
  z = pool_sa(12, 0);
  read_err_mode[sa_slot(z)] = 1;
  reg_write(R_ERR_INJECT, 32'h0001_0005);
  send(z, 1, 0);
  wait_quiet(2000);
  reg_expect(R_ERR_INJECT, 32'h0001_0005);
  send(pool_sa(12, 1), 1, 0);
  wait_quiet(2000);
  reg_expect(R_ERR_INJECT, 32'h0000_0005);
  read_err_mode[sa_slot(z)] = 0;

  // stray releases between real ones
  for (int i = 0; i < 12; i++) begin
    push_stray(24'hBEEF00 + 24'(i));
    send(pool_sa(10, i), 2, 0);
    send(pool_sa(10, 40 + i), 2, 0);
  end
  wait_quiet(3000);
  check_counters(-1);
endtask

// invalidate: the SA absent, clean, dirty, pinned, with its fill pending and with lookups waiting

longint invalidate_done_cycle;

task automatic timed_invalidate(input bit [23:0] sa, input int limit);
  wait_invalidate(sa, limit);
  invalidate_done_cycle = cycle;
endtask

task automatic test_invalidate();
  bit [23:0] x;
  bit [23:0] y;
  bit [23:0] z;
  bit [255:0] record;
  bit [31:0] data;
  longint released_at;
  int writes_before;

  watchdog_ns = 150000.0;
  axi_defaults();
  power_on(random_base(), random_attr());

  // absent: done at once, no AXI traffic
  writes_before = aw_total;
  invalidate(pool_sa(0, 0), 100);
  invalidate(24'hFFFFFF, 100);
  expect_fills(pool_sa(0, 0), 0);

  // clean: no write-back, and the next lookup reads the record again
  x = pool_sa(0, 1);
  send_kind(x, 0, 2, 0);
  send_kind(x, 0, 3, 0);
  wait_quiet(2000);
  invalidate(x, 300);
  if (aw_total != writes_before)
    fail("invalidate of a clean SA wrote it back");
  send(x, 1, 0);
  wait_quiet(2000);
  expect_fills(x, 2);

  // dirty: written back, and busy until the write response
  x = pool_sa(0, 2);
  send(x, 1, 0);
  send(x, 1, 0);
  wait_quiet(2000);
  b_lat_min = 150;
  b_lat_max = 150;
  writes_before = aw_total;
  invalidate(x, 1000);
  if (aw_total != writes_before + 1)
    fail("invalidate of a dirty SA did not write it back once");
  b_lat_min = 2;
  b_lat_max = 12;
  send(x, 1, 0);
  send(x, 0, 0);
  wait_quiet(2000);
  expect_fills(x, 2);

  // pinned: busy until every reference is released; a second write meanwhile gets ERROR and is ignored
  x = pool_sa(0, 3);
  z = pool_sa(0, 4);
  send(x, 1, 0);
  send(z, 1, 0);
  wait_quiet(2000);
  hold_next[sa_slot(x)] = 2;
  send(x, 1, 0);
  send(x, 0, 0);
  wait_held(2, 500);
  start_invalidate(x);
  wait_cycles(100);
  reg_expect_error(1'b1, R_INVALIDATE, 3'd2, {8'd0, z});
  reg_read(R_STATUS, data);
  if (!data[1])
    fail("STATUS.INVALIDATE_BUSY clear while the SA is pinned");
  fork
    timed_invalidate(x, 3000);
    begin
      wait_cycles(200);
      for (int i = 0; i < ENG; i++)
        if (eng_used[i] && eng_held[i]) begin
          eng_held[i] = 1'b0;
          eng_due[i] = cycle;
          break;
        end
      wait_cycles(150);
      released_at = cycle;
      release_held(-1);
    end
  join
  if (invalidate_done_cycle < released_at)
    fail("invalidate of a pinned SA finished before its last reference was released");
  send(z, 1, 0);
  wait_quiet(2000);
  expect_fills(z, 1);

  // fill pending with lookups waiting
  x = pool_sa(0, 5);
  rd_hold_all = 1'b1;
  send(x, 1, 0);
  send(x, 1, 0);
  send(x, 0, 0);
  wait_reads(1, 400);
  start_invalidate(x);
  fork
    timed_invalidate(x, 3000);
    begin
      wait_cycles(200);
      released_at = cycle;
      release_reads();
      rd_hold_all = 1'b0;
    end
  join
  if (invalidate_done_cycle < released_at)
    fail("invalidate finished while the SA's fill was pending");
  wait_quiet(2000);

  // lookups of the SA waiting in the overflow list behind 17 held misses
  y = pool_sa(0, 6);
  send(y, 1, 0);
  wait_quiet(2000);
  rd_hold_all = 1'b1;
  for (int i = 0; i < 17; i++)
    send(pool_sa(1, 20 + i), 1, 0);
  send(y, 1, 0);
  send(y, 0, 0);
  wait_reads(16, 400);
  wait_cycles(20);
  start_invalidate(y);
  fork
    timed_invalidate(y, 3000);
    begin
      wait_cycles(200);
      released_at = cycle;
      release_reads();
      rd_hold_all = 1'b0;
    end
  join
  if (invalidate_done_cycle < released_at)
    fail("invalidate finished while lookups of the SA waited in the overflow list");
  wait_quiet(3000);

  // software rewrites the record after the invalidate; the next fill brings the new key and number
  x = pool_sa(0, 7);
  send(x, 1, 0);
  wait_quiet(2000);
  invalidate(x, 400);
  record = rand256();
  rewrite_record(sa_slot(x), record);
  send(x, 1, 0);
  send(x, 0, 0);
  wait_quiet(2000);
  if (last_context[sa_slot(x)][127:0] != record[127:0])
    fail("context after the invalidate does not carry the rewritten key");

  // A dirty line in every set keeps its state while the block idles, so each invalidate writes it back. Set 0
  // stays empty, because an idle pipeline addresses set 0 and a row of line state that loads out of turn then
  // takes its clean state.
  for (int set_index = 1; set_index < SETS; set_index++)
    send(pool_sa(10, set_index), 1, 0);
  wait_quiet(4000);
  wait_cycles(100);
  for (int set_index = 1; set_index < SETS; set_index++) begin
    writes_before = aw_total;
    invalidate(pool_sa(10, set_index), 400);
    if (aw_total != writes_before + 1)
      fail($sformatf("invalidate of dirty SA %06h wrote it back %0d times", pool_sa(10, set_index),
                     aw_total - writes_before));
  end
  check_counters(-1);
endtask

// Resets of one domain or both, each followed by a first register access. Scenarios: 0 fabric alone, 1 fabric
// alone with test_mode high, 2 core alone, 3 both asserted and released together, 4 both with the core released
// first, 5 both with the fabric released first. Accesses: 0 write of AXI_ATTR, 1 read of AXI_ATTR, 2 read of ID,
// 3 read of CONFIG, 4 write of ID, 5 write of CONFIG.
localparam int RESET_SCENARIOS = 6;
localparam int FIRST_ACCESSES = 6;

function automatic bit [11:0] first_address(input int access);
  case (access)
    0, 1:    return R_AXI_ATTR;
    2, 4:    return R_ID;
    default: return R_CONFIG;
  endcase
endfunction

// A core register answers ERROR while the core is in reset or sweeping, and ID and CONFIG never take a write.
task automatic first_access(input int access, input bit core_down, input string when);
  bit [31:0] data;
  bit [31:0] value;
  bit [31:0] expected;
  bit [11:0] address;
  bit write;
  bit refused;
  bit error;
  bit aborted;
  address = first_address(access);
  write = access == 0 || access >= 4;
  value = address == R_AXI_ATTR ? random_attr() : rand32();
  case (address)
    R_ID:     expected = id_value();
    R_CONFIG: expected = CONFIG_VALUE;
    default:  expected = attr_cur;
  endcase
  refused = address == R_AXI_ATTR ? core_down : write;
  ahb_transfer(write, address, 3'd2, value, data, error, aborted);
  if (aborted)
    fail($sformatf("first %s of %03h %s dropped", write ? "write" : "read", address, when));
  else if (error != refused)
    fail($sformatf("first %s of %03h %s answered %s", write ? "write" : "read", address, when,
                   error ? "ERROR" : "OKAY"));
  else if (!write && !error && data != expected)
    fail($sformatf("first read of %03h %s returned %08h, expected %08h", address, when, data, expected));
  if (!aborted && !error && address <= R_CONFIG && ahb_waits != 0)
    fail($sformatf("first access to %03h %s took %0d wait states", address, when, ahb_waits));
endtask

// the scenario's resets, each held for the given width
task automatic reset_scenario(input int scenario, input real width_ns, input real gap_ns);
  case (scenario)
    0: fabric_reset_pulse(width_ns);
    1: begin
      test_mode = 1'b1;
      #(fabric_period_ns * rnd(1000) / 1000.0 + 0.01);
      fabric_reset_pulse(width_ns);
      test_mode = 1'b0;
    end
    2: core_reset_pulse(width_ns);
    default: begin
      rst_core_n = 1'b0;
      rst_fabric_n = 1'b0;
      #(width_ns);
      if (scenario == 3) begin
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
      end else if (scenario == 4) begin
        rst_core_n = 1'b1;
        #(gap_ns);
        rst_fabric_n = 1'b1;
      end else begin
        rst_fabric_n = 1'b1;
        #(gap_ns);
        rst_core_n = 1'b1;
      end
    end
  endcase
endtask

// Reset in mid-traffic with reads and write-backs outstanding. After a fabric reset the first access is offered
// while rst_fabric_n is low and held until ahb_hreadyout rises. After a core reset alone it starts as rst_core_n
// rises. Once the sweep has ended, the same access is the first that the core answers.
task automatic reset_case(input int scenario, input int access);
  bit core_reset;
  bit fabric_reset;
  bit [39:0] base;
  bit [11:0] address;
  longint start;

  core_reset = scenario >= 2;
  fabric_reset = scenario != 2;
  address = first_address(access);
  note($sformatf("reset scenario %0d, first access %0d", scenario, access));

  axi_busy_settings();
  random_traffic(80, 16, 6, 60, 40, 10);
  wait_cycles(rnd_range(30, 100));
  base = base_cur;
  fork
    begin
      #(core_period_ns * rnd(1000) / 1000.0 + 0.01);
      reset_scenario(scenario, min_reset_ns() + rnd(2000) / 1000.0, 0.1 + rnd(5000) / 1000.0);
    end
    begin
      if (fabric_reset) begin
        wait (!rst_fabric_n);
        repeat (1 + rnd(2))
          @(posedge clk_fabric);
      end else begin
        wait (!rst_core_n);
        wait (rst_core_n);
      end
      first_access(access, core_reset, "after the reset");
    end
  join

  if (core_reset) begin
    start = cycle;
    while (!sweep_seen && cycle - start < 400)
      @(posedge clk_core);
    first_access(access, 1'b0, "after the sweep");
    if (access == 0) begin
      reg_expect(R_AXI_ATTR, attr_cur);
      reg_write(R_AXI_ATTR, 32'd0);
    end else if (access >= 4)
      reg_expect(address, address == R_ID ? id_value() : CONFIG_VALUE);
    check_core_reset_values();
    configure(random_base(), random_attr());
  end else begin
    case (address)
      R_ID:     reg_expect(R_ID, id_value());
      R_CONFIG: reg_expect(R_CONFIG, CONFIG_VALUE);
      default:  reg_expect(R_AXI_ATTR, attr_cur);
    endcase
    reg_expect(R_BASE_LO, base[31:0]);
    reg_expect(R_BASE_HI, {24'd0, base[39:32]});
    reg_expect(R_CTRL, 32'd1);
  end
  wait_quiet(10000);
  check_counters(-1);
  axi_defaults();
endtask

// core reset: alone in mid-traffic, and in each cycle of every AXI handshake

// after rst_core_n: ERROR until the sweep ends, registers at reset, a release waiting from the first cycle
task automatic after_core_reset(input bit full);
  reg_expect(R_ID, id_value());
  push_stray(24'hBEEF55);
  wait_sweep();
  if (full)
    check_core_reset_values();
  else begin
    reg_expect(R_CTRL, 32'd0);
    reg_expect(R_AXI_ATTR, 32'd0);
  end
  configure(random_base(), random_attr());
endtask

task automatic fire_core_reset_at(input longint at_cycle);
  while (cycle < at_cycle)
    @(posedge clk_core);
  #(core_period_ns * rnd(900) / 1000.0 + 0.01);
  core_reset_pulse(min_reset_ns());
endtask

task automatic test_core_reset();
  int set_index;
  longint fired;

  watchdog_ns = 250000.0;
  axi_defaults();
  power_on(random_base(), random_attr());

  // in mid-traffic with reads and write-backs outstanding
  for (int round = 0; round < 3; round++) begin
    axi_busy_settings();
    rd_lat_min = 20;
    rd_lat_max = 80;
    b_lat_min = 20;
    b_lat_max = 60;
    random_traffic(500, 8, 6, 75, 40, 10);
    wait_cycles(rnd_range(200, 400));
    #(core_period_ns * rnd(1000) / 1000.0 + 0.01);
    core_reset_pulse(min_reset_ns() + rnd(3000) / 1000.0);
    after_core_reset(1'b1);
    wait_quiet(10000);
    check_counters(-1);
    axi_defaults();
  end

  // each cycle of a handshake on each channel: 1 AR, 2 R, 3 AW, 4 W, 5 B
  set_index = 0;
  for (int channel = 1; channel <= 5; channel++)
    for (int offset = 0; offset < 5; offset++) begin
      note($sformatf("core reset %0d cycles after channel %0d offers a transfer", offset, channel));
      trig_channel = channel;
      case (channel)
        1: ar_block = 1'b1;
        2: rd_hold_all = 1'b1;
        3: begin
          aw_block = 1'b1;
          w_block = 1'b1;
        end
        4: w_block = 1'b1;
        5: b_hold = 1'b1;
        default: ;
      endcase

      // a miss, and for the write channels a dirty victim in a full set
      if (channel >= 3) begin
        trig_channel = 0;
        for (int w = 0; w < 4; w++)
          send(pool_sa(10 + w, set_index), 1, 0);
        wait_quiet(2000);
        trig_channel = channel;
        send(pool_sa(14, set_index), 1, 0);
      end else
        send(pool_sa(14, set_index), 1, 0);
      if (channel == 2) begin
        wait_reads(1, 400);
        release_reads();
        rd_hold_all = 1'b0;
      end
      if (channel == 5) begin
        for (int k = 0; k < 2000 && bq_head == bq_tail; k++)
          @(posedge clk_core);
        b_hold = 1'b0;
      end
      for (int k = 0; k < 2000 && trig_cycle < 0; k++)
        @(posedge clk_core);
      if (trig_cycle < 0) begin
        fail($sformatf("channel %0d never offered a transfer", channel));
        return;
      end
      fired = trig_cycle + offset;
      fork
        fire_core_reset_at(fired);
        begin
          while (cycle < trig_cycle + 2)
            @(posedge clk_core);
          ar_block = 1'b0;
          aw_block = 1'b0;
          while (cycle < trig_cycle + 3)
            @(posedge clk_core);
          w_block = 1'b0;
        end
      join
      trig_channel = 0;
      axi_defaults();
      after_core_reset(offset == 0);
      for (int k = 0; k < 6; k++)
        send(pool_sa(10 + k % 5, set_index), 1, 0);
      wait_quiet(3000);
      if (offset == 4)
        check_counters(-1);
      set_index++;
    end

  // core alone in mid-traffic, with each first access
  for (int access = 0; access < FIRST_ACCESSES; access++)
    reset_case(2, access);
endtask

// minimum-length resets: fabric alone in mid-traffic, from random starts, and in each cycle of a register transfer

task automatic test_reset_min();
  bit [31:0] data;
  bit [31:0] value;
  bit [31:0] old_value;
  bit error;
  bit aborted;
  bit [39:0] base;
  bit [31:0] attr;
  int kind;

  watchdog_ns = 300000.0;
  axi_defaults();
  power_on(random_base(), random_attr());

  // fabric reset alone with fills running; a read held through it is taken in the first cycle after
  axi_busy_settings();
  random_traffic(400, 8, 6, 60, 50, 10);
  wait_cycles(150);
  base = base_cur;
  attr = attr_cur;
  fork
    begin
      #(fabric_period_ns * rnd(1000) / 1000.0);
      fabric_reset_pulse(min_reset_ns());
    end
    begin
      #(1.0);
      reg_expect(R_BASE_LO, base[31:0]);
    end
  join
  wait_quiet(10000);
  check_counters(-1);
  reg_expect(R_BASE_HI, {24'd0, base[39:32]});
  reg_expect(R_AXI_ATTR, attr);
  reg_expect(R_CTRL, 32'd1);
  axi_defaults();

  // minimum length from a random start: core alone, fabric alone, both
  for (int iteration = 0; iteration < 6; iteration++) begin
    random_traffic(300, 16, 6, 60, 30, 10);
    wait_cycles(rnd_range(50, 250));
    #(core_period_ns * rnd(1000) / 1000.0);
    case (iteration % 3)
      0: core_reset_pulse(min_reset_ns());
      1: fabric_reset_pulse(min_reset_ns());
      default: both_reset_pulse(min_reset_ns(), min_reset_ns() * rnd(1000) / 1000.0, rand_bit());
    endcase
    if (iteration % 3 != 1)
      after_core_reset(1'b1);
    wait_quiet(10000);
    check_counters(-1);
  end

  // each fabric cycle of a write crossing to the core: 0 core reset, 1 fabric reset, 2 both
  for (kind = 0; kind < 3; kind++)
    for (int k = 0; k < 12; k++) begin
      old_value = attr_cur;
      value = random_attr();
      fork
        ahb_transfer(1'b1, R_AXI_ATTR, 3'd2, value, data, error, aborted);
        begin
          repeat (k + 1)
            @(posedge clk_fabric);
          #(fabric_period_ns * rnd(1000) / 1000.0);
          case (kind)
            0: core_reset_pulse(min_reset_ns());
            1: fabric_reset_pulse(min_reset_ns());
            default: both_reset_pulse(min_reset_ns(), rnd(2000) / 1000.0, rand_bit());
          endcase
        end
      join
      if (kind == 0 && aborted)
        fail("a core reset alone dropped an AHB response");
      if (kind == 1 && error)
        fail("a fabric reset alone turned a write into ERROR");
      if (kind != 1) begin
        after_core_reset(k == 0);
        wait_quiet(2000);
        continue;
      end
      // fabric alone: the write took effect or not, and the crossing works again
      reg_read(R_AXI_ATTR, data);
      if (data != old_value && data != value)
        fail($sformatf("AXI_ATTR reads %08h after a fabric reset during its write of %08h over %08h", data, value,
                       old_value));
      if (!aborted && data != value)
        fail("write answered OKAY did not take effect");
      attr_cur = data;
      reg_write(R_AXI_ATTR, value ^ 32'h0055_0055);
      reg_expect(R_AXI_ATTR, (value ^ 32'h0055_0055) & 32'h00FF_7F7F);
      send(pool_sa(0, k), 1, 0);
      wait_quiet(2000);
    end

  // a read of a core register crossing while the core resets gets an answer, then everything works
  for (int k = 0; k < 12; k++) begin
    fork
      ahb_transfer(1'b0, R_COUNTERS, 3'd2, 32'd0, data, error, aborted);
      begin
        repeat (k + 1)
          @(posedge clk_fabric);
        #(fabric_period_ns * rnd(1000) / 1000.0);
        core_reset_pulse(min_reset_ns());
      end
    join
    if (aborted)
      fail("a core reset alone dropped an AHB read");
    after_core_reset(1'b0);
  end
  random_traffic(200, 16, 6, 60, 30, 10);
  wait_quiet(6000);
  check_counters(-1);

  // fabric alone, with test_mode high, and both resets in each release order, with each first access
  for (int scenario = 0; scenario < RESET_SCENARIOS; scenario++)
    if (scenario != 2)
      for (int access = 0; access < FIRST_ACCESSES; access++)
        reset_case(scenario, access);
endtask

// workload: hit throughput with 16 misses outstanding, hit latency, then a realistic mix for power

task automatic test_workload();
  bit [23:0] hot [96];
  int isolated_max;
  int rate;
  longint start;

  watchdog_ns = 200000.0;
  axi_defaults();
  rel_delay_min = 2;
  rel_delay_max = 6;
  power_on(random_base(), random_attr());
  for (int i = 0; i < 96; i++) begin
    hot[i] = pool_sa(i % 2, i / 2);
    send(hot[i], 1, 0);
  end
  wait_quiet(5000);

  // uncontended hits, one at a time
  isolated_max = 0;
  for (int i = 0; i < 12; i++) begin
    send(hot[rnd(96)], 2, 0);
    wait_quiet(500);
    if (last_latency > isolated_max)
      isolated_max = last_latency;
  end

  // 16 misses held outstanding in sets of their own, then back-to-back hits
  rd_hold_all = 1'b1;
  for (int i = 0; i < 16; i++)
    send(pool_sa(2, 100 + i), 1, 0);
  wait_reads(16, 500);
  for (int i = 0; i < 2600; i++)
    send(hot[rnd(96)], chance(60), 0);
  while (!lookup_valid)
    @(posedge clk_core);
  wait_cycles(20);
  start = cycle;
  window_start = start + 2;
  window_end = start + 2002;
  wait_cycles(2010);
  if (rd_count != 16)
    fail($sformatf("%0d of the 16 held misses left during the window", 16 - rd_count));
  rate = window_accepts / 2;
  $display("FIGURE hit_lookups_per_kcycle %0d", rate);
  $display("FIGURE hit_latency_cycles %0d", window_max_latency > isolated_max ? window_max_latency : isolated_max);
  if (rate < 1000)
    fail($sformatf("%0d hit lookups per 1000 cycles with 16 misses outstanding, 1000 required", rate));
  if (window_max_latency > 5 || isolated_max > 5)
    fail($sformatf("uncontended hit latency %0d, the specification gives 5", window_max_latency > isolated_max ?
                                                                              window_max_latency : isolated_max));
  wait_sent(2000);
  release_reads();
  rd_hold_all = 1'b0;
  wait_quiet(5000);

  // realistic mix: mostly hits, some misses with evictions, engine and memory latencies
  axi_busy_settings();
  rd_lat_min = 20;
  rd_lat_max = 60;
  rel_delay_min = 8;
  rel_delay_max = 40;
  ctx_ready_pct = 95;
  malformed_pct = 1;
  random_traffic(6000, 48, 6, 60, 6, 8);
  wait_quiet(20000);
  malformed_pct = 0;
  $display("FIGURE cycles %0d", cycle);
  check_counters(-1);
endtask

// soak: random traffic with every feature of the bench at once, checked by the bench's own scoreboard

task automatic test_soak();
  bit [23:0] victim;
  bit [23:0] bad [8];

  watchdog_ns = 250000.0;
  axi_defaults();
  axi_busy_settings();
  ctx_ready_pct = 80;
  rel_delay_min = 1;
  rel_delay_max = 90;
  malformed_pct = 2;
  power_on(random_base(), random_attr());

  // SAs that fail now and then on read or write
  for (int i = 0; i < 8; i++) begin
    bad[i] = pool_sa(i % 2, 3 * i);
    write_err_mode[sa_slot(bad[i])] = 1 + i % 2;
  end

  for (int phase = 0; phase < 12; phase++) begin
    for (int i = 0; i < 4; i++)
      if (read_err_mode[sa_slot(bad[i])] == 0)
        read_err_mode[sa_slot(bad[i])] = 3 + i % 2;
    for (int i = 0; i < 8; i++)
      if (write_err_mode[sa_slot(bad[i])] == 0)
        write_err_mode[sa_slot(bad[i])] = 1 + i % 2;
    random_traffic(500, 24, 12, 65, 25, 15);
    for (int k = 0; k < 4; k++) begin
      wait_cycles(rnd_range(40, 160));
      case (rnd(5))
        0: begin
          ctx_hold = 1'b1;
          wait_cycles(rnd_range(10, 50));
          ctx_hold = 1'b0;
        end
        1: begin
          rel_hold_all = 1'b1;
          wait_cycles(rnd_range(30, 100));
          rel_hold_all = 1'b0;
          release_held(-1);
        end
        2: push_stray(24'hBEEF00 + 24'(rnd(64)));
        3: begin
          rd_hold_all = 1'b1;
          wait_cycles(rnd_range(30, 120));
          rd_hold_all = 1'b0;
          release_reads();
        end
        default: begin
          b_hold = 1'b1;
          wait_cycles(rnd_range(30, 120));
          b_hold = 1'b0;
        end
      endcase
    end

    // invalidate an SA that the traffic leaves alone from now on
    victim = pool_sa(int'(rnd(2)), int'(rnd(24)));
    excluded_slot = sa_slot(victim);
    wait_sent(5000);
    while (sa_outstanding[excluded_slot] != 0)
      @(posedge clk_core);
    invalidate(victim, 5000);
    excluded_slot = -1;
  end
  wait_quiet(20000);
  check_counters(-1);
endtask

// inject_double: ERR_INJECT writes with DOUBLE set and bit A equal to bit B, against their neighbours. Each case
// writes a known value first, then the probe, reads the register back and fills a fresh SA.

task automatic test_inject_double();
  watchdog_ns = 60000.0;
  axi_defaults();
  power_on(random_base(), random_attr());
  clear_counters();
  inject_double_cases();
endtask

// The cases on a running block, also at the end of the errors run with +with_inject_double (release 1.5's
// list, since sign-off allows twelve runs). They fill SAs of pool slot 3 in rounds 40 to 50, which no other
// test sends, and read the ECC counters before and after each fill.
task automatic inject_double_cases();
  localparam int CASES = 11;
  bit [31:0] prior [CASES];
  bit [31:0] probe [CASES];
  bit [2:0]  status_v1 [CASES];
  bit [2:0]  status_v2 [CASES];
  bit [31:0] kept;
  bit [31:0] corrected_before;
  bit [31:0] failed_before;
  bit [31:0] corrected_after;
  bit [31:0] failed_after;
  bit [2:0]  expected;
  bit [2:0]  status;
  bit [23:0] sa;

  // DOUBLE with A equal to B, on an idle and on an armed register
  prior[0] = 32'h0000_0000; probe[0] = 32'h0002_2525; status_v1[0] = ST_CORRECTED; status_v2[0] = ST_OK;
  prior[1] = 32'h0000_4A11; probe[1] = 32'h0003_0000; status_v1[1] = ST_CORRECTED; status_v2[1] = ST_OK;
  prior[2] = 32'h0002_5A03; probe[2] = 32'h0002_7F7F; status_v1[2] = ST_CORRECTED; status_v2[2] = ST_UNCORRECTABLE;
  prior[3] = 32'h0001_0040; probe[3] = 32'h0003_4040; status_v1[3] = ST_CORRECTED; status_v2[3] = ST_CORRECTED;
  prior[4] = 32'h0000_0000; probe[4] = 32'hFFFE_25A5; status_v1[4] = ST_CORRECTED; status_v2[4] = ST_OK;

  // writes that act alike in every version
  prior[5] = 32'h0000_0000; probe[5] = 32'h0002_2625; status_v1[5] = ST_UNCORRECTABLE; status_v2[5] = ST_UNCORRECTABLE;
  prior[6] = 32'h0000_0000; probe[6] = 32'h0002_7F00; status_v1[6] = ST_UNCORRECTABLE; status_v2[6] = ST_UNCORRECTABLE;
  prior[7] = 32'h0000_0000; probe[7] = 32'h0002_0040; status_v1[7] = ST_UNCORRECTABLE; status_v2[7] = ST_UNCORRECTABLE;
  prior[8] = 32'h0000_0000; probe[8] = 32'h0003_1E1F; status_v1[8] = ST_UNCORRECTABLE; status_v2[8] = ST_UNCORRECTABLE;
  prior[9] = 32'h0000_0000; probe[9] = 32'h0001_2929; status_v1[9] = ST_CORRECTED; status_v2[9] = ST_CORRECTED;
  prior[10] = 32'h0002_1408; probe[10] = 32'h0001_0C77; status_v1[10] = ST_CORRECTED; status_v2[10] = ST_CORRECTED;

  reg_expect(R_ID, id_value());
  for (int i = 0; i < CASES; i++) begin
    reg_write(R_ERR_INJECT, prior[i]);
    if (inject_refused(probe[i])) begin
      reg_expect_error(1'b1, R_ERR_INJECT, 3'd2, probe[i]);
      kept = prior[i] & reg_mask(R_ERR_INJECT);
    end else begin
      reg_write(R_ERR_INJECT, probe[i]);
      kept = probe[i] & reg_mask(R_ERR_INJECT);
    end
    reg_expect(R_ERR_INJECT, kept);

    reg_read(R_COUNTERS + 12'(4 * C_ECC_CORRECTED), corrected_before);
    reg_read(R_COUNTERS + 12'(4 * C_ECC_FAILED), failed_before);
    sa = pool_sa(3, 40 + i);
    send(sa, 1, 0);
    wait_quiet(2000);
    expect_fills(sa, 1);
    status = last_context[sa_slot(sa)][231:229];
    expected = block_version >= 2 ? status_v2[i] : status_v1[i];
    if (status != expected)
      fail($sformatf("case %0d, %08h written over %08h: fill of SA %06h gave status %0d, expected %0d", i, probe[i],
                     prior[i], sa, status, expected));
    reg_read(R_COUNTERS + 12'(4 * C_ECC_CORRECTED), corrected_after);
    reg_read(R_COUNTERS + 12'(4 * C_ECC_FAILED), failed_after);
    if (corrected_after - corrected_before != 32'(expected == ST_CORRECTED) ||
        failed_after - failed_before != 32'(expected == ST_UNCORRECTABLE))
      fail($sformatf("case %0d: ECC_CORRECTED went from %0d to %0d and ECC_FAILED from %0d to %0d", i,
                     corrected_before, corrected_after, failed_before, failed_after));
    reg_expect(R_ERR_INJECT, kept & 32'h0000_7F7F);
  end

  note($sformatf("%0d ERR_INJECT cases at version %0d", CASES, block_version));
  check_counters(-1);
endtask

// inv_overflow: invalidates while 16 held misses fill the miss table and a 17th waits in the overflow list

task automatic test_inv_overflow();
  watchdog_ns = 60000.0;
  axi_defaults();
  power_on(random_base(), random_attr());
  inv_overflow_cases();
endtask

// Also at the end of the invalidate run with +with_inv_overflow. The misses are SAs of pool tag 6, which the
// invalidate run never sends: sets 0 to 16 in the first case, 20 to 35 and 40 in the second.
task automatic inv_overflow_cases();
  bit [23:0] absent;
  bit [23:0] x;
  bit [31:0] data;
  longint written_at;
  longint released_at;
  longint invalidate_clear;
  longint status_clear;
  int slot;

  // 17 misses one a cycle with every read held
  rd_hold_all = 1'b1;
  for (int i = 0; i < 17; i++)
    send(pool_sa(6, i), 1, 0);
  wait_reads(16, 400);
  wait_cycles(200);
  reg_read(R_STATUS, data);
  if (rd_count != 16 || pend_total != 17 || data[15:8] != 16)
    fail($sformatf("%0d reads and %0d lookups waiting, STATUS %08h, expected 16 reads and 17 lookups", rd_count,
                   pend_total, data));

  // An SA with no line, lookup, reference or write-back. The 50 cycles run from the write's completion on
  // AHB-Lite to the completion of the first read that shows the bit clear, so about 20 of them are the read.
  absent = 24'h0ABCDE;
  start_invalidate(absent);
  written_at = cycle;
  invalidate_clear = -1;
  status_clear = -1;
  while ((invalidate_clear < 0 || status_clear < 0) && cycle - written_at < 600) begin
    reg_read(R_INVALIDATE, data);
    if (data[23:0] != absent || data[30:24] != 0)
      fail($sformatf("INVALIDATE reads %08h during an invalidate of %06h", data, absent));
    if (!data[31] && invalidate_clear < 0)
      invalidate_clear = cycle - written_at;
    reg_read(R_STATUS, data);
    if (!data[1] && status_clear < 0)
      status_clear = cycle - written_at;
  end
  if (invalidate_clear < 0 || status_clear < 0)
    note($sformatf("invalidate of %06h still busy %0d cycles after the write, reads held", absent,
                   cycle - written_at));
  else
    note($sformatf("invalidate of %06h: INVALIDATE clear after %0d cycles, STATUS.INVALIDATE_BUSY after %0d",
                   absent, invalidate_clear, status_clear));
  if (invalidate_clear < 0 || invalidate_clear > 50 || status_clear < 0 || status_clear > 50)
    fail($sformatf("invalidate of %06h, which has nothing to wait for, not clear within 50 cycles of the write",
                   absent));
  if (rd_count != 16)
    fail($sformatf("%0d of the 16 held reads answered", 16 - rd_count));

  // every lookup completes once the reads are answered
  released_at = cycle;
  release_reads();
  rd_hold_all = 1'b0;
  if (invalidate_clear < 0 || status_clear < 0) begin
    wait_invalidate(absent, 3000);
    note($sformatf("invalidate of %06h clear %0d cycles after the write, %0d after the reads were released", absent,
                   cycle - written_at, cycle - released_at));
  end
  wait_quiet(3000);
  for (int i = 0; i < 17; i++)
    expect_fills(pool_sa(6, i), 1);

  // X's own lookups wait in the overflow list, their releases held
  x = pool_sa(6, 40);
  slot = sa_slot(x);
  rd_hold_all = 1'b1;
  for (int i = 0; i < 16; i++)
    send(pool_sa(6, 20 + i), 1, 0);
  hold_next[slot] = 2;
  send(x, 1, 0);
  send(x, 1, 0);
  wait_reads(16, 400);
  wait_cycles(40);
  if (sa_waiting[slot] != 2 || fills_of[slot] != 0)
    fail($sformatf("SA %06h: %0d lookups waiting and %0d reads behind 16 held misses, expected 2 and 0", x,
                   sa_waiting[slot], fills_of[slot]));
  start_invalidate(x);
  written_at = cycle;
  while (cycle - written_at < 200) begin
    reg_read(R_INVALIDATE, data);
    if (!data[31]) begin
      fail($sformatf("INVALIDATE clear while lookups of SA %06h wait in the overflow list", x));
      break;
    end
    reg_read(R_STATUS, data);
    if (!data[1]) begin
      fail($sformatf("STATUS.INVALIDATE_BUSY clear while lookups of SA %06h wait in the overflow list", x));
      break;
    end
  end

  // busy until both contexts are released and the dirty number is written back
  fork
    timed_invalidate(x, 3000);
    begin
      release_reads();
      rd_hold_all = 1'b0;
      wait_held(2, 1000);
      wait_cycles(100);
      for (int i = 0; i < ENG; i++)
        if (eng_used[i] && eng_held[i] && eng_sa[i] == x) begin
          eng_held[i] = 1'b0;
          eng_due[i] = cycle;
          break;
        end
      wait_cycles(100);
      release_held(slot);
      while (sa_unreleased[slot] != 0)
        @(posedge clk_core);
      released_at = cycle;
    end
  join
  // 120 cycles leave room for the write-back, its response after up to 12 cycles, and two reads of INVALIDATE
  note($sformatf("invalidate of %06h clear %0d cycles after its last release", x, invalidate_done_cycle - released_at));
  if (invalidate_done_cycle < released_at)
    fail($sformatf("invalidate of SA %06h finished before its last reference was released", x));
  else if (invalidate_done_cycle - released_at > 120)
    fail($sformatf("invalidate of SA %06h finished %0d cycles after its last release, 120 allowed", x,
                   invalidate_done_cycle - released_at));
  wait_quiet(3000);

  // the line is gone, so the next lookup reads the record again
  send(x, 1, 0);
  wait_quiet(2000);
  expect_fills(x, 2);

  inv_overflow_late();
  check_counters(-1);
endtask

// A lookup of the SA sent while the INVALIDATE write is still in its wait states belongs before the write, so
// the invalidate must wait for it even when it reaches the overflow list after the block took the write. The
// lookup is sent at every offset from the start of the write up to 4 cycles before its end, each time behind
// 16 held misses and one lookup in the overflow list. The misses are of pool tags 11 to 15 in sets 48 to 127,
// the SAs invalidated of pool tag 6 in sets 60 to 79.
task automatic inv_overflow_late();
  int measured;
  int write_cycles;
  int used;

  used = 0;
  inv_overflow_behind(pool_sa(6, 60), -1, used, measured);
  for (int offset = 0; offset <= measured - 4; offset++)
    inv_overflow_behind(pool_sa(6, 61 + offset), offset, used, write_cycles);
  note($sformatf("late lookups of the invalidated SA at offsets 0 to %0d of a %0d-cycle write", measured - 4,
                 measured));
endtask

// One invalidate of x behind 16 held misses and a lookup in the overflow list, with a lookup of x sent offset
// cycles into the write (none for a negative offset); gives the length of the write in cycles
task automatic inv_overflow_behind(input bit [23:0] x, input int offset, inout int used, output int write_cycles);
  bit [31:0] data;
  longint write_start;

  rd_hold_all = 1'b1;
  for (int i = 0; i < 17; i++) begin
    send(pool_sa(11 + used / 80, 48 + used % 80), 1, 0);
    used++;
  end
  wait_reads(16, 400);
  wait_cycles(40);

  write_start = cycle;
  fork
    start_invalidate(x);
    if (offset >= 0) begin
      wait_cycles(offset);
      send(x, 1, 0);
    end
  join
  write_cycles = int'(cycle - write_start);

  wait_cycles(150);
  reg_read(R_INVALIDATE, data);
  if (offset >= 0 && !data[31])
    fail($sformatf("invalidate of SA %06h done while its lookup, sent %0d cycles into the write, waited", x, offset));
  release_reads();
  rd_hold_all = 1'b0;
  wait_invalidate(x, 3000);
  wait_quiet(3000);
endtask

// hit_slots: hits of other sets at full rate while misses wait for a victim or for a draining line

task automatic test_hit_slots();
  watchdog_ns = 80000.0;
  axi_defaults();
  power_on(random_base(), random_attr());
  hit_slots_cases();
endtask

// Also at the end of the victim run with +with_hit_slots. The hits are SAs of tag 0 in sets 100 to 107. The SAs
// that must miss in sets 7 to 14 are of pool tags 8, 9 and 13 to 15, which the victim run sends only to set 50.
task automatic hit_slots_cases();
  for (int i = 0; i < 8; i++)
    send(pool_sa(0, 100 + i), 1, 0);
  wait_quiet(2000);
  hit_slots_round(4, 5, 9, 1'b0);
  hit_slots_round(8, 10, 14, 1'b0);
  hit_slots_round(4, 1, 15, 1'b1);
  check_counters(-1);
endtask

// In each of the given sets from set 7 on, three ways are pinned and a fourth SA's fill is held, or all four
// ways are pinned (draining). Tags from first_tag are pinned, the fourth takes the way left, and an SA of
// miss_tag finds no victim. Hits are then offered in every cycle and counted over 500 cycles.
task automatic hit_slots_round(input int sets, input int first_tag, input int miss_tag, input bit draining);
  bit [31:0] data;
  string waits_for;
  int pinned;
  int fills_before;
  int accepted;
  int entries;
  int reads;
  int credits;
  int required;

  pinned = draining ? 4 : 3;
  if (draining)
    waits_for = "a draining line";
  else
    waits_for = "a victim";

  // Pinned ways. The SAs are filled one set at a time and a few cycles apart, because a miss that waits for a
  // victim may later take a line that its neighbour has just filled, which would leave a way unpinned.
  for (int s = 0; s < sets; s++) begin
    for (int t = 0; t < pinned; t++)
      send(pool_sa(first_tag + t, 7 + s), 1, 4);
    wait_quiet(2000);
  end
  fills_before = exp_counter[C_FILLS];
  for (int s = 0; s < sets; s++)
    for (int t = 0; t < pinned; t++) begin
      hold_next[sa_slot(pool_sa(first_tag + t, 7 + s))] = 1;
      send(pool_sa(first_tag + t, 7 + s), 1, 0);
    end
  wait_held(sets * pinned, 500);
  if (exp_counter[C_FILLS] != fills_before)
    fail($sformatf("%0d of the pinning lookups missed", exp_counter[C_FILLS] - fills_before));

  // the fourth SA of each set takes the way left and its read is held
  reads = 0;
  if (!draining) begin
    rd_hold_all = 1'b1;
    for (int s = 0; s < sets; s++)
      send(pool_sa(first_tag + 3, 7 + s), 1, 0);
    wait_reads(sets, 400);
    reads = sets;
  end

  // misses with no way they may evict
  for (int s = 0; s < sets; s++)
    send(pool_sa(miss_tag, 7 + s), 1, 0);
  wait_sent(400);
  wait_cycles(60);
  entries = draining ? sets : 2 * sets;
  reg_read(R_STATUS, data);
  if (int'(data[15:8]) != entries || rd_count != reads)
    fail($sformatf("STATUS %08h and %0d reads with %0d misses waiting in %0d sets, expected %0d entries and %0d reads",
                   data, rd_count, entries - reads, sets, entries, reads));

  // a hit in every cycle, each released 5 cycles after the engine takes it
  rel_delay_min = 5;
  rel_delay_max = 5;
  for (int i = 0; i < 700; i++)
    send(pool_sa(0, 100 + int'(rnd(8))), 2, 0);
  while (!lookup_valid)
    @(posedge clk_core);
  window_start = cycle + 50;
  window_end = cycle + 550;
  wait_cycles(560);
  accepted = window_accepts;
  note($sformatf("%0d hit lookups in 500 cycles with %0d misses waiting for %s in %0d sets", accepted,
                 entries - reads, waits_for, sets));
  // A hit holds its credit for about 16 cycles here, from acceptance to the release's return to the count. With
  // fewer credits left than that, PIN_DEPTH rather than the pipeline's slots limits the hits (8 sets: 24 held
  // contexts and 16 waiting misses leave 8 of 48 credits, so 245 is required).
  credits = PIN_DEPTH - sets * pinned - entries;
  required = (credits >= 16) ? 490 : 490 * credits / 16;
  if (accepted < required)
    fail($sformatf("%0d hit lookups accepted in 500 cycles while misses wait for %s, %0d required", accepted,
                   waits_for, required));
  if (rd_count != reads)
    fail($sformatf("%0d reads outstanding after the window, expected %0d", rd_count, reads));
  for (int s = 0; s < sets; s++)
    if (sa_waiting[sa_slot(pool_sa(miss_tag, 7 + s))] != 1)
      fail($sformatf("SA %06h served while its set had no way to evict", pool_sa(miss_tag, 7 + s)));

  // release everything
  rel_delay_min = 1;
  rel_delay_max = 8;
  release_held(-1);
  release_reads();
  rd_hold_all = 1'b0;
  wait_quiet(5000);
endtask
