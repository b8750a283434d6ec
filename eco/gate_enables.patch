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
diff -ruN a/rtl/sac_pin_table.sv b/rtl/sac_pin_table.sv
--- a/rtl/sac_pin_table.sv
+++ b/rtl/sac_pin_table.sv
@@ -181,6 +181,9 @@
 
   // Entry SA and way, each entry behind its own clock gate. A resident
   // dispatch reloads the SA too, with the value the entry already holds.
+  // A dispatch loads the lowest free entry whether or not it hits: every
+  // read of an entry's SA and way is masked by its valid bit, and the gate
+  // then need not wait for the 48-input OR of the hit.
   for (genvar i = 0; i < PIN_DEPTH; i++) begin : gen_entry
     logic        entry_clk;
     logic [23:0] sa_q;
@@ -188,7 +191,7 @@
 
     sac_clock_gate u_gate (
       .clk         (clk),
-      .enable      (alloc[i] || (increment[i] && dispatch_resident)),
+      .enable      ((dispatch && free_pick[i]) || (increment[i] && dispatch_resident)),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
