// Four-state check of the control outputs of tamarack_sac after reset, with every input idle
`timescale 1ns/1ps

module xcheck_tb;

  // Clocks, resets and test
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // Idle interfaces
  logic         lookup_valid = 1'b0;
  wire          lookup_ready;
  logic [63:0]  lookup_data = '0;
  wire          context_valid;
  logic         context_ready = 1'b0;
  wire  [287:0] context_data;
  logic         release_valid = 1'b0;
  wire          release_ready;
  logic [23:0]  release_data = '0;
  wire          axi_arvalid;
  logic         axi_arready = 1'b0;
  wire  [3:0]   axi_arid;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_arlock;
  wire  [3:0]   axi_arcache;
  wire  [2:0]   axi_arprot;
  wire  [3:0]   axi_arqos;
  logic         axi_rvalid = 1'b0;
  wire          axi_rready;
  logic [3:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  wire          axi_awvalid;
  logic         axi_awready = 1'b0;
  wire  [3:0]   axi_awid;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_awlock;
  wire  [3:0]   axi_awcache;
  wire  [2:0]   axi_awprot;
  wire  [3:0]   axi_awqos;
  wire          axi_wvalid;
  logic         axi_wready = 1'b0;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  logic         axi_bvalid = 1'b0;
  wire          axi_bready;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  tamarack_sac dut (.*);

  always begin
    #0.555 clk_core = 1'b1;
    #0.556 clk_core = 1'b0;
  end

  always #1.25 clk_fabric = !clk_fabric;

  // Reset
  // Both resets are held for 8 fabric cycles, twice the minimum, and end apart so that neither
  // release lines up with the other domain's edge.
  initial begin
    #20.1 rst_fabric_n = 1'b1;
    #0.7 rst_core_n = 1'b1;
  end

  // Control outputs, from the interface specification's port tables
  // The core window covers the 128-cycle tag sweep after reset with room to spare.
  localparam int CORE_CYCLES = 400;
  localparam int FABRIC_CYCLES = 180;
  localparam int CORE_OUTPUTS = 8;
  localparam int OUTPUTS = 10;

  wire [OUTPUTS-1:0] controls = {ahb_hresp, ahb_hreadyout, axi_bready, axi_wvalid, axi_awvalid,
                                 axi_rready, axi_arvalid, release_ready, context_valid, lookup_ready};
  string names [OUTPUTS] = '{"lookup_ready", "context_valid", "release_ready", "axi_arvalid", "axi_rready",
                             "axi_awvalid", "axi_wvalid", "axi_bready", "ahb_hreadyout", "ahb_hresp"};
  int unknown [OUTPUTS];
  int failed = 0;
  bit core_checked = 0;
  bit fabric_checked = 0;

  // Sampled mid-cycle
  task automatic judge(int first, int last);
    for (int output_index = first; output_index <= last; output_index++) begin
      if ($isunknown(controls[output_index])) begin
        if (unknown[output_index] == 0) begin
          $display("XCHECK FAIL %s is %b at %.3f ns", names[output_index], controls[output_index], $realtime);
          failed++;
        end
        unknown[output_index]++;
      end
    end
  endtask

  initial begin
    wait (rst_core_n);
    repeat (CORE_CYCLES) begin
      @(negedge clk_core);
      judge(0, CORE_OUTPUTS - 1);
    end
    core_checked = 1;
  end

  initial begin
    wait (rst_fabric_n);
    repeat (FABRIC_CYCLES) begin
      @(negedge clk_fabric);
      judge(CORE_OUTPUTS, OUTPUTS - 1);
    end
    fabric_checked = 1;
  end

  initial begin
    wait (core_checked && fabric_checked);
    if (failed == 0) begin
      $display("XCHECK PASS: %0d control outputs known for %0d core and %0d fabric cycles after reset",
               OUTPUTS, CORE_CYCLES, FABRIC_CYCLES);
    end
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index] != 0) begin
        $display("XCHECK FAIL: %s X or Z in %0d samples", names[output_index], unknown[output_index]);
      end
    end
    $finish;
  end

  initial begin
    #2000;
    $display("XCHECK FAIL: watchdog at %.3f ns", $realtime);
    $finish;
  end

endmodule
