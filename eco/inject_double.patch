diff -ruN a/rtl/sac_ahb_regs.sv b/rtl/sac_ahb_regs.sv
--- a/rtl/sac_ahb_regs.sv
+++ b/rtl/sac_ahb_regs.sv
@@ -78,7 +78,8 @@
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ    = 2'b11;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5AC0_0001;
+  // Version 2 (release 1.5): a DOUBLE write to ERR_INJECT with bit A equal to bit B is refused
+  localparam logic [31:0] ID_VALUE     = 32'h5AC0_0002;
   localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'd4, 8'd16, 8'(sac_pkg::PIN_DEPTH)};
 
   // Crossing
@@ -246,7 +247,9 @@
   logic [6:0]  bit_a_q;
   logic [6:0]  bit_b_q;
 
-  // INVALIDATE while busy and every access during the sweep are refused
+  // INVALIDATE while busy, a DOUBLE write to ERR_INJECT whose two bit numbers
+  // are equal, and every access during the sweep are refused
+  logic inject_refused;
   logic write_ok;
   logic write_base_low;
   logic write_base_high;
@@ -254,8 +257,11 @@
   logic write_invalidate;
   logic write_inject;
 
+  assign inject_refused   = command_write && (command_index == INDEX_ERR_INJECT) && command_wdata[17] &&
+                            (command_wdata[6:0] == command_wdata[14:8]);
   assign command_error    = !status_sweep_done ||
-                            (command_write && (command_index == INDEX_INVALIDATE) && status_inv_busy);
+                            (command_write && (command_index == INDEX_INVALIDATE) && status_inv_busy) ||
+                            inject_refused;
   assign write_ok         = command_valid && command_write && !command_error;
   assign write_base_low   = write_ok && (command_index == INDEX_SA_BASE_LO);
   assign write_base_high  = write_ok && (command_index == INDEX_SA_BASE_HI);
