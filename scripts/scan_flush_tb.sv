// Scan shift of the tamarack_sac gate netlist, driven from a stimulus file
`timescale 1ns/1ps

module scan_flush_tb;

  // Clocks, resets and test
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fabric_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // Functional ports, quiet during shift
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

  // Shift cycles
  // Each stimulus line is {clk_core pulse, clk_fabric pulse, scan_in[15:0]}. scan_out is recorded
  // before every edge and once after the last, so line k of the record follows k shift edges.
  localparam int MAX_CYCLES = 1 << 16;

  logic [17:0] stimulus [MAX_CYCLES];
  string       stimulus_file;
  string       observed_file;
  int          cycles;
  int          observed;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_flush_tb: needs +stimulus=FILE +observed=FILE +cycles=N");
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $display("scan_flush_tb: cannot write %s", observed_file);
      $fatal(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle][15:0];
      #4;
      $fdisplay(observed, "%b", scan_out);
      clk_core = stimulus[cycle][17];
      clk_fabric = stimulus[cycle][16];
      #5;
      clk_core = 1'b0;
      clk_fabric = 1'b0;
      #1;
    end
    #4;
    $fdisplay(observed, "%b", scan_out);
    $fdisplay(observed, "end");
    $fclose(observed);
    $finish;
  end

endmodule
