// AHB-Lite master, register access, resets and the common steps of every test

// The AHB-Lite master is one process that serves requests in order, so that each call site of a register
// access stays small when Verilator inlines it.
int        ahb_request;
int        ahb_served;
int        ahb_kind;
bit        ahb_write_request;
bit [11:0] ahb_address_request;
bit [2:0]  ahb_size_request;
bit [31:0] ahb_data_request;
bit [31:0] ahb_read_data;
bit        ahb_error;
bit        ahb_aborted;
int        ahb_waits;
bit        ahb_error_first;
longint    ahb_transfers;

task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [2:0] size, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit aborted);
  ahb_kind = write ? 1 : 0;
  ahb_write_request = write;
  ahb_address_request = address;
  ahb_size_request = size;
  ahb_data_request = wdata;
  ahb_request = ahb_request + 1;
  wait (ahb_served == ahb_request);
  rdata = ahb_read_data;
  error = ahb_error;
  aborted = ahb_aborted;
endtask

// transfers that the slave must ignore: an unselected write, then a selected IDLE
task automatic unselected_write(input bit [11:0] address, input bit [31:0] value);
  ahb_kind = 2;
  ahb_address_request = address;
  ahb_data_request = value;
  ahb_request = ahb_request + 1;
  wait (ahb_served == ahb_request);
endtask

// Single transfers. The address phase is held through a fabric reset, the data phase is dropped by one.
// Signals change on the falling edge, because Verilator may let a coroutine's nonblocking assignment made at a
// rising edge reach the flops sampling at that same edge.
initial begin : ahb_master
  int waits;
  int resets_at_start;
  wait (bench_ready);
  forever begin
    wait (ahb_request != ahb_served);
    ahb_aborted = 1'b0;
    ahb_error = 1'b0;
    ahb_read_data = '0;
    if (ahb_kind == 2) begin
      // an unselected write, a selected IDLE, and a write offered only while ahb_hready is held low
      for (int pass = 0; pass < 3; pass++) begin
        @(negedge clk_fabric);
        ahb_hsel   <= pass != 0;
        ahb_htrans <= pass == 1 ? 2'b00 : 2'b10;
        ahb_haddr  <= ahb_address_request;
        ahb_hwrite <= 1'b1;
        ahb_hsize  <= 3'd2;
        ahb_hready_block <= pass == 2;
        do
          @(posedge clk_fabric);
        while (!ahb_hreadyout);
        if (pass == 2)
          @(posedge clk_fabric);
        @(negedge clk_fabric);
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= ahb_data_request;
        ahb_hready_block <= 1'b0;
        @(posedge clk_fabric);
        if (!ahb_hreadyout || ahb_hresp)
          fail($sformatf("ignored transfer answered with hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
      end
    end else begin
      resets_at_start = core_resets;
      if (ahb_write_request && ahb_size_request == 3'd2)
        open_windows(ahb_address_request, ahb_data_request);
      @(negedge clk_fabric);
      ahb_hsel   <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr  <= ahb_address_request;
      ahb_hwrite <= ahb_write_request;
      ahb_hsize  <= ahb_size_request;

      // address phase
      waits = 0;
      do begin
        @(posedge clk_fabric);
        waits++;
        if (waits == 2000) begin
          fail($sformatf("AHB address phase at %03h not accepted in 2000 fabric cycles", ahb_address_request));
          break;
        end
      end while (!ahb_hreadyout);
      @(negedge clk_fabric);
      ahb_hsel   <= rand_bit();
      ahb_htrans <= 2'b00;
      ahb_haddr  <= 12'(rand64());
      ahb_hwrite <= rand_bit();
      ahb_hsize  <= 3'(rand64());
      ahb_hwdata <= ahb_data_request;

      // data phase
      waits = 0;
      forever begin
        @(posedge clk_fabric);
        if (!rst_fabric_n) begin
          ahb_aborted = 1'b1;
          break;
        end
        if (ahb_hreadyout)
          break;
        waits++;
        if (waits == 400) begin
          fail($sformatf("AHB transfer at %03h without a response in 400 fabric cycles", ahb_address_request));
          ahb_aborted = 1'b1;
          break;
        end
      end
      if (!ahb_aborted) begin
        ahb_read_data = ahb_hrdata;
        ahb_error = ahb_hresp;
        // the crossing adds 4 to 6 wait states to a read and 5 to 6 to a write at the functional clocks
        if (!ahb_error && ahb_address_request > R_CONFIG && core_resets == resets_at_start && rst_core_n &&
            fabric_period_ns == 2.5 && core_period_ns > 1.1 && core_period_ns < 1.12 &&
            (waits > 6 || waits < (ahb_write_request ? 5 : 4)))
          fail($sformatf("%s of %03h took %0d wait states", ahb_write_request ? "write" : "read",
                         ahb_address_request, waits));
        if (ahb_error && !ahb_write_request && ahb_read_data != 0)
          fail($sformatf("ERROR response to a read of %03h with data %08h", ahb_address_request, ahb_read_data));
      end
      ahb_hwdata <= rand32();
      ahb_waits = waits;
      ahb_transfers = ahb_transfers + 1;
      // a core reset during the transfer has already put the registers back
      if (ahb_write_request && ahb_size_request == 3'd2 && core_resets == resets_at_start)
        close_windows(ahb_address_request, ahb_data_request, !ahb_aborted && !ahb_error);
    end
    ahb_served = ahb_served + 1;
  end
end

// The two-cycle ERROR response, and OKAY otherwise. ahb_hrdata may change only in the last cycle of a transfer
// and the cycle after, which the block keeps although the specification leaves it open.
bit        ahb_data_phase;
bit        ahb_ending;
bit        ahb_ended;
bit        ahb_hold_armed;
bit [31:0] ahb_prev_rdata;

always @(posedge clk_fabric) begin
  if (!rst_fabric_n) begin
    ahb_error_first = 1'b0;
    ahb_data_phase = 1'b0;
    ahb_ended = 1'b0;
    ahb_hold_armed = 1'b0;
  end else begin
    if (ahb_error_first && !(ahb_hresp && ahb_hreadyout))
      fail("AHB ERROR response not completed in its second cycle");
    if (!ahb_error_first && ahb_hresp && ahb_hreadyout)
      fail("AHB ERROR response without its first cycle");
    ahb_error_first = ahb_hresp && !ahb_hreadyout;

    ahb_ending = ahb_data_phase && ahb_hreadyout;
    if (ahb_hold_armed && ahb_hrdata != ahb_prev_rdata && !ahb_ending && !ahb_ended)
      fail($sformatf("ahb_hrdata changed to %08h outside the end of a transfer", ahb_hrdata));
    ahb_ended = ahb_ending;
    ahb_prev_rdata = ahb_hrdata;
    ahb_hold_armed = 1'b1;
    if (ahb_data_phase && ahb_hreadyout)
      ahb_data_phase = 1'b0;
    if (ahb_hsel && ahb_htrans[1] && ahb_hready)
      ahb_data_phase = 1'b1;
  end
end

// register access

task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] value, output bit [31:0] data,
                          output bit error);
  bit aborted;
  ahb_transfer(write, address, 3'd2, value, data, error, aborted);
  if (aborted)
    fail($sformatf("AHB transfer at %03h dropped", address));
endtask

task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
  bit error;
  reg_access(1'b0, address, rand32(), data, error);
  if (error)
    fail($sformatf("read of %03h got ERROR", address));
endtask

task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected);
  bit [31:0] data;
  reg_read(address, data);
  if (data != expected)
    fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
endtask

task automatic reg_expect_error(input bit write, input bit [11:0] address, input bit [2:0] size, input bit [31:0] value);
  bit [31:0] data;
  bit error;
  bit aborted;
  ahb_transfer(write, address, size, value, data, error, aborted);
  if (!error)
    fail($sformatf("%s of %03h with size %0d got OKAY, ERROR expected", write ? "write" : "read", address, size));
endtask

function automatic bit [31:0] reg_mask(input bit [11:0] address);
  case (address)
    R_CTRL:       return 32'h0000_0001;
    R_BASE_LO:    return 32'hFFFF_FFE0;
    R_BASE_HI:    return 32'h0000_00FF;
    R_AXI_ATTR:   return 32'h00FF_7F7F;
    R_ERR_INJECT: return 32'h0003_7F7F;
    R_INVALIDATE: return 32'h00FF_FFFF;
    default:      return 32'hFFFF_FFFF;
  endcase
endfunction

task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
  bit [31:0] data;
  bit error;
  reg_access(1'b1, address, value, data, error);
  if (error)
    fail($sformatf("write of %08h to %03h got ERROR", value, address));
endtask

// The core registers as the bench expects them. A value that a write is changing may show either way until
// the write is answered, so the bench keeps the previous one in a window meanwhile.

task automatic open_windows(input bit [11:0] address, input bit [31:0] value);
  bit [31:0] kept;
  kept = value & reg_mask(address);
  case (address)
    R_CTRL: enable_window = 1'b1;
    R_BASE_LO: begin
      base_prev = base_cur;
      base_cur[31:0] = kept;
      base_window = 1'b1;
    end
    R_BASE_HI: begin
      base_prev = base_cur;
      base_cur[39:32] = kept[7:0];
      base_window = 1'b1;
    end
    R_AXI_ATTR: begin
      attr_prev = attr_cur;
      attr_cur = kept;
      attr_window = 1'b1;
    end
    default: ;
  endcase
endtask

task automatic close_windows(input bit [11:0] address, input bit [31:0] value, input bit taken);
  if (!taken) begin
    if (base_window)
      base_cur = base_prev;
    if (attr_window)
      attr_cur = attr_prev;
  end else
    case (address)
      R_CTRL: enable_shadow = value[0];
      // a DOUBLE write with A equal to B that was taken (version 1) arms a single-bit error
      R_ERR_INJECT: begin
        if (value[17] && value[6:0] != value[14:8])
          arm_mode = 2;
        else
          arm_mode = value[17:16] != 0 ? 1 : 0;
        arm_a = value[6:0];
        arm_b = value[14:8];
      end
      default:
        if (address >= R_COUNTERS && address < R_COUNTERS + 4 * COUNTERS)
          exp_counter[(address - R_COUNTERS) / 4] = 0;
    endcase
  enable_window = 1'b0;
  base_window = 1'b0;
  attr_window = 1'b0;
endtask

task automatic set_base(input bit [39:0] base);
  reg_write(R_BASE_LO, base[31:0]);
  reg_write(R_BASE_HI, {24'd0, base[39:32]});
endtask

task automatic set_enable(input bit enable);
  reg_write(R_CTRL, {31'd0, enable});
endtask

function automatic bit [31:0] random_attr();
  return rand32() & 32'h00FF_7F7F;
endfunction

function automatic bit [39:0] random_base();
  bit [39:0] base;
  base = 40'(rand64());
  base[4:0] = '0;
  // keep the whole table below 2^40 so that no address wraps
  if (base[39:36] == 4'hF)
    base[39] = 1'b0;
  return base;
endfunction

// resets

task automatic core_reset_pulse(input real width_ns);
  rst_core_n = 1'b0;
  #(width_ns);
  rst_core_n = 1'b1;
endtask

task automatic fabric_reset_pulse(input real width_ns);
  rst_fabric_n = 1'b0;
  #(width_ns);
  rst_fabric_n = 1'b1;
endtask

// both resets, each of the given width, the second starting the given time after the first
task automatic both_reset_pulse(input real width_ns, input real skew_ns, input bit core_first);
  fork
    begin
      if (!core_first)
        #(skew_ns);
      core_reset_pulse(width_ns);
    end
    begin
      if (core_first)
        #(skew_ns);
      fabric_reset_pulse(width_ns);
    end
  join
endtask

function automatic real min_reset_ns();
  return 4.0 * slow_period_ns;
endfunction

// wait for the sweep, reading STATUS until the core answers
task automatic wait_sweep();
  bit [31:0] data;
  bit error;
  bit aborted;
  int tries;
  tries = 0;
  forever begin
    ahb_transfer(1'b0, R_STATUS, 3'd2, 32'd0, data, error, aborted);
    tries++;
    if (!aborted && !error) begin
      if (!data[0])
        fail($sformatf("STATUS read OKAY before the sweep ended: %08h", data));
      else if (data != 32'h0000_0001)
        fail($sformatf("STATUS after the sweep reads %08h, expected 00000001", data));
      break;
    end
    if (tries == 200) begin
      fail("STATUS still answered with ERROR after 200 reads");
      break;
    end
  end
  if (!sweep_seen)
    fail("STATUS shows the sweep done before release_ready rose");
endtask

// core registers as a core reset leaves them; counters hold only what the bench did since
task automatic check_core_reset_values();
  reg_expect(R_CTRL, 32'd0);
  reg_expect(R_BASE_LO, 32'd0);
  reg_expect(R_BASE_HI, 32'd0);
  reg_expect(R_AXI_ATTR, 32'd0);
  reg_expect(R_INVALIDATE, 32'd0);
  reg_expect(R_ERR_INJECT, 32'd0);
  for (int i = 0; i < COUNTERS; i++)
    reg_expect(R_COUNTERS + 12'(4 * i), exp_counter[i]);
endtask

task automatic configure(input bit [39:0] base, input bit [31:0] attr);
  set_base(base);
  reg_write(R_AXI_ATTR, attr);
  set_enable(1'b1);
endtask

// the bench's own state at time zero
task automatic bench_init();
  init_pool();
  cycle = 0;
  lq_head = 0;
  lq_tail = 0;
  lq_wait = -1;
  lq_loaded = 1'b0;
  lq_serial = 0;
  strict_pin_slot = -1;
  for (int s = 0; s < SLOTS; s++) begin
    mem_rec[s] = base_record(slot_sa(s));
    read_err_mode[s] = 0;
    write_err_mode[s] = 0;
    fills_of[s] = 0;
    sa_last_context[s] = 0;
  end
  for (int i = 0; i < PEND; i++) begin
    pend_cycle[i] = 0;
    pend_word[i] = '0;
    pend_file[i] = -1;
  end
  for (int i = 0; i < ENG; i++) begin
    eng_held[i] = 1'b0;
    eng_due[i] = 0;
  end
  bench_core_reset();
  core_reset_handled = 1'b0;
  core_release_pending = 1'b0;
  core_release_cycle = 0;
  case_count = 0;
  window_start = -1;
  window_end = -1;
  window_accepts = 0;
  window_max_latency = 0;
  last_latency = 0;
  context_total = 0;
  for (int i = 0; i < 16; i++)
    latency_hist[i] = 0;
  ctx_ready_pct = 100;
  ctx_hold = 1'b0;
  ctx_period = 0;
  ctx_phase = 0;
  rel_delay_min = 1;
  rel_delay_max = 8;
  rel_hold_all = 1'b0;
  rd_hold_all = 1'b0;
  rd_lat_min = 4;
  rd_lat_max = 20;
  r_valid_pct = 100;
  exokay_pct = 10;
  ar_ready_pct = 100;
  ar_block = 1'b0;
  b_hold = 1'b0;
  b_lat_min = 2;
  b_lat_max = 12;
  aw_ready_pct = 100;
  w_ready_pct = 100;
  aw_block = 1'b0;
  w_block = 1'b0;
  aw_total = 0;
  trig_channel = 0;
  trig_cycle = -1;
  max_age = 4000;
  ahb_error_first = 1'b0;
  ahb_transfers = 0;
  ahb_request = 0;
  ahb_served = 0;
  ahb_hready_block = 1'b0;
  sweep_cycles = 0;

  rst_core_n = 1'b0;
  rst_fabric_n = 1'b0;
  test_mode = 1'b0;
  scan_en = 1'b0;
  scan_in = '0;
  lookup_valid = 1'b0;
  lookup_data = '0;
  context_ready = 1'b0;
  release_valid = 1'b0;
  release_data = '0;
  axi_arready = 1'b0;
  axi_rvalid = 1'b0;
  axi_rid = '0;
  axi_rdata = '0;
  axi_rresp = '0;
  axi_rlast = 1'b0;
  axi_awready = 1'b0;
  axi_wready = 1'b0;
  axi_bvalid = 1'b0;
  axi_bid = '0;
  axi_bresp = '0;
  ahb_hsel = 1'b0;
  ahb_haddr = '0;
  ahb_htrans = 2'b00;
  ahb_hwrite = 1'b0;
  ahb_hsize = 3'd2;
  ahb_hwdata = '0;
endtask

// first reset of a run: both resets low from time zero, released apart
task automatic power_on(input bit [39:0] base, input bit [31:0] attr);
  repeat (3)
    @(posedge clk_fabric);
  reset_checks = 1'b1;
  #(min_reset_ns());
  rst_fabric_n = 1'b1;
  #(0.3 * core_period_ns + rnd(1000) / 1000.0);
  rst_core_n = 1'b1;
  wait_sweep();
  configure(base, attr);
endtask

// all traffic finished: every lookup answered, every context released, the AXI port idle for 40 cycles
task automatic wait_quiet(input int limit);
  int quiet;
  longint start;
  quiet = 0;
  start = cycle;
  while (quiet < 40) begin
    @(posedge clk_core);
    if (lq_head == lq_tail && !lq_loaded && pend_total == 0 && eng_count == 0 && eng_current < 0 && axi_idle() &&
        !context_valid)
      quiet++;
    else
      quiet = 0;
    if (cycle - start > longint'(limit)) begin
      fail($sformatf("traffic not drained after %0d cycles: %0d lookups queued, %0d waiting, %0d with the engine (%0d held), %0d reads open",
                     limit, lq_size(), pend_total, eng_count, held_count(-1), rd_count));
      break;
    end
  end
endtask

task automatic wait_cycles(input int count);
  repeat (count)
    @(posedge clk_core);
endtask

// wait until the bench has sent every queued lookup
task automatic wait_sent(input int limit);
  longint start;
  start = cycle;
  while ((lq_head != lq_tail || lq_loaded) && cycle - start < longint'(limit))
    @(posedge clk_core);
  if (lq_head != lq_tail || lq_loaded)
    fail($sformatf("lookups still queued after %0d cycles", limit));
endtask

// counters and STATUS against the bench's count, with traffic stopped; merges < 0 checks a bound only
task automatic check_counters(input int merges);
  bit [31:0] data;
  for (int i = 0; i < COUNTERS; i++) begin
    reg_read(R_COUNTERS + 12'(4 * i), data);
    if (i == C_MERGES) begin
      if (merges >= 0 && data != 32'(merges))
        fail($sformatf("MERGES reads %0d, expected %0d", data, merges));
      if (merges < 0 && data > exp_counter[C_LOOKUPS])
        fail($sformatf("MERGES reads %0d, more than the %0d lookups", data, exp_counter[C_LOOKUPS]));
    end else if (data != exp_counter[i])
      fail($sformatf("counter at %03h reads %0d, expected %0d", R_COUNTERS + 12'(4 * i), data, exp_counter[i]));
  end
  reg_expect(R_STATUS, 32'h0000_0001);
endtask

task automatic clear_counters();
  for (int i = 0; i < COUNTERS; i++)
    reg_write(R_COUNTERS + 12'(4 * i), rand32());
endtask

task automatic finish_run();
  string histogram;
  histogram = "";
  for (int i = 5; i < 16; i++)
    histogram = {histogram, $sformatf(" %0d", latency_hist[i])};
  $display("%0t ns [%s] %0d cycles, %0d lookups, %0d contexts, %0d AHB transfers, latency 5..15:%s", $realtime,
           test_name, cycle, exp_counter[C_LOOKUPS], context_total, ahb_transfers, histogram);
  if (error_count == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d errors", error_count);
  $finish;
endtask
