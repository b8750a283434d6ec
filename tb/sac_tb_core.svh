// Core-clock side of the bench: classifier, crypto engine, AXI4 memory and scoreboard

longint cycle;

// lookup driver queue; a generated entry gets its tag when it is presented
localparam int LQ = 8192;
localparam int KIND_WORD = -2;
localparam int KIND_MALFORMED = -3;
bit [63:0] lq_word [LQ];
int        lq_gap  [LQ];
int        lq_file [LQ];
int        lq_kind [LQ];
int        lq_direction [LQ];
int        lq_head;
int        lq_tail;
int        lq_wait;
bit        lq_loaded;
longint    lq_serial;

// lookups accepted and waiting for their context, one list per SA slot
localparam int PEND = 512;
bit [63:0] pend_word  [PEND];
longint    pend_cycle [PEND];
int        pend_file  [PEND];
int        pend_next  [PEND];
bit        pend_used  [PEND];
int        pend_free_head;
int        pend_total;
int        sa_head [SLOTS];
int        sa_tail [SLOTS];
int        sa_waiting [SLOTS];

// per-SA scoreboard state
bit [255:0] mem_rec     [SLOTS];
bit [63:0]  shadow_seq  [SLOTS];
bit [63:0]  sb_seq      [SLOTS];
bit [63:0]  sb_fill_seq [SLOTS];
bit [255:0] sb_line     [SLOTS];
bit         sb_filled   [SLOTS];
bit [1:0]   sb_ecc      [SLOTS];
bit [6:0]   sb_ecc_a    [SLOTS];
bit [6:0]   sb_ecc_b    [SLOTS];
bit         err_open    [SLOTS];
bit         err_served  [SLOTS];
int         wb_open     [SLOTS];
int         wb_resend   [SLOTS];
int         sa_outstanding  [SLOTS];
int         sa_unreleased   [SLOTS];
int         sa_ok_unreleased [SLOTS];
longint     sa_last_context [SLOTS];
// read_err_mode: 1 SLVERR or 2 DECERR on every read, 3 or 4 on the next read only;
// write_err_mode: the number of write-backs still to be refused
int         read_err_mode   [SLOTS];
int         write_err_mode  [SLOTS];
int         strict_pin_slot;
int         fills_of        [SLOTS];

// expected contexts of a model case file, by lookup number
localparam int FILE_MAX = 4096;
bit [351:0] case_line [FILE_MAX];
int         case_count;

// flow and counters
int        in_flight;
longint    window_start;
longint    window_end;
int        window_accepts;
int        window_max_latency;
int        last_latency;
bit [287:0] last_context [SLOTS];
bit [31:0] exp_counter [COUNTERS];
int        latency_hist [16];

// register state as the core holds it, with a window while a write crosses
bit        enable_shadow;
bit        enable_window;
bit [39:0] base_cur;
bit [39:0] base_prev;
bit        base_window;
bit [31:0] attr_cur;
bit [31:0] attr_prev;
bit        attr_window;
int        arm_mode;
bit [6:0]  arm_a;
bit [6:0]  arm_b;

// reset and sweep tracking
bit        core_reset_handled;
bit        sweep_seen;
longint    core_release_cycle;
bit        core_release_pending;
int        sweep_cycles;

// context port monitor
bit         hold_armed;
bit         ctx_prev_valid;
bit         ctx_prev_taken;
bit [287:0] ctx_prev_data;
longint     context_total;

// engine: contexts taken and not yet released
localparam int ENG = 192;
bit        eng_used   [ENG];
bit [23:0] eng_sa     [ENG];
bit [2:0]  eng_status [ENG];
bit        eng_stray  [ENG];
bit        eng_held   [ENG];
longint    eng_due    [ENG];
int        eng_count;
int        eng_current;
int        ctx_ready_pct;
bit        ctx_hold;
int        ctx_period;
longint    ctx_phase;
int        rel_delay_min;
int        rel_delay_max;
bit        rel_hold_all;
int        hold_next [SLOTS];

// AXI read side
localparam int RD = 32;
bit        rd_used [RD];
bit [3:0]  rd_id   [RD];
int        rd_slot [RD];
longint    rd_due  [RD];
bit        rd_held [RD];
bit [1:0]  rd_resp [RD];
int        rd_count;
int        rd_current;
bit        rd_id_busy [16];
bit        rd_hold_all;
int        rd_lat_min;
int        rd_lat_max;
int        r_valid_pct;
int        exokay_pct;
int        ar_ready_pct;
bit        ar_block;
bit        ar_prev_wait;
bit        ar_prev_valid;
bit [68:0] ar_prev_payload;
int        r_stall;

// AXI write side
localparam int WQ = 32;
int        awq_slot [WQ];
int        awq_head;
int        awq_tail;
bit [255:0] wq_data [WQ];
int        wq_head;
int        wq_tail;
int        bq_slot  [WQ];
bit [1:0]  bq_resp  [WQ];
longint    bq_due   [WQ];
int        bq_head;
int        bq_tail;
bit        b_presenting;
bit        b_hold;
int        b_lat_min;
int        b_lat_max;
int        aw_ready_pct;
int        w_ready_pct;
bit        aw_block;
bit        w_block;
bit        aw_prev_wait;
bit        aw_prev_valid;
bit [68:0] aw_prev_payload;
bit        w_prev_wait;
bit        w_prev_valid;
bit [288:0] w_prev_payload;
int        b_stall;
int        aw_total;

// reset trigger on an AXI channel state
int        trig_channel;
longint    trig_cycle;

// limits
int        max_age;

// lookup driver

task automatic push_entry(input bit [63:0] word, input int kind, input int direction, input int gap,
                          input int file_index);
  if ((lq_tail + 1) % LQ == lq_head) begin
    fail("lookup queue of the bench overflowed");
    return;
  end
  lq_word[lq_tail] = word;
  lq_kind[lq_tail] = kind;
  lq_direction[lq_tail] = direction;
  lq_gap[lq_tail]  = gap;
  lq_file[lq_tail] = file_index;
  lq_tail = (lq_tail + 1) % LQ;
endtask

task automatic push_lookup(input bit [63:0] word, input int gap, input int file_index);
  push_entry(word, KIND_WORD, 0, gap, file_index);
endtask

function automatic int lq_size();
  return (lq_tail - lq_head + LQ) % LQ;
endfunction

// outbound tags carry a serial number so that a context out of order shows
function automatic bit [31:0] outbound_tag();
  lq_serial = lq_serial + 1;
  return 32'(lq_serial);
endfunction

// inbound tag at a distance of the given kind from the number the SA is expected to hold
function automatic bit [31:0] inbound_tag(input int slot, input int kind);
  bit [31:0] low;
  low = shadow_seq[slot][31:0];
  case (kind)
    0: return low + 1;
    1: return low + 32'(rnd_range(2, 40));
    2: return low;
    3: return low - 32'(rnd_range(1, 40));
    4: return low + 32'h7FFF_FFFF;
    5: return low + 32'h8000_0000;
    6: return low + 32'h8000_0001;
    default: return rand32();
  endcase
endfunction

function automatic int random_inbound_kind();
  int pick;
  pick = int'(rnd(100));
  if (pick < 45) return 0;
  if (pick < 70) return 1;
  if (pick < 78) return 2;
  if (pick < 90) return 3;
  if (pick < 93) return 4;
  if (pick < 96) return 5;
  if (pick < 98) return 6;
  return 7;
endfunction

function automatic bit [63:0] next_lookup(input bit [23:0] sa, input bit outbound, input int kind);
  int slot;
  bit [31:0] tag;
  slot = sa_slot(sa);
  if (outbound) begin
    tag = outbound_tag();
    shadow_seq[slot] = shadow_seq[slot] + 1;
  end else begin
    tag = inbound_tag(slot, kind);
    shadow_seq[slot] = inbound_stored(shadow_seq[slot], tag);
  end
  return make_lookup(sa, tag, outbound, 7'd0);
endfunction

// direction: 0 inbound, 1 outbound, 2 either; kind -1 picks the inbound distance at random
task automatic send(input bit [23:0] sa, input int direction, input int gap);
  push_entry({40'd0, sa}, -1, direction, gap, -1);
endtask

task automatic send_kind(input bit [23:0] sa, input int direction, input int kind, input int gap);
  push_entry({40'd0, sa}, kind, direction, gap, -1);
endtask

task automatic send_malformed(input bit [23:0] sa, input bit [6:0] reserved, input int gap);
  push_entry({reserved, 33'd0, sa}, KIND_MALFORMED, 2, gap, -1);
endtask

function automatic bit [63:0] build_lookup(input int index);
  bit [23:0] sa;
  bit outbound;
  sa = lq_word[index][23:0];
  outbound = (lq_direction[index] == 2) ? rand_bit() : lq_direction[index][0];
  if (lq_kind[index] == KIND_WORD)
    return lq_word[index];
  if (lq_kind[index] == KIND_MALFORMED)
    return make_lookup(sa, rand32(), outbound, lq_word[index][63:57]);
  return next_lookup(sa, outbound, lq_kind[index] < 0 ? random_inbound_kind() : lq_kind[index]);
endfunction

// scoreboard: lookup accepted

task automatic sb_lookup(input bit [63:0] word, input int file_index);
  int slot;
  int entry;
  slot = sa_slot(word[23:0]);
  if (slot < 0) begin
    fail($sformatf("bench sent a lookup of SA %06h outside its pool", word[23:0]));
    return;
  end
  if (in_flight >= PIN_DEPTH)
    fail($sformatf("lookup accepted with %0d packets already in flight", in_flight));
  if (pend_free_head < 0) begin
    fail("pending lookup table of the bench is full");
    return;
  end
  entry = pend_free_head;
  pend_free_head = pend_next[entry];
  pend_word[entry]  = word;
  pend_cycle[entry] = cycle;
  pend_file[entry]  = file_index;
  pend_next[entry]  = -1;
  pend_used[entry]  = 1'b1;
  if (sa_tail[slot] < 0)
    sa_head[slot] = entry;
  else
    pend_next[sa_tail[slot]] = entry;
  sa_tail[slot] = entry;
  sa_waiting[slot] = sa_waiting[slot] + 1;
  pend_total = pend_total + 1;
  in_flight = in_flight + 1;
  sa_outstanding[slot] = sa_outstanding[slot] + 1;
  exp_counter[C_LOOKUPS] = exp_counter[C_LOOKUPS] + 1;
  if (cycle >= window_start && cycle < window_end)
    window_accepts = window_accepts + 1;
endtask

// scoreboard: a new context appears on the port

task automatic sb_context(input bit [287:0] observed);
  int slot;
  int entry;
  int latency;
  bit [63:0] word;
  bit [63:0] number;
  bit [127:0] key;
  bit [2:0] status;
  bit [2:0] expected_status;
  bit [287:0] expected;

  context_total = context_total + 1;
  status = observed[231:229];
  slot = sa_slot(observed[255:232]);
  if (slot < 0 || sa_head[slot] < 0) begin
    fail($sformatf("context of SA %06h with no lookup waiting: %s", observed[255:232], hex288(observed)));
    return;
  end

  // oldest lookup of this SA
  entry = sa_head[slot];
  sa_head[slot] = pend_next[entry];
  if (sa_head[slot] < 0)
    sa_tail[slot] = -1;
  sa_waiting[slot] = sa_waiting[slot] - 1;
  pend_total = pend_total - 1;
  word = pend_word[entry];
  pend_used[entry] = 1'b0;
  pend_next[entry] = pend_free_head;
  pend_free_head = entry;

  latency = int'(cycle - pend_cycle[entry]) - 1;
  last_latency = latency;
  if (pend_cycle[entry] >= window_start && pend_cycle[entry] < window_end && latency > window_max_latency)
    window_max_latency = latency;
  if (latency < 16)
    latency_hist[latency] = latency_hist[latency] + 1;
  if (latency < 5)
    fail($sformatf("context of SA %06h after %0d cycles, below the pipeline depth", word[23:0], latency));

  // expected context
  if (word[63:57] != 0) begin
    expected = make_context('0, '0, '0, ST_MALFORMED, word);
    exp_counter[C_MALFORMED] = exp_counter[C_MALFORMED] + 1;
  end else if (status == ST_FILL_ERROR && err_open[slot]) begin
    err_served[slot] = 1'b1;
    expected = make_context('0, '0, '0, ST_FILL_ERROR, word);
  end else begin
    if (err_open[slot] && !err_served[slot])
      fail($sformatf("SA %06h: a fill answered with an error gave no fill_error context", word[23:0]));
    if (err_open[slot] && status != ST_FILL_ERROR)
      err_open[slot] = 1'b0;
    if (!sb_filled[slot] && status != ST_FILL_ERROR)
      fail($sformatf("SA %06h: context with status %0d although no record was read since reset or invalidate",
                     word[23:0], status));
    if (word[56])
      number = sb_seq[slot] + 1;
    else
      number = inbound_number(sb_seq[slot], word[55:24]);
    key = rec_key(sb_line[slot]);
    case (sb_ecc[slot])
      2'd1: expected_status = ST_CORRECTED;
      2'd2: begin
        expected_status = ST_UNCORRECTABLE;
        key[sb_ecc_a[slot]] = ~key[sb_ecc_a[slot]];
        key[sb_ecc_b[slot]] = ~key[sb_ecc_b[slot]];
      end
      default: expected_status = ST_OK;
    endcase
    expected = make_context(key, number, sb_line[slot], expected_status, word);
    if (status == ST_FILL_ERROR)
      fail($sformatf("SA %06h: fill_error context with no fill answered with an error", word[23:0]));
    sb_seq[slot] = word[56] ? number : inbound_stored(sb_seq[slot], word[55:24]);
    if (expected_status == ST_CORRECTED)
      exp_counter[C_ECC_CORRECTED] = exp_counter[C_ECC_CORRECTED] + 1;
    if (expected_status == ST_UNCORRECTABLE)
      exp_counter[C_ECC_FAILED] = exp_counter[C_ECC_FAILED] + 1;
  end

  if (observed != expected)
    fail($sformatf("SA %06h lookup %016h: context %s expected %s", word[23:0], word, hex288(observed), hex288(expected)));
  if (pend_file[entry] >= 0 && observed != case_line[pend_file[entry]][351:64])
    fail($sformatf("lookup %0d of the case file: context %s, model gives %s", pend_file[entry], hex288(observed),
                   hex288(case_line[pend_file[entry]][351:64])));

  sa_unreleased[slot] = sa_unreleased[slot] + 1;
  if (observed[231:229] <= ST_UNCORRECTABLE)
    sa_ok_unreleased[slot] = sa_ok_unreleased[slot] + 1;
  sa_last_context[slot] = cycle;
  last_context[slot] = observed;
endtask

// engine

task automatic engine_take(input bit [287:0] observed);
  int entry;
  int slot;
  entry = -1;
  for (int i = 0; i < ENG; i++)
    if (!eng_used[i]) begin
      entry = i;
      break;
    end
  if (entry < 0) begin
    fail("engine model of the bench is full");
    return;
  end
  slot = sa_slot(observed[255:232]);
  eng_used[entry]   = 1'b1;
  eng_sa[entry]     = observed[255:232];
  eng_status[entry] = observed[231:229];
  eng_stray[entry]  = 1'b0;
  eng_held[entry]   = rel_hold_all;
  if (slot >= 0 && hold_next[slot] > 0) begin
    eng_held[entry] = 1'b1;
    hold_next[slot] = hold_next[slot] - 1;
  end
  eng_due[entry] = cycle + longint'(rnd_range(rel_delay_min, rel_delay_max));
  eng_count = eng_count + 1;
  exp_counter[C_CONTEXTS] = exp_counter[C_CONTEXTS] + 1;
endtask

// a release with no reference behind it; the caller makes sure the SA has nothing in flight
task automatic push_stray(input bit [23:0] sa);
  int entry;
  entry = -1;
  for (int i = 0; i < ENG; i++)
    if (!eng_used[i]) begin
      entry = i;
      break;
    end
  if (entry < 0)
    return;
  eng_used[entry]  = 1'b1;
  eng_sa[entry]    = sa;
  eng_status[entry] = ST_OK;
  eng_stray[entry] = 1'b1;
  eng_held[entry]  = 1'b0;
  eng_due[entry]   = cycle;
  eng_count = eng_count + 1;
endtask

task automatic release_held(input int slot);
  for (int i = 0; i < ENG; i++)
    if (eng_used[i] && (slot < 0 || sa_slot(eng_sa[i]) == slot)) begin
      eng_held[i] = 1'b0;
      eng_due[i] = cycle + longint'(rnd_range(0, 4));
    end
endtask

function automatic int held_count(input int slot);
  int count;
  count = 0;
  for (int i = 0; i < ENG; i++)
    if (eng_used[i] && eng_held[i] && (slot < 0 || sa_slot(eng_sa[i]) == slot))
      count++;
  return count;
endfunction

task automatic sb_release(input int entry);
  int slot;
  exp_counter[C_RELEASES] = exp_counter[C_RELEASES] + 1;
  if (eng_stray[entry]) begin
    exp_counter[C_STRAY_RELEASES] = exp_counter[C_STRAY_RELEASES] + 1;
  end else begin
    slot = sa_slot(eng_sa[entry]);
    in_flight = in_flight - 1;
    if (slot >= 0) begin
      sa_outstanding[slot] = sa_outstanding[slot] - 1;
      sa_unreleased[slot] = sa_unreleased[slot] - 1;
      if (eng_status[entry] <= ST_UNCORRECTABLE)
        sa_ok_unreleased[slot] = sa_ok_unreleased[slot] - 1;
    end
  end
  eng_used[entry] = 1'b0;
  eng_count = eng_count - 1;
endtask

// AXI address to SA slot, with the base in force or the one before it while a write crosses
function automatic int decode_address(input bit [39:0] address);
  bit [39:0] offset;
  for (int pass = 0; pass < 2; pass++) begin
    if (pass == 1 && !base_window)
      break;
    offset = address - (pass == 0 ? base_cur : base_prev);
    if (offset[4:0] == 0 && offset[39:29] == 0 && sa_slot(offset[28:5]) >= 0)
      return sa_slot(offset[28:5]);
  end
  return -1;
endfunction

function automatic bit attr_ok(input bit [31:0] value, input bit [31:0] mask);
  return ((value ^ attr_cur) & mask) == 0 || (attr_window && ((value ^ attr_prev) & mask) == 0);
endfunction

function automatic bit [63:0] mem_seq(input int slot);
  return mem_rec[slot][191:128];
endfunction

// AXI read address accepted

task automatic sb_read_address();
  int slot;
  int entry;
  bit [23:0] sa;

  exp_counter[C_FILLS] = exp_counter[C_FILLS] + 1;
  if (axi_arlen != 0 || axi_arsize != 3'd5 || axi_arburst != 2'b01 || axi_arlock != 1'b0)
    fail($sformatf("AR with len %0d size %0d burst %0d lock %0d", axi_arlen, axi_arsize, axi_arburst, axi_arlock));
  if (!attr_ok({12'd0, axi_arqos, 9'd0, axi_arprot, axi_arcache}, 32'h000F_007F))
    fail($sformatf("AR cache %h prot %h qos %h do not follow AXI_ATTR %08h", axi_arcache, axi_arprot, axi_arqos,
                   attr_cur));
  if (rd_id_busy[axi_arid])
    fail($sformatf("second read with ARID %0d outstanding", axi_arid));
  slot = decode_address(axi_araddr);
  sa = slot_sa(slot);
  if (slot < 0) begin
    fail($sformatf("AR address %010h is no record of the SA table at %010h", axi_araddr, base_cur));
    return;
  end
  if (sa_waiting[slot] == 0)
    fail($sformatf("record of SA %06h read with no lookup of it waiting", sa));
  if (wb_open[slot] != 0)
    fail($sformatf("record of SA %06h read while its write-back waits for the response", sa));
  if (axi_awvalid && decode_address(axi_awaddr) == slot)
    fail($sformatf("record of SA %06h read while its write-back is offered", sa));
  if (sa_ok_unreleased[slot] != 0)
    fail($sformatf("record of SA %06h read while %0d of its contexts still hold the line", sa,
                   sa_ok_unreleased[slot]));
  if (mem_seq(slot) != sb_seq[slot])
    fail($sformatf("record of SA %06h read with %016h in memory, the cache had reached %016h", sa, mem_seq(slot),
                   sb_seq[slot]));
  fills_of[slot] = fills_of[slot] + 1;

  entry = -1;
  for (int i = 0; i < RD; i++)
    if (!rd_used[i]) begin
      entry = i;
      break;
    end
  rd_used[entry] = 1'b1;
  rd_id[entry]   = axi_arid;
  rd_slot[entry] = slot;
  rd_due[entry]  = cycle + longint'(rnd_range(rd_lat_min, rd_lat_max));
  rd_held[entry] = rd_hold_all;
  case (read_err_mode[slot])
    1: rd_resp[entry] = RESP_SLVERR;
    2: rd_resp[entry] = RESP_DECERR;
    3: begin
      rd_resp[entry] = RESP_SLVERR;
      read_err_mode[slot] = 0;
    end
    4: begin
      rd_resp[entry] = RESP_DECERR;
      read_err_mode[slot] = 0;
    end
    default: rd_resp[entry] = chance(exokay_pct) ? RESP_EXOKAY : RESP_OKAY;
  endcase
  rd_id_busy[axi_arid] = 1'b1;
  rd_count = rd_count + 1;
endtask

// AXI read data accepted

task automatic sb_read_data(input int entry);
  int slot;
  slot = rd_slot[entry];
  if (rd_resp[entry][1]) begin
    exp_counter[C_FILL_ERRORS] = exp_counter[C_FILL_ERRORS] + 1;
    err_open[slot] = 1'b1;
    err_served[slot] = 1'b0;
    sb_filled[slot] = 1'b0;
  end else begin
    sb_line[slot]     = axi_rdata;
    sb_seq[slot]      = axi_rdata[191:128];
    sb_fill_seq[slot] = axi_rdata[191:128];
    sb_filled[slot]   = 1'b1;
    sb_ecc[slot]      = 2'd0;
    if (arm_mode != 0) begin
      sb_ecc[slot]   = 2'(arm_mode);
      sb_ecc_a[slot] = arm_a;
      sb_ecc_b[slot] = arm_b;
      arm_mode = 0;
    end
  end
  rd_id_busy[rd_id[entry]] = 1'b0;
  rd_used[entry] = 1'b0;
  rd_count = rd_count - 1;
endtask

task automatic release_reads();
  for (int i = 0; i < RD; i++)
    if (rd_used[i]) begin
      rd_held[i] = 1'b0;
      rd_due[i] = cycle;
    end
endtask

// AXI write address and data accepted

task automatic sb_write_address();
  int slot;
  bit [23:0] sa;
  exp_counter[C_WRITEBACKS] = exp_counter[C_WRITEBACKS] + 1;
  aw_total = aw_total + 1;
  if (axi_awid != 0 || axi_awlen != 0 || axi_awsize != 3'd5 || axi_awburst != 2'b01 || axi_awlock != 1'b0)
    fail($sformatf("AW with id %0d len %0d size %0d burst %0d lock %0d", axi_awid, axi_awlen, axi_awsize, axi_awburst,
                   axi_awlock));
  if (!attr_ok({8'd0, axi_awqos, 4'd0, 1'b0, axi_awprot, axi_awcache, 8'd0}, 32'h00F0_7F00))
    fail($sformatf("AW cache %h prot %h qos %h do not follow AXI_ATTR %08h", axi_awcache, axi_awprot, axi_awqos,
                   attr_cur));
  slot = decode_address(axi_awaddr);
  sa = slot_sa(slot);
  if (slot < 0)
    fail($sformatf("AW address %010h is no record of the SA table at %010h", axi_awaddr, base_cur));
  else begin
    // Contexts that need no line (malformed, or a fill_error of a line that is gone) may be in flight
    // while the SA is written back, so only contexts with a key count, except for a slot a test watches.
    if (sa_ok_unreleased[slot] != 0 || (slot == strict_pin_slot && sa_unreleased[slot] != 0))
      fail($sformatf("SA %06h written back while %0d of its contexts are in flight", sa, sa_unreleased[slot]));
    if (wb_resend[slot] > 0)
      wb_resend[slot] = wb_resend[slot] - 1;
    else
      wb_open[slot] = wb_open[slot] + 1;
  end
  awq_slot[awq_tail] = slot;
  awq_tail = (awq_tail + 1) % WQ;
endtask

task automatic sb_write_data();
  bit [255:0] other;
  other = axi_wdata;
  other[191:128] = '0;
  if (axi_wstrb != 32'h00FF_0000 || !axi_wlast || other != 0)
    fail($sformatf("W with strobes %08h last %0d and data outside the sequence number %064h", axi_wstrb, axi_wlast,
                   other));
  wq_data[wq_tail] = axi_wdata;
  wq_tail = (wq_tail + 1) % WQ;
endtask

// pair address and data in order, write the memory and queue the response
task automatic pair_writes();
  int slot;
  bit [63:0] written;
  bit [1:0] response;
  while (awq_head != awq_tail && wq_head != wq_tail) begin
    slot = awq_slot[awq_head];
    written = wq_data[wq_head][191:128];
    awq_head = (awq_head + 1) % WQ;
    wq_head = (wq_head + 1) % WQ;
    response = RESP_OKAY;
    if (slot >= 0) begin
      if (written != sb_seq[slot])
        fail($sformatf("SA %06h written back with %016h, its last number is %016h", slot_sa(slot), written,
                       sb_seq[slot]));
      if (sb_seq[slot] == sb_fill_seq[slot])
        fail($sformatf("SA %06h written back although its number is unchanged since the fill", slot_sa(slot)));
      // write_err_mode counts the attempts still to be refused; memory keeps the old record for those
      if (write_err_mode[slot] > 0) begin
        response = (write_err_mode[slot] % 2 == 1) ? RESP_SLVERR : RESP_DECERR;
        write_err_mode[slot] = write_err_mode[slot] - 1;
      end else begin
        response = chance(exokay_pct) ? RESP_EXOKAY : RESP_OKAY;
        mem_rec[slot][191:128] = written;
        sb_fill_seq[slot] = written;
      end
    end
    bq_slot[bq_tail] = slot;
    bq_resp[bq_tail] = response;
    bq_due[bq_tail]  = cycle + longint'(rnd_range(b_lat_min, b_lat_max));
    bq_tail = (bq_tail + 1) % WQ;
  end
endtask

task automatic sb_write_response();
  int slot;
  slot = bq_slot[bq_head];
  if (bq_resp[bq_head][1]) begin
    exp_counter[C_WB_ERRORS] = exp_counter[C_WB_ERRORS] + 1;
    if (slot >= 0)
      wb_resend[slot] = wb_resend[slot] + 1;
  end else if (slot >= 0)
    wb_open[slot] = wb_open[slot] - 1;
  bq_head = (bq_head + 1) % WQ;
endtask

function automatic bit axi_idle();
  return rd_count == 0 && awq_head == awq_tail && wq_head == wq_tail && bq_head == bq_tail && !axi_arvalid &&
         !axi_awvalid && !axi_wvalid;
endfunction

// core reset: the engine and the AXI4 port go down with the block

task automatic bench_core_reset();
  core_resets = core_resets + 1;
  pend_free_head = 0;
  for (int i = 0; i < PEND; i++) begin
    pend_next[i] = (i + 1 < PEND) ? i + 1 : -1;
    pend_used[i] = 1'b0;
  end
  pend_total = 0;
  for (int s = 0; s < SLOTS; s++) begin
    sa_head[s] = -1;
    sa_tail[s] = -1;
    sa_waiting[s] = 0;
    sb_seq[s] = mem_seq(s);
    sb_fill_seq[s] = mem_seq(s);
    shadow_seq[s] = mem_seq(s);
    sb_filled[s] = 1'b0;
    sb_ecc[s] = 2'd0;
    err_open[s] = 1'b0;
    err_served[s] = 1'b0;
    wb_open[s] = 0;
    wb_resend[s] = 0;
    sa_outstanding[s] = 0;
    sa_unreleased[s] = 0;
    sa_ok_unreleased[s] = 0;
    hold_next[s] = 0;
  end
  for (int i = 0; i < ENG; i++)
    eng_used[i] = 1'b0;
  eng_count = 0;
  eng_current = -1;
  for (int i = 0; i < RD; i++)
    rd_used[i] = 1'b0;
  for (int i = 0; i < 16; i++)
    rd_id_busy[i] = 1'b0;
  rd_count = 0;
  rd_current = -1;
  awq_head = 0;
  awq_tail = 0;
  wq_head = 0;
  wq_tail = 0;
  bq_head = 0;
  bq_tail = 0;
  b_presenting = 1'b0;
  in_flight = 0;
  for (int i = 0; i < COUNTERS; i++)
    exp_counter[i] = 0;
  enable_shadow = 1'b0;
  enable_window = 1'b0;
  base_cur = '0;
  base_prev = '0;
  base_window = 1'b0;
  attr_cur = '0;
  attr_prev = '0;
  attr_window = 1'b0;
  arm_mode = 0;
  sweep_seen = 1'b0;
  hold_armed = 1'b0;
  ctx_prev_valid = 1'b0;
  ctx_prev_taken = 1'b0;
  ar_prev_wait = 1'b0;
  aw_prev_wait = 1'b0;
  w_prev_wait = 1'b0;
  r_stall = 0;
  b_stall = 0;
endtask

// core outputs that must be low while rst_core_n is low and for two clk_core edges after it rises
task automatic check_core_reset_outputs(input string where);
  if (lookup_ready || release_ready || context_valid || axi_arvalid || axi_rready || axi_awvalid || axi_wvalid ||
      axi_bready)
    fail($sformatf("%s: lookup_ready %b release_ready %b context_valid %b arvalid %b rready %b awvalid %b wvalid %b bready %b",
                   where, lookup_ready, release_ready, context_valid, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid,
                   axi_bready));
endtask

// core clock: monitors first, then the bench drives its outputs for the next cycle

always @(posedge clk_core) begin
  cycle = cycle + 1;
  scan_in <= 16'(rand64());
  if (!rst_core_n) begin
    if (!core_reset_handled)
      bench_core_reset();
    core_reset_handled = 1'b1;
    core_release_pending = 1'b1;
    lookup_valid <= lq_loaded;
    release_valid <= 1'b0;
    context_ready <= chance(50);
    axi_arready <= 1'b0;
    axi_rvalid <= 1'b0;
    axi_awready <= 1'b0;
    axi_wready <= 1'b0;
    axi_bvalid <= 1'b0;
  end else begin
    core_reset_handled = 1'b0;
    monitor_core();
    drive_core();
  end
end

always @(posedge rst_core_n)
  core_release_cycle = cycle;

task automatic monitor_core();
  bit taken;

  // measurement window
  if (cycle == window_start) begin
    window_accepts = 0;
    window_max_latency = 0;
  end

  // sweep and ready rules
  if (core_release_pending) begin
    if (release_ready) begin
      sweep_cycles = int'(cycle - core_release_cycle);
      if (sweep_cycles < 128 || sweep_cycles > 144)
        fail($sformatf("release_ready rose %0d cycles after the core reset ended", sweep_cycles));
      core_release_pending = 1'b0;
      sweep_seen = 1'b1;
    end else if (cycle - core_release_cycle > 200) begin
      fail("release_ready still low 200 cycles after the core reset ended");
      core_release_pending = 1'b0;
      sweep_seen = 1'b1;
    end
  end else if (!release_ready)
    fail("release_ready low after the sweep");
  if (lookup_ready && (!sweep_seen || (!enable_shadow && !enable_window)))
    fail($sformatf("lookup_ready high with sweep done %0d and CTRL.ENABLE %0d", sweep_seen, enable_shadow));

  // lookup port
  if (lookup_valid && lookup_ready) begin
    sb_lookup(lookup_data, lq_file[lq_head]);
    lq_head = (lq_head + 1) % LQ;
    lq_loaded = 1'b0;
  end

  // Payloads hold their value while their valid is low. The specification leaves idle values open, but the
  // block holds them, and checking that makes faults in the load paths visible.
  if (hold_armed && !ctx_prev_valid && !context_valid && context_data != ctx_prev_data)
    fail("context_data changed while context_valid was low");
  if (hold_armed && !ar_prev_valid && !axi_arvalid && ar_payload() != ar_prev_payload)
    fail("AR payload changed while arvalid was low");
  if (hold_armed && !aw_prev_valid && !axi_awvalid && aw_payload() != aw_prev_payload)
    fail("AW payload changed while awvalid was low");
  if (hold_armed && !w_prev_valid && !axi_wvalid && w_payload() != w_prev_payload)
    fail("W payload changed while wvalid was low");
  hold_armed = sweep_seen;

  // context port
  if (ctx_prev_valid && !ctx_prev_taken && (!context_valid || context_data != ctx_prev_data))
    fail($sformatf("context withdrawn or changed before it was taken: valid %0d data %s, was %s", context_valid,
                   hex288(context_data), hex288(ctx_prev_data)));
  taken = context_valid && context_ready;
  if (context_valid && (!ctx_prev_valid || ctx_prev_taken))
    sb_context(context_data);
  if (taken)
    engine_take(context_data);
  ctx_prev_valid = context_valid;
  ctx_prev_taken = taken;
  ctx_prev_data = context_data;

  // release port
  if (release_valid && release_ready && eng_current >= 0) begin
    sb_release(eng_current);
    eng_current = -1;
  end

  // AXI read address
  if (ar_prev_wait && (!axi_arvalid || ar_payload() != ar_prev_payload))
    fail("AR withdrawn or changed before arready");
  if (axi_arvalid && axi_arready)
    sb_read_address();
  ar_prev_wait = axi_arvalid && !axi_arready;
  ar_prev_valid = axi_arvalid;
  ar_prev_payload = ar_payload();

  // AXI read data
  if (axi_rvalid && rd_current >= 0) begin
    if (axi_rready) begin
      sb_read_data(rd_current);
      rd_current = -1;
      r_stall = 0;
    end else begin
      r_stall = r_stall + 1;
      if (r_stall == 300)
        fail("rready low for 300 cycles with read data offered");
    end
  end

  // AXI write address and data, offered together
  if (aw_prev_wait && (!axi_awvalid || aw_payload() != aw_prev_payload))
    fail("AW withdrawn or changed before awready");
  if (w_prev_wait && (!axi_wvalid || w_payload() != w_prev_payload))
    fail("W withdrawn or changed before wready");
  if (axi_awvalid && !axi_wvalid && wq_head == wq_tail)
    fail("AW offered without its W");
  if (axi_wvalid && !axi_awvalid && awq_head == awq_tail)
    fail("W offered before its AW");
  if (axi_awvalid && axi_awready)
    sb_write_address();
  if (axi_wvalid && axi_wready)
    sb_write_data();
  aw_prev_wait = axi_awvalid && !axi_awready;
  aw_prev_valid = axi_awvalid;
  aw_prev_payload = aw_payload();
  w_prev_wait = axi_wvalid && !axi_wready;
  w_prev_valid = axi_wvalid;
  w_prev_payload = w_payload();
  pair_writes();

  // AXI write response
  if (axi_bvalid && b_presenting) begin
    if (axi_bready) begin
      sb_write_response();
      b_presenting = 1'b0;
      b_stall = 0;
    end else begin
      b_stall = b_stall + 1;
      if (b_stall == 300)
        fail("bready low for 300 cycles with a write response offered");
    end
  end

  // reset trigger on a channel state
  if (trig_channel == 0)
    trig_cycle = -1;
  else if (trig_cycle < 0 && trigger_condition())
    trig_cycle = cycle;

  // age of waiting lookups
  if (cycle % 256 == 0)
    check_ages();
endtask

function automatic bit [68:0] ar_payload();
  return {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot, axi_arqos};
endfunction

function automatic bit [68:0] aw_payload();
  return {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awqos};
endfunction

function automatic bit [288:0] w_payload();
  return {axi_wdata, axi_wstrb, axi_wlast};
endfunction

// channel states that can trigger a reset: 1 AR offered, 2 R offered, 3 AW offered, 4 W offered, 5 B offered
function automatic bit trigger_condition();
  case (trig_channel)
    1: return axi_arvalid;
    2: return axi_rvalid;
    3: return axi_awvalid;
    4: return axi_wvalid;
    5: return axi_bvalid;
    default: return 1'b0;
  endcase
endfunction

// a lookup is reported once, then its clock restarts
task automatic check_ages();
  for (int i = 0; i < PEND; i++)
    if (pend_used[i] && pend_cycle[i] + longint'(max_age) < cycle) begin
      fail($sformatf("lookup %016h waits for its context since cycle %0d", pend_word[i], pend_cycle[i]));
      pend_cycle[i] = cycle;
    end
endtask

task automatic drive_core();
  int pick;
  int start;
  int due_count;

  // classifier
  if (!lq_loaded && lq_head != lq_tail) begin
    if (lq_wait < 0)
      lq_wait = lq_gap[lq_head];
    if (lq_wait == 0) begin
      lq_word[lq_head] = build_lookup(lq_head);
      lq_kind[lq_head] = KIND_WORD;
      lq_loaded = 1'b1;
      lq_wait = -1;
    end else
      lq_wait = lq_wait - 1;
  end
  lookup_valid <= lq_loaded;
  lookup_data <= lq_loaded ? lq_word[lq_head] : rand64();

  // engine
  if (ctx_period > 0)
    context_ready <= !ctx_hold && eng_count < ENG - 8 && (cycle - ctx_phase) % longint'(ctx_period) == 0;
  else
    context_ready <= !ctx_hold && eng_count < ENG - 8 && chance(ctx_ready_pct);
  if (eng_current < 0 && eng_count > 0) begin
    start = int'(rnd(ENG));
    for (int k = 0; k < ENG; k++) begin
      pick = (start + k) % ENG;
      if (eng_used[pick] && !eng_held[pick] && eng_due[pick] <= cycle) begin
        eng_current = pick;
        break;
      end
    end
  end
  release_valid <= eng_current >= 0;
  release_data <= eng_current >= 0 ? eng_sa[eng_current] : 24'(rand64());

  // read address and data
  axi_arready <= !ar_block && chance(ar_ready_pct);
  if (rd_current < 0 && rd_count > 0 && chance(r_valid_pct)) begin
    due_count = 0;
    for (int i = 0; i < RD; i++)
      if (rd_used[i] && !rd_held[i] && rd_due[i] <= cycle) begin
        due_count++;
        if (rnd(due_count) == 0)
          rd_current = i;
      end
  end
  if (rd_current >= 0) begin
    axi_rvalid <= 1'b1;
    axi_rid <= rd_id[rd_current];
    axi_rdata <= mem_rec[rd_slot[rd_current]];
    axi_rresp <= rd_resp[rd_current];
    axi_rlast <= 1'b1;
  end else begin
    axi_rvalid <= 1'b0;
    axi_rid <= 4'(rand64());
    axi_rdata <= rand256();
    axi_rresp <= 2'(rand64());
    axi_rlast <= rand_bit();
  end

  // write address, data and response
  axi_awready <= !aw_block && chance(aw_ready_pct);
  axi_wready <= !w_block && chance(w_ready_pct);
  if (!b_presenting && bq_head != bq_tail && !b_hold && bq_due[bq_head] <= cycle)
    b_presenting = 1'b1;
  axi_bvalid <= b_presenting;
  axi_bid <= b_presenting ? 4'd0 : 4'(rand64());
  axi_bresp <= b_presenting ? bq_resp[bq_head] : 2'(rand64());
endtask
