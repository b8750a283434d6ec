diff -ruN a/rtl/sac_context_out.sv b/rtl/sac_context_out.sv
--- a/rtl/sac_context_out.sv
+++ b/rtl/sac_context_out.sv
@@ -7,6 +7,7 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         valid_rst_n,
   input  logic         scan_en,
 
   input  logic         p4_dispatch,
@@ -136,7 +137,7 @@
     context_q <= load_from_queue ? queue_data[read_pointer] : p4_context;
   end
 
-  assign context_valid = ctx_valid_q && rst_n;
+  assign context_valid = ctx_valid_q && valid_rst_n;
   assign context_data  = context_q;
 
   // Events at the handshake
diff -ruN a/rtl/sac_fill_engine.sv b/rtl/sac_fill_engine.sv
--- a/rtl/sac_fill_engine.sv
+++ b/rtl/sac_fill_engine.sv
@@ -7,6 +7,7 @@
 module sac_fill_engine (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic [4:0]   port_rst_n,
   input  logic         scan_en,
 
   // Configuration
@@ -127,20 +128,23 @@
   logic fill_take;
 
   assign rd_take   = rd_req_valid && rd_req_ready;
-  assign ar_take   = axi_arvalid && axi_arready;
-  assign r_take    = axi_rvalid && axi_rready;
-  assign aw_take   = axi_awvalid && axi_awready;
-  assign w_take    = axi_wvalid && axi_wready;
-  assign b_take    = axi_bvalid && axi_bready;
+  // The handshakes inside take the domain's reset, as before the output gates got synchronizers
+  // of their own. The two release within one edge of each other, and every flop behind a gate is
+  // still 0 in the cycle between.
+  assign ar_take   = arvalid_q && rst_n && axi_arready;
+  assign r_take    = axi_rvalid && rready_q && rst_n;
+  assign aw_take   = awvalid_q && rst_n && axi_awready;
+  assign w_take    = wvalid_q && rst_n && axi_wready;
+  assign b_take    = axi_bvalid && bready_q && rst_n;
   assign fill_take = fill_valid && fill_ready;
 
   // Valid and ready outputs are forced low while the reset is asserted
   assign rd_req_ready = rd_ready_q && rst_n;
-  assign axi_arvalid  = arvalid_q && rst_n;
-  assign axi_rready   = rready_q && rst_n;
-  assign axi_awvalid  = awvalid_q && rst_n;
-  assign axi_wvalid   = wvalid_q && rst_n;
-  assign axi_bready   = bready_q && rst_n;
+  assign axi_arvalid  = arvalid_q && port_rst_n[0];
+  assign axi_rready   = rready_q && port_rst_n[1];
+  assign axi_awvalid  = awvalid_q && port_rst_n[2];
+  assign axi_wvalid   = wvalid_q && port_rst_n[3];
+  assign axi_bready   = bready_q && port_rst_n[4];
 
   // Fixed AXI fields
   assign axi_arid    = arid_q;
diff -ruN a/rtl/sac_lookup_in.sv b/rtl/sac_lookup_in.sv
--- a/rtl/sac_lookup_in.sv
+++ b/rtl/sac_lookup_in.sv
@@ -9,6 +9,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        ready_rst_n,
 
   input  logic        lookup_valid,
   output logic        lookup_ready,
@@ -68,7 +69,7 @@
 
   // The handshake inside leaves out the reset gate, because every flop that
   // uses it is in reset anyway and the reset net is slow.
-  assign lookup_ready = ready_q && rst_n;
+  assign lookup_ready = ready_q && ready_rst_n;
   assign accept       = lookup_valid && ready_q;
 
   // Lookup register and skid buffer
diff -ruN a/rtl/sac_release_in.sv b/rtl/sac_release_in.sv
--- a/rtl/sac_release_in.sv
+++ b/rtl/sac_release_in.sv
@@ -2,6 +2,7 @@
 module sac_release_in (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        ready_rst_n,
   input  logic        sweep_done,
 
   input  logic        release_valid,
@@ -19,7 +20,7 @@
   logic ready_q;
   logic accept;
 
-  assign release_ready = ready_q && rst_n;
+  assign release_ready = ready_q && ready_rst_n;
   assign accept        = release_valid && ready_q;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/sac_reset_sync.sv b/rtl/sac_reset_sync.sv
--- a/rtl/sac_reset_sync.sv
+++ b/rtl/sac_reset_sync.sv
@@ -9,7 +9,9 @@
   logic first_stage;
   logic second_stage;
 
-  // Asynchronous reset maps these two flops to DFFASRHQNx1_ASAP7_75t_R
+  // Asynchronous reset maps these two flops to DFFASRHQNx1_ASAP7_75t_R. Keep stops synthesis from
+  // merging the synchronizers of one reset with each other.
+  (* keep *)
   always_ff @(posedge clk or negedge async_rst_n) begin
     if (!async_rst_n) begin
       first_stage  <= 1'b0;
diff -ruN a/rtl/tamarack_sac.sv b/rtl/tamarack_sac.sv
--- a/rtl/tamarack_sac.sv
+++ b/rtl/tamarack_sac.sv
@@ -128,6 +128,45 @@
     .rst_n       (rst_fabric_in_core_n)
   );
 
+  // Output gate resets
+  // Each valid and ready output of the core domain is gated by a reset synchronizer of its own,
+  // placed beside the output flop, so that the gate's reset input arrives with the flop's Q and
+  // not at the end of the reset tree.
+  logic       lookup_ready_rst_n;
+  logic       release_ready_rst_n;
+  logic       context_valid_rst_n;
+  logic [4:0] axi_rst_n;
+
+  sac_reset_sync u_lookup_ready_rst (
+    .clk         (clk_core),
+    .async_rst_n (rst_core_n),
+    .test_mode   (test_mode),
+    .rst_n       (lookup_ready_rst_n)
+  );
+
+  sac_reset_sync u_release_ready_rst (
+    .clk         (clk_core),
+    .async_rst_n (rst_core_n),
+    .test_mode   (test_mode),
+    .rst_n       (release_ready_rst_n)
+  );
+
+  sac_reset_sync u_context_valid_rst (
+    .clk         (clk_core),
+    .async_rst_n (rst_core_n),
+    .test_mode   (test_mode),
+    .rst_n       (context_valid_rst_n)
+  );
+
+  for (genvar port = 0; port < 5; port++) begin : gen_axi_rst
+    sac_reset_sync u_rst (
+      .clk         (clk_core),
+      .async_rst_n (rst_core_n),
+      .test_mode   (test_mode),
+      .rst_n       (axi_rst_n[port])
+    );
+  end
+
   // Registers
   logic        cfg_enable;
   logic [39:0] cfg_sa_base;
@@ -236,6 +275,7 @@
   sac_fill_engine u_fill_engine (
     .clk           (clk_core),
     .rst_n         (rst_n),
+    .port_rst_n    (axi_rst_n),
     .scan_en       (scan_en),
     .cfg_sa_base   (cfg_sa_base),
     .cfg_arcache   (cfg_arcache),
@@ -342,6 +382,7 @@
   sac_lookup_in u_lookup_in (
     .clk                 (clk_core),
     .rst_n               (rst_n),
+    .ready_rst_n         (lookup_ready_rst_n),
     .lookup_valid        (lookup_valid),
     .lookup_ready        (lookup_ready),
     .lookup_data         (lookup_data),
@@ -658,6 +699,7 @@
   sac_context_out u_context_out (
     .clk              (clk_core),
     .rst_n            (rst_n),
+    .valid_rst_n      (context_valid_rst_n),
     .scan_en          (scan_en),
     .p4_dispatch      (p4_dispatch),
     .p4_status        (p4_status),
@@ -683,6 +725,7 @@
   sac_release_in u_release_in (
     .clk             (clk_core),
     .rst_n           (rst_n),
+    .ready_rst_n     (release_ready_rst_n),
     .sweep_done      (sweep_done),
     .release_valid   (release_valid),
     .release_ready   (release_ready),
