// Self-checking top-level testbench of Tamarack-SAC
`timescale 1ns/1ps

module tamarack_sac_tb;

  `include "sac_tb_util.svh"

  // ports of the block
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

  tamarack_sac dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_data   (lookup_data),
    .context_valid (context_valid),
    .context_ready (context_ready),
    .context_data  (context_data),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .release_data  (release_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arlock    (axi_arlock),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_arqos     (axi_arqos),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awlock    (axi_awlock),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awqos     (axi_awqos),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // another slave's wait states are modelled by holding ahb_hready low
  bit ahb_hready_block;
  assign ahb_hready = ahb_hreadyout && !ahb_hready_block;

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
  `include "sac_tb_model.svh"

  // reset assertions: no ready or valid output is high while its domain is in reset

  always @(negedge rst_core_n) begin
    #0.001;
    if (reset_checks && !rst_core_n)
      check_core_reset_outputs("rst_core_n falling");
  end

  always @(negedge clk_core)
    if (reset_checks && !rst_core_n)
      check_core_reset_outputs("rst_core_n low");
    else if (reset_checks && core_edges_after >= 0 && core_edges_after + int'(core_edge_shared) < 2)
      check_core_reset_outputs($sformatf("%0d clk_core edges after rst_core_n rose", core_edges_after));

  always @(negedge rst_fabric_n) begin
    #0.001;
    if (reset_checks && !rst_fabric_n && ahb_hreadyout)
      fail("ahb_hreadyout high as rst_fabric_n falls");
  end

  always @(negedge clk_fabric)
    if (reset_checks && !rst_fabric_n && ahb_hreadyout)
      fail("ahb_hreadyout high while rst_fabric_n is low");

  // Release windows. A release takes effect 2 to 3 edges of the domain's clock later, so the outputs stay low
  // through the second rising edge and ahb_hreadyout is high by the third. A release at the very instant of a
  // clock edge may be taken at that edge, so such an edge may count as the first. Only a release with test_mode
  // low opens a window, because test_mode high bypasses the synchronizers.
  realtime core_edge_at = -1.0;
  realtime core_release_at = -1.0;
  int      core_edges_after = -1;
  bit      core_edge_shared;
  realtime fabric_edge_at = -1.0;
  realtime fabric_release_at = -1.0;
  int      fabric_edges_after = -1;
  bit      fabric_edge_shared;
  bit      hreadyout_rose;

  always @(posedge rst_core_n) begin
    core_release_at = $realtime;
    core_edge_shared = core_edge_at == $realtime;
    core_edges_after = test_mode ? -1 : 0;
  end

  always @(negedge rst_core_n)
    core_edges_after = -1;

  always @(posedge clk_core) begin
    core_edge_at = $realtime;
    if (core_release_at == $realtime)
      core_edge_shared = 1'b1;
    else if (core_edges_after >= 0 && core_edges_after < 2)
      core_edges_after++;
    else
      core_edges_after = -1;
  end

  always @(posedge rst_fabric_n) begin
    fabric_release_at = $realtime;
    fabric_edge_shared = fabric_edge_at == $realtime;
    fabric_edges_after = test_mode ? -1 : 0;
    hreadyout_rose = 1'b0;
  end

  always @(negedge rst_fabric_n)
    fabric_edges_after = -1;

  always @(posedge clk_fabric) begin
    fabric_edge_at = $realtime;
    if (fabric_release_at == $realtime)
      fabric_edge_shared = 1'b1;
    else if (fabric_edges_after >= 0 && fabric_edges_after < 3)
      fabric_edges_after++;
  end

  // ahb_hreadyout may fall again after the third edge, once the first transfer is in its data phase
  always @(negedge clk_fabric)
    if (reset_checks && rst_fabric_n && fabric_edges_after >= 0) begin
      if (fabric_edges_after + int'(fabric_edge_shared) < 2) begin
        if (ahb_hreadyout)
          fail($sformatf("ahb_hreadyout high %0d clk_fabric edges after rst_fabric_n rose", fabric_edges_after));
      end else if (ahb_hreadyout)
        hreadyout_rose = 1'b1;
      if (fabric_edges_after == 3) begin
        if (!hreadyout_rose)
          fail("ahb_hreadyout still low 3 clk_fabric edges after rst_fabric_n rose");
        fabric_edges_after = -1;
      end
    end

  // watchdog

  initial begin
    watchdog_ns = 200000.0;
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    $display("BENCH FAIL watchdog at %0t ns in test %s", $realtime, test_name);
    $finish;
  end

  // Bench state at time zero. Verilator 5.046 can carry a constant that a process stored across a call
  // that waits on a clock, so the test process stores no constant in state that other processes change.
  int seed;

  initial begin
    $timeformat(-9, 3, "", 0);
    error_limit = 20;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("version=%d", block_version))
      block_version = 1;
    rng_state = 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    table_seed = 64'h5AC0_0001_0000_0000 ^ 64'(seed);
    bench_init();
    bench_ready = 1'b1;
  end

  // Test selection. Each test runs in a process of its own, which keeps every C++ function that Verilator
  // writes for the bench small enough to compile quickly.
  string known_tests [15] = '{"smoke", "random", "order", "overflow", "victim", "errors", "invalidate", "core_reset",
                              "reset_min", "workload", "soak", "model", "inject_double", "inv_overflow",
                              "hit_slots"};

  initial begin
    bit known;
    wait (bench_ready);
    $display("Tamarack-SAC bench: test %s seed %0d version %0d core %0.3f ns fabric %0.3f ns", test_name, seed,
             block_version, core_period_ns, fabric_period_ns);
    known = 1'b0;
    for (int i = 0; i < 15; i++)
      if (known_tests[i] == test_name)
        known = 1'b1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    if (block_version < 1 || block_version > 16'hFFFF) begin
      fail($sformatf("version %0d outside 1 to 65535", block_version));
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "smoke") begin
      test_smoke();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "order") begin
      test_order();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "overflow") begin
      test_overflow();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "victim") begin
      test_victim();
      if ($test$plusargs("with_hit_slots")) begin
        watchdog_ns = $realtime + 60000.0;
        hit_slots_cases();
      end
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "errors") begin
      test_errors();
      if ($test$plusargs("with_inject_double")) begin
        watchdog_ns = $realtime + 60000.0;
        inject_double_cases();
      end
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "invalidate") begin
      test_invalidate();
      if ($test$plusargs("with_inv_overflow")) begin
        watchdog_ns = $realtime + 60000.0;
        inv_overflow_cases();
      end
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "soak") begin
      test_soak();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "model") begin
      test_model();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "inject_double") begin
      test_inject_double();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "inv_overflow") begin
      test_inv_overflow();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "hit_slots") begin
      test_hit_slots();
      finish_run();
    end
  end

endmodule
