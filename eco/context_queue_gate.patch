diff -ruN a/rtl/sac_context_out.sv b/rtl/sac_context_out.sv
--- a/rtl/sac_context_out.sv
+++ b/rtl/sac_context_out.sv
@@ -101,6 +101,9 @@
   end
 
   // Queue entries, each behind its own clock gate
+  // Every dispatch writes the entry at the write pointer, pushed or not. An entry that is not
+  // pushed stays outside the queue, which is then empty, so the gates need no context_ready, whose
+  // port budget leaves too little time for a clock gate's early clock.
   logic [287:0] queue_data [OUT_QUEUE_DEPTH];
 
   for (genvar i = 0; i < OUT_QUEUE_DEPTH; i++) begin : gen_entry
@@ -108,7 +111,7 @@
 
     sac_clock_gate u_gate (
       .clk         (clk),
-      .enable      (push && (write_pointer == 3'(i))),
+      .enable      (p4_dispatch && (write_pointer == 3'(i))),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
