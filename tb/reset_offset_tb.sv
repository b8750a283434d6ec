// Output gate resets of the patched RTL released one clk_core edge before and after the core's synchronized reset
`timescale 1ns/1ps

module reset_offset_tb;

  `include "sac_tb_util.svh"

  // ports of the block, as the unforced copy drives them
  logic          clk_core;
  logic          clk_fabric;
  logic          rst_core_n;
  logic          rst_fabric_n;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic          lookup_valid;
  logic          lookup_ready;
  logic [63:0]   lookup_data;
  logic          context_valid;
  logic          context_ready;
  logic [287:0]  context_data;
  logic          release_valid;
  logic          release_ready;
  logic [23:0]   release_data;

  logic          axi_arvalid;
  logic          axi_arready;
  logic [3:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_arlock;
  logic [3:0]    axi_arcache;
  logic [2:0]    axi_arprot;
  logic [3:0]    axi_arqos;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [3:0]    axi_rid;
  logic [255:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [3:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_awlock;
  logic [3:0]    axi_awcache;
  logic [2:0]    axi_awprot;
  logic [3:0]    axi_awqos;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [3:0]    axi_bid;
  logic [1:0]    axi_bresp;

  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;

  bit ahb_hready_block;
  assign ahb_hready = ahb_hreadyout && !ahb_hready_block;

  // Top-level outputs in one vector, in port order
  localparam int OUTPUTS = 34;
  localparam int OUTPUT_BITS = 773;
  localparam int COPIES = 8;
  localparam int RUNS = 3;

  string output_names [OUTPUTS] = '{
    "scan_out", "lookup_ready", "context_valid", "context_data", "release_ready", "axi_arvalid", "axi_arid",
    "axi_araddr", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos",
    "axi_rready", "axi_awvalid", "axi_awid", "axi_awaddr", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock",
    "axi_awcache", "axi_awprot", "axi_awqos", "axi_wvalid", "axi_wdata", "axi_wstrb", "axi_wlast", "axi_bready",
    "ahb_hrdata", "ahb_hreadyout", "ahb_hresp"};
  int output_widths [OUTPUTS] = '{
    16, 1, 1, 288, 1, 1, 4, 40, 8, 3, 2, 1, 4, 3, 4, 1, 1, 4, 40, 8, 3, 2, 1, 4, 3, 4, 1, 256, 32, 1, 1, 32, 1, 1};
  string copy_names [COPIES] = '{
    "u_lookup_ready_rst", "u_release_ready_rst", "u_context_valid_rst", "gen_axi_rst[0].u_rst",
    "gen_axi_rst[1].u_rst", "gen_axi_rst[2].u_rst", "gen_axi_rst[3].u_rst", "gen_axi_rst[4].u_rst"};
  string run_names [RUNS] = '{"unforced", "early", "late"};

  logic [OUTPUT_BITS-1:0] observed [RUNS];
  logic [COPIES-1:0]      copy_stage [RUNS];
  logic                   core_stage [RUNS];

  // Release edge of every output copy against u_reset_sync_core.second_stage, per run. The late run's
  // offsets can be changed for the self-test (+late_copy=N +late_edges=M).
  int offset [RUNS][COPIES];

  // Three instances of the block, one per run, on one stimulus that reacts to the unforced run only
  for (genvar run = 0; run < RUNS; run++) begin : gen_run
    wire [15:0]  scan_out;
    wire         lookup_ready;
    wire         context_valid;
    wire [287:0] context_data;
    wire         release_ready;
    wire         axi_arvalid;
    wire [3:0]   axi_arid;
    wire [39:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    wire         axi_arlock;
    wire [3:0]   axi_arcache;
    wire [2:0]   axi_arprot;
    wire [3:0]   axi_arqos;
    wire         axi_rready;
    wire         axi_awvalid;
    wire [3:0]   axi_awid;
    wire [39:0]  axi_awaddr;
    wire [7:0]   axi_awlen;
    wire [2:0]   axi_awsize;
    wire [1:0]   axi_awburst;
    wire         axi_awlock;
    wire [3:0]   axi_awcache;
    wire [2:0]   axi_awprot;
    wire [3:0]   axi_awqos;
    wire         axi_wvalid;
    wire [255:0] axi_wdata;
    wire [31:0]  axi_wstrb;
    wire         axi_wlast;
    wire         axi_bready;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;

    tamarack_sac dut (.*);

    assign observed[run] = {
      scan_out, lookup_ready, context_valid, context_data, release_ready, axi_arvalid, axi_arid, axi_araddr,
      axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot, axi_arqos, axi_rready, axi_awvalid,
      axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awqos,
      axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready, ahb_hrdata, ahb_hreadyout, ahb_hresp};
    assign copy_stage[run] = {
      dut.gen_axi_rst[4].u_rst.second_stage, dut.gen_axi_rst[3].u_rst.second_stage,
      dut.gen_axi_rst[2].u_rst.second_stage, dut.gen_axi_rst[1].u_rst.second_stage,
      dut.gen_axi_rst[0].u_rst.second_stage, dut.u_context_valid_rst.second_stage,
      dut.u_release_ready_rst.second_stage, dut.u_lookup_ready_rst.second_stage};
    assign core_stage[run] = dut.u_reset_sync_core.second_stage;

    // The unforced synchronizer releases at the second clk_core edge after rst_core_n rises, because the
    // stimulus never releases a reset at a clock edge. A copy due at edge T is held low until just after
    // edge T and then set, or set just after edge T while its own flops would still hold it low. A release
    // keeps the value, and the copy's own flops load 1 from the next edge on. Actions per copy: 1 force low,
    // 2 force high, 3 release.
    if (run > 0) begin : gen_force
      initial forever begin
        bit [1:0] action [COPIES];
        @(posedge rst_core_n);
        for (int step = 0; step <= 2 * (2 + COPIES); step++) begin
          if (step > 0) begin
            if (step % 2 == 1)
              @(posedge clk_core);
            #0.001;
          end
          for (int copy = 0; copy < COPIES; copy++) begin
            action[copy] = 2'd0;
            if (step == 0 && offset[run][copy] > 0)
              action[copy] = 2'd1;
            else if (step % 2 == 1 && offset[run][copy] != 0 && 2 + offset[run][copy] == (step + 1) / 2)
              action[copy] = 2'd2;
            else if (step > 0 && step % 2 == 0 && ((offset[run][copy] > 0 && 2 + offset[run][copy] == step / 2) ||
                                                   (offset[run][copy] < 0 && step / 2 == 2)))
              action[copy] = 2'd3;
            if (step > 0 && !rst_core_n)
              action[copy] = 2'd3;
          end
          for (int copy = 0; copy < COPIES; copy++)
            case ({action[copy], 3'(copy)})
              {2'd1, 3'd0}: force dut.u_lookup_ready_rst.second_stage = 1'b0;
              {2'd2, 3'd0}: force dut.u_lookup_ready_rst.second_stage = 1'b1;
              {2'd3, 3'd0}: release dut.u_lookup_ready_rst.second_stage;
              {2'd1, 3'd1}: force dut.u_release_ready_rst.second_stage = 1'b0;
              {2'd2, 3'd1}: force dut.u_release_ready_rst.second_stage = 1'b1;
              {2'd3, 3'd1}: release dut.u_release_ready_rst.second_stage;
              {2'd1, 3'd2}: force dut.u_context_valid_rst.second_stage = 1'b0;
              {2'd2, 3'd2}: force dut.u_context_valid_rst.second_stage = 1'b1;
              {2'd3, 3'd2}: release dut.u_context_valid_rst.second_stage;
              {2'd1, 3'd3}: force dut.gen_axi_rst[0].u_rst.second_stage = 1'b0;
              {2'd2, 3'd3}: force dut.gen_axi_rst[0].u_rst.second_stage = 1'b1;
              {2'd3, 3'd3}: release dut.gen_axi_rst[0].u_rst.second_stage;
              {2'd1, 3'd4}: force dut.gen_axi_rst[1].u_rst.second_stage = 1'b0;
              {2'd2, 3'd4}: force dut.gen_axi_rst[1].u_rst.second_stage = 1'b1;
              {2'd3, 3'd4}: release dut.gen_axi_rst[1].u_rst.second_stage;
              {2'd1, 3'd5}: force dut.gen_axi_rst[2].u_rst.second_stage = 1'b0;
              {2'd2, 3'd5}: force dut.gen_axi_rst[2].u_rst.second_stage = 1'b1;
              {2'd3, 3'd5}: release dut.gen_axi_rst[2].u_rst.second_stage;
              {2'd1, 3'd6}: force dut.gen_axi_rst[3].u_rst.second_stage = 1'b0;
              {2'd2, 3'd6}: force dut.gen_axi_rst[3].u_rst.second_stage = 1'b1;
              {2'd3, 3'd6}: release dut.gen_axi_rst[3].u_rst.second_stage;
              {2'd1, 3'd7}: force dut.gen_axi_rst[4].u_rst.second_stage = 1'b0;
              {2'd2, 3'd7}: force dut.gen_axi_rst[4].u_rst.second_stage = 1'b1;
              {2'd3, 3'd7}: release dut.gen_axi_rst[4].u_rst.second_stage;
              default: ;
            endcase
          if (step > 0 && !rst_core_n) begin
            fail($sformatf("%s run: rst_core_n fell within the forcing window", run_names[run]));
            break;
          end
        end
      end
    end
  end

  assign scan_out      = gen_run[0].scan_out;
  assign lookup_ready  = gen_run[0].lookup_ready;
  assign context_valid = gen_run[0].context_valid;
  assign context_data  = gen_run[0].context_data;
  assign release_ready = gen_run[0].release_ready;
  assign axi_arvalid   = gen_run[0].axi_arvalid;
  assign axi_arid      = gen_run[0].axi_arid;
  assign axi_araddr    = gen_run[0].axi_araddr;
  assign axi_arlen     = gen_run[0].axi_arlen;
  assign axi_arsize    = gen_run[0].axi_arsize;
  assign axi_arburst   = gen_run[0].axi_arburst;
  assign axi_arlock    = gen_run[0].axi_arlock;
  assign axi_arcache   = gen_run[0].axi_arcache;
  assign axi_arprot    = gen_run[0].axi_arprot;
  assign axi_arqos     = gen_run[0].axi_arqos;
  assign axi_rready    = gen_run[0].axi_rready;
  assign axi_awvalid   = gen_run[0].axi_awvalid;
  assign axi_awid      = gen_run[0].axi_awid;
  assign axi_awaddr    = gen_run[0].axi_awaddr;
  assign axi_awlen     = gen_run[0].axi_awlen;
  assign axi_awsize    = gen_run[0].axi_awsize;
  assign axi_awburst   = gen_run[0].axi_awburst;
  assign axi_awlock    = gen_run[0].axi_awlock;
  assign axi_awcache   = gen_run[0].axi_awcache;
  assign axi_awprot    = gen_run[0].axi_awprot;
  assign axi_awqos     = gen_run[0].axi_awqos;
  assign axi_wvalid    = gen_run[0].axi_wvalid;
  assign axi_wdata     = gen_run[0].axi_wdata;
  assign axi_wstrb     = gen_run[0].axi_wstrb;
  assign axi_wlast     = gen_run[0].axi_wlast;
  assign axi_bready    = gen_run[0].axi_bready;
  assign ahb_hrdata    = gen_run[0].ahb_hrdata;
  assign ahb_hreadyout = gen_run[0].ahb_hreadyout;
  assign ahb_hresp     = gen_run[0].ahb_hresp;

  // clocks: half periods in whole picoseconds so that the period is exact
  real core_period_ns;
  real fabric_period_ns;
  real core_high_ns;
  real core_low_ns;
  real fabric_high_ns;
  real fabric_low_ns;
  real slow_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    if (!$value$plusargs("fabric_ns=%f", fabric_period_ns))
      fabric_period_ns = 2.5;
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = $floor(core_period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    fabric_high_ns = $floor(fabric_period_ns * 500.0 + 0.5) / 1000.0;
    fabric_low_ns = $floor(fabric_period_ns * 1000.0 + 0.5) / 1000.0 - fabric_high_ns;
    slow_period_ns = (core_period_ns > fabric_period_ns) ? core_period_ns : fabric_period_ns;
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    fork
      forever begin
        #(core_low_ns) clk_core = 1'b1;
        #(core_high_ns) clk_core = 1'b0;
      end
      begin
        #(0.37 * fabric_period_ns);
        forever begin
          #(fabric_low_ns) clk_fabric = 1'b1;
          #(fabric_high_ns) clk_fabric = 1'b0;
        end
      end
    join
  end

  `include "sac_tb_core.svh"
  `include "sac_tb_ahb.svh"
  `include "sac_tb_tests.svh"

  // Compare every output of the forced runs with the unforced run, once in every cycle of each clock
  longint compared_core;
  longint compared_fabric;
  int     differences;
  int     field_differences [OUTPUTS];

  task automatic compare_runs(input string clock_name);
    int low;
    bit named;
    logic [287:0] values [RUNS];
    for (int run = 1; run < RUNS; run++)
      if (observed[run] !== observed[0]) begin
        differences++;
        named = 1'b0;
        low = OUTPUT_BITS;
        for (int field = 0; field < OUTPUTS; field++) begin
          low -= output_widths[field];
          for (int r = 0; r < RUNS; r++)
            values[r] = 288'(observed[r] >> low) & ((288'(1) << output_widths[field]) - 1);
          if (values[run] !== values[0]) begin
            named = 1'b1;
            field_differences[field]++;
            if (field_differences[field] <= 3)
              fail($sformatf("%s run: %s is %0h, unforced %0h, at %s cycle %0d", run_names[run],
                             output_names[field], values[run], values[0], clock_name,
                             clock_name == "clk_core" ? cycle : compared_fabric));
          end
        end
        if (!named)
          fail($sformatf("%s run: outputs differ outside every named port at %s cycle %0d", run_names[run],
                         clock_name, clock_name == "clk_core" ? cycle : compared_fabric));
      end
  endtask

  always @(negedge clk_core) begin
    compared_core++;
    compare_runs("clk_core");
  end

  always @(negedge clk_fabric) begin
    compared_fabric++;
    compare_runs("clk_fabric");
  end

  // Every release must move the copies exactly as set. The edge at which each second_stage rises is found
  // for every run and compared with that of the unforced core synchronizer.
  int releases;

  initial forever begin
    int core_edge [RUNS];
    int copy_edge [RUNS][COPIES];
    realtime released;
    @(posedge rst_core_n);
    if (test_mode)
      continue;
    released = $realtime;
    for (int run = 0; run < RUNS; run++) begin
      core_edge[run] = -1;
      for (int copy = 0; copy < COPIES; copy++)
        copy_edge[run][copy] = -1;
    end
    for (int edge_index = 1; edge_index <= 3 + COPIES; edge_index++) begin
      @(posedge clk_core);
      #0.1;
      for (int run = 0; run < RUNS; run++) begin
        if (core_stage[run] === 1'b1 && core_edge[run] < 0)
          core_edge[run] = edge_index;
        for (int copy = 0; copy < COPIES; copy++)
          if (copy_stage[run][copy] === 1'b1 && copy_edge[run][copy] < 0)
            copy_edge[run][copy] = edge_index;
      end
    end
    releases++;
    for (int run = 0; run < RUNS; run++) begin
      if (core_edge[run] != 2)
        fail($sformatf("%s run: u_reset_sync_core.second_stage rose at edge %0d after the release, not 2",
                       run_names[run], core_edge[run]));
      for (int copy = 0; copy < COPIES; copy++)
        if (copy_edge[run][copy] != core_edge[0] + offset[run][copy])
          fail($sformatf("%s run: %s.second_stage rose at edge %0d, %0d was set", run_names[run],
                         copy_names[copy], copy_edge[run][copy], core_edge[0] + offset[run][copy]));
    end
    note($sformatf("release %0d at %0t ns: core synchronizer at edge %0d, copies at %0d, %0d and %0d in the three runs",
                   releases, released, core_edge[0], copy_edge[0][0], copy_edge[1][0], copy_edge[2][0]));
  end

  // watchdog

  initial begin
    watchdog_ns = 200000.0;
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    $display("RESET OFFSET FAIL watchdog at %0t ns", $realtime);
    $finish;
  end

  // Stimulus. Every reset is released at a random point of a clk_core cycle, never at an edge, with reads and
  // write-backs outstanding and an AHB transfer held across the release. That transfer waits in its address phase
  // through a fabric reset, or crosses to the core as rst_core_n rises.
  localparam int ROUNDS = 6;
  int seed;
  int width_sum;
  int late_copy;
  int late_edges;

  function automatic int wb_count();
    int open;
    open = 0;
    for (int s = 0; s < SLOTS; s++)
      open += wb_open[s];
    return open;
  endfunction

  task automatic outstanding_traffic();
    longint start;
    axi_busy_settings();
    rd_lat_min = 20;
    rd_lat_max = 80;
    b_lat_min = 20;
    b_lat_max = 60;
    // ten SAs in each of four sets, so that dirty victims and refetches keep both channels busy
    for (int i = 0; i < 400; i++)
      send(pool_sa(int'(rnd(10)), 40 + int'(rnd(4))), 2, chance(10) ? rnd_range(1, 4) : 0);
    start = cycle;
    while (!(rd_count >= 2 && wb_count() >= 1) && cycle - start < 3000)
      @(posedge clk_core);
    if (!(rd_count >= 2 && wb_count() >= 1))
      fail("two reads and a write-back not outstanding together within 3000 cycles");
  endtask

  realtime core_release_time;

  always @(posedge rst_core_n)
    core_release_time = $realtime;

  // kind 0 core alone, 1 both released together, 2 both with the fabric released first
  task automatic round_resets(input int kind, input real width_ns);
    rst_core_n = 1'b0;
    if (kind > 0)
      rst_fabric_n = 1'b0;
    #(width_ns);
    if (kind == 2) begin
      rst_fabric_n = 1'b1;
      #(0.5 + rnd(3000) / 1000.0);
    end
    @(posedge clk_core);
    #(core_period_ns * (0.05 + rnd(900) / 1000.0));
    rst_core_n = 1'b1;
    if (kind == 1)
      rst_fabric_n = 1'b1;
  endtask

  task automatic offset_round(input int round);
    bit [31:0] data;
    bit error;
    bit aborted;
    real width_ns;
    realtime started;
    int kind;
    outstanding_traffic();
    kind = round % 3;
    width_ns = min_reset_ns() + rnd(3000) / 1000.0;
    case (kind)
      0: note($sformatf("round %0d: core reset, %0d reads and %0d write-backs open", round, rd_count, wb_count()));
      1: note($sformatf("round %0d: both resets released together, %0d reads and %0d write-backs open", round,
                        rd_count, wb_count()));
      default: note($sformatf("round %0d: both resets, fabric released first, %0d reads and %0d write-backs open",
                              round, rd_count, wb_count()));
    endcase
    fork
      begin
        #(core_period_ns * rnd(1000) / 1000.0);
        round_resets(kind, width_ns);
      end
      begin
        if (kind > 0) begin
          wait (!rst_fabric_n);
          @(posedge clk_fabric);
        end else begin
          wait (!rst_core_n);
          #(width_ns - 1.0 - rnd(3000) / 1000.0);
        end
        started = $realtime;
        ahb_transfer(1'b0, R_COUNTERS + 12'(4 * (round % COUNTERS)), 3'd2, 32'd0, data, error, aborted);
        note($sformatf("AHB read from %0t to %0t ns answered %s", started, $realtime, error ? "ERROR" : "OKAY"));
        if (!(started < core_release_time && core_release_time < $realtime))
          fail($sformatf("AHB read from %0t to %0t ns not held across the release of rst_core_n at %0t ns", started,
                         $realtime, core_release_time));
      end
    join
    after_core_reset(1'b1);
    wait_quiet(10000);
    check_counters(-1);
    axi_defaults();
  endtask

  // both resets from time zero, the core released at a random point of its cycle
  task automatic offset_power_on();
    repeat (3)
      @(posedge clk_fabric);
    reset_checks = 1'b1;
    #(min_reset_ns());
    rst_fabric_n = 1'b1;
    @(posedge clk_core);
    #(core_period_ns * (0.05 + rnd(900) / 1000.0));
    rst_core_n = 1'b1;
    wait_sweep();
    configure(random_base(), random_attr());
  endtask

  initial begin
    $timeformat(-9, 3, "", 0);
    error_limit = 20;
    test_name = "reset_offset";
    width_sum = 0;
    foreach (output_widths[field])
      width_sum += output_widths[field];
    if (width_sum != OUTPUT_BITS) begin
      $display("RESET OFFSET FAIL the output table holds %0d bits, the vector %0d", width_sum, OUTPUT_BITS);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int copy = 0; copy < COPIES; copy++) begin
      offset[0][copy] = 0;
      offset[1][copy] = -1;
      offset[2][copy] = 1;
    end
    if ($value$plusargs("late_copy=%d", late_copy)) begin
      if (!$value$plusargs("late_edges=%d", late_edges) || late_copy < 0 || late_copy >= COPIES ||
          late_edges < 1 || late_edges > COPIES) begin
        $display("RESET OFFSET FAIL +late_copy needs a copy 0 to 7 and +late_edges 1 to 8");
        $finish;
      end
      offset[2][late_copy] = late_edges;
      $display("self-test: %s released %0d edges after the core synchronizer in the late run",
               copy_names[late_copy], late_edges);
    end
    rng_state = 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    table_seed = 64'h5AC0_0001_0000_0000 ^ 64'(seed);
    compared_core = 0;
    compared_fabric = 0;
    differences = 0;
    releases = 0;
    bench_init();
    bench_ready = 1'b1;

    axi_defaults();
    offset_power_on();
    for (int round = 0; round < ROUNDS; round++)
      offset_round(round);
    random_traffic(300, 16, 6, 60, 30, 10);
    wait_quiet(6000);
    check_counters(-1);

    $display("%0t ns: %0d releases, %0d clk_core and %0d clk_fabric cycles compared, %0d cycles with a difference, %0d lookups",
             $realtime, releases, compared_core, compared_fabric, differences, exp_counter[C_LOOKUPS]);
    if (differences != 0)
      fail($sformatf("%0d cycles with a difference", differences));
    if (releases != ROUNDS + 1)
      fail($sformatf("%0d releases of rst_core_n seen, %0d expected", releases, ROUNDS + 1));
    if (error_count == 0)
      $display("RESET OFFSET PASS");
    else
      $display("RESET OFFSET FAIL %0d errors", error_count);
    $finish;
  end

endmodule
