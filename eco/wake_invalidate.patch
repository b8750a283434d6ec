diff -ru a/rtl/sac_fill_engine.sv b/rtl/sac_fill_engine.sv
--- a/rtl/sac_fill_engine.sv
+++ b/rtl/sac_fill_engine.sv
@@ -47,7 +47,6 @@
   output logic         ev_fill_error,
   output logic         ev_wb,
   output logic         ev_wb_error,
-  output logic         ev_wb_done,
 
   // AXI4 read address
   output logic         axi_arvalid,
@@ -192,6 +191,7 @@
   logic [4:0]                wb_count;
   logic [4:0]                wb_count_next;
   logic [4:0]                wb_unissued;
+  logic                      ev_wb_done;
   logic                      wb_answered;
   logic                      wb_resend;
   logic                      wb_done;
diff -ru a/rtl/sac_miss_table.sv b/rtl/sac_miss_table.sv
--- a/rtl/sac_miss_table.sv
+++ b/rtl/sac_miss_table.sv
@@ -19,6 +19,7 @@
   output logic        p3_miss_hit,
   output logic        p3_entry_available,
   output logic        p3_overflow_busy,
+  output logic [6:0]  overflow_length,
   output miss_state_e p3_entry_state,
   output logic        p3_entry_drain_valid,
   output logic [1:0]  p3_entry_drain_way,
@@ -62,7 +63,8 @@
 
   // Events that let a waiting miss find a victim
   input  logic        pin_freed,
-  input  logic        wb_done,
+  input  logic [6:0]  pin_freed_set,
+  input  logic        wb_full,
   input  logic        line_released,
   input  logic        line_left,
 
@@ -70,8 +72,10 @@
   output logic [7:0]  status_miss_used
 );
 
-  localparam int ENTRIES = MISS_ENTRIES;
-  localparam int SLOTS   = REPLAY_ENTRIES;
+  localparam int ENTRIES  = MISS_ENTRIES;
+  localparam int SLOTS    = REPLAY_ENTRIES;
+  localparam int SET_BITS = $clog2(SETS);
+  localparam int HISTORY  = 5;
 
   // Entries
   miss_state_e entry_state       [ENTRIES];
@@ -87,6 +91,7 @@
   logic [6:0]  entry_pending     [ENTRIES];
   logic [ENTRIES-1:0] retry_armed;
   logic [ENTRIES-1:0] retry_busy;
+  logic [ENTRIES-1:0] wb_held;
 
   logic [ENTRIES-1:0] entry_valid;
   logic [ENTRIES-1:0] entry_waiting;
@@ -164,6 +169,7 @@
   assign p3_match         = (p3_match_q & entry_valid) | p3_alloc_match_q;
   assign p3_miss_hit      = (p3_match != '0);
   assign p3_overflow_busy = (overflow_count != '0);
+  assign overflow_length  = overflow_count;
 
   // Entry of the operation in P3. Only its own retry changes a waiting
   // entry, and a replaying entry keeps its way and error flag, so these are
@@ -227,27 +233,59 @@
 
   assign entry_freed = (freed_now != '0);
 
-  // Retry wake-up, registered. An entry that starts to wait is armed at once
-  // if an event came in the last few cycles, since its P2 and P3 view may
-  // predate it.
-  logic       wake_victim;
-  logic       wake_drain;
-  logic [3:0] wake_history;
-  logic       wake_recent;
+  // Retry wake-up, registered. A waiting entry is woken only by an event in
+  // its own set (a pin entry freed, a line released, left or installed), or by
+  // write-back room when a full queue held it. An entry that starts to wait is
+  // armed at once if its set had an event in the last few cycles, since its P2
+  // and P3 view may predate it.
+  logic                line_event;
+  logic [SET_BITS-1:0] p3_set;
+  logic [HISTORY-1:0]  pin_event_q;
+  logic [SET_BITS-1:0] pin_set_q [HISTORY];
+  logic [HISTORY-1:0]  line_event_q;
+  logic [SET_BITS-1:0] line_set_q [HISTORY];
+  logic                wb_room_q;
+
+  assign line_event = line_released || line_left || (p3_op.kind == OP_INSTALL);
+  assign p3_set     = p3_op.sa[SET_BITS-1:0];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      wake_victim  <= 1'b0;
-      wake_drain   <= 1'b0;
-      wake_history <= '0;
+      pin_event_q  <= '0;
+      line_event_q <= '0;
+      wb_room_q    <= 1'b0;
+      for (int k = 0; k < HISTORY; k++) begin
+        pin_set_q[k]  <= '0;
+        line_set_q[k] <= '0;
+      end
     end else begin
-      wake_victim  <= pin_freed || wb_done || entry_freed || line_released;
-      wake_drain   <= line_left || line_released;
-      wake_history <= {wake_history[2:0], wake_victim || wake_drain};
+      pin_event_q   <= {pin_event_q[HISTORY-2:0], pin_freed};
+      line_event_q  <= {line_event_q[HISTORY-2:0], line_event};
+      pin_set_q[0]  <= pin_freed_set;
+      line_set_q[0] <= p3_set;
+      for (int k = 1; k < HISTORY; k++) begin
+        pin_set_q[k]  <= pin_set_q[k-1];
+        line_set_q[k] <= line_set_q[k-1];
+      end
+      wb_room_q <= !wb_full;
     end
   end
 
-  assign wake_recent = wake_victim || wake_drain || (wake_history != '0);
+  logic [ENTRIES-1:0] wake;
+  logic               wake_recent;
+
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      wake[e] = (pin_event_q[0] && (pin_set_q[0] == entry_sa[e][SET_BITS-1:0]))
+                || (line_event_q[0] && (line_set_q[0] == entry_sa[e][SET_BITS-1:0]))
+                || (wb_held[e] && wb_room_q);
+    end
+    wake_recent = 1'b0;
+    for (int k = 0; k < HISTORY; k++) begin
+      wake_recent = wake_recent || (pin_event_q[k] && (pin_set_q[k] == p3_set))
+                    || (line_event_q[k] && (line_set_q[k] == p3_set));
+    end
+  end
 
   // Retries
   logic [ENTRIES-1:0] retry_ready;
@@ -389,6 +427,7 @@
       end
       retry_armed <= '0;
       retry_busy  <= '0;
+      wb_held     <= '0;
     end else begin
       for (int e = 0; e < ENTRIES; e++) begin
         // Allocation
@@ -404,6 +443,7 @@
           entry_pending[e]     <= '0;
           retry_armed[e]       <= wake_recent;
           retry_busy[e]        <= 1'b0;
+          wb_held[e]           <= cmd.wb_wait;
         end
 
         // Retry result
@@ -423,12 +463,12 @@
           end
           retry_busy[e]  <= 1'b0;
           retry_armed[e] <= wake_recent;
+          wb_held[e]     <= cmd.wb_wait;
         end else if (retry_grant && (retry_entry == 4'(e))) begin
           retry_busy[e]  <= 1'b1;
           retry_armed[e] <= 1'b0;
         end else if (!retry_busy[e]) begin
-          if ((wake_victim && (entry_state[e] == MISS_WAIT_VICTIM))
-              || (wake_drain && (entry_state[e] == MISS_WAIT_DRAIN))) begin
+          if (entry_waiting[e] && wake[e]) begin
             retry_armed[e] <= 1'b1;
           end
         end
diff -ru a/rtl/sac_pipeline.sv b/rtl/sac_pipeline.sv
--- a/rtl/sac_pipeline.sv
+++ b/rtl/sac_pipeline.sv
@@ -42,6 +42,7 @@
   input  logic        p3_miss_hit,
   input  logic        p3_entry_available,
   input  logic        p3_overflow_busy,
+  input  logic [6:0]  overflow_length,
   input  miss_state_e p3_entry_state,
   input  logic        p3_entry_drain_valid,
   input  logic [1:0]  p3_entry_drain_way,
@@ -206,8 +207,10 @@
 
   // Invalidate. A lookup of the SA that was accepted before software wrote
   // INVALIDATE may still sit in the skid buffer, P1 or P2, so we wait for it.
-  logic inv_lookup_behind;
-  logic inv_blocked;
+  // In the overflow list we wait only up to the last lookup of the SA.
+  logic       inv_lookup_behind;
+  logic [6:0] inv_overflow_ahead;
+  logic       inv_blocked;
   logic inv_retry;
   logic inv_hit;
   logic inv_miss;
@@ -215,7 +218,7 @@
   assign inv_lookup_behind = lookup_holds_target
                              || ((p2_op.kind == OP_LOOKUP) && (p2_op.sa == p3_op.sa))
                              || ((p1_op.kind == OP_LOOKUP) && (p1_op.sa == p3_op.sa));
-  assign inv_blocked       = p3_pin_hit || p3_miss_hit || p3_overflow_busy
+  assign inv_blocked       = p3_pin_hit || p3_miss_hit || (inv_overflow_ahead != '0)
                              || inv_lookup_behind || wb_query_hit;
   assign inv_retry         = is_invalidate && (inv_blocked
                                                || (hit && (p3_hit_draining || (p3_hit_dirty && !wb_room))));
@@ -239,6 +242,7 @@
     miss_cmd.victim_way      = victim_way;
     miss_cmd.drain_set       = mark_drain;
     miss_cmd.drain_way       = drain_way;
+    miss_cmd.wb_wait         = choose && victim_found && victim_dirty && !wb_room;
     if ((allocate && p3_hit_draining) || retry_draining) begin
       miss_cmd.state = MISS_WAIT_DRAIN;
     end else if (commit) begin
@@ -400,6 +404,27 @@
     end
   end
 
+  // Overflow elements up to the last lookup of the SA. Software stops the SA's
+  // lookups before it writes INVALIDATE, so at the write every element in the
+  // list may be one, and later only a lookup of the SA that was already in the
+  // pipeline moves the mark to the new tail.
+  logic [6:0] overflow_next;
+
+  assign overflow_next = overflow_length + (miss_cmd.overflow_append ? 7'd1 : 7'd0)
+                         - (miss_cmd.overflow_pop ? 7'd1 : 7'd0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      inv_overflow_ahead <= '0;
+    end else if ((inv_state == INV_IDLE) && inv_start) begin
+      inv_overflow_ahead <= overflow_next;
+    end else if (miss_cmd.overflow_append && (p3_op.sa == inv_sa_q)) begin
+      inv_overflow_ahead <= overflow_next;
+    end else if (miss_cmd.overflow_pop && (inv_overflow_ahead != '0)) begin
+      inv_overflow_ahead <= inv_overflow_ahead - 7'd1;
+    end
+  end
+
   assign inv_request     = (inv_state == INV_REQUEST);
   assign inv_target      = inv_sa_q;
   assign clear_request   = (inv_state == INV_CLEAR);
diff -ru a/rtl/sac_pkg.sv b/rtl/sac_pkg.sv
--- a/rtl/sac_pkg.sv
+++ b/rtl/sac_pkg.sv
@@ -72,6 +72,7 @@
     logic [1:0]  victim_way;
     logic        drain_set;       // the entry now owns a draining way
     logic [1:0]  drain_way;
+    logic        wb_wait;         // the victim is dirty and the write-back queue has no room
   } miss_cmd_t;
 
   // Line-state change in P3, for the set of the operation in P3
diff -ru a/rtl/tamarack_sac.sv b/rtl/tamarack_sac.sv
--- a/rtl/tamarack_sac.sv
+++ b/rtl/tamarack_sac.sv
@@ -195,7 +195,6 @@
   logic        ev_fill_error;
   logic        ev_wb;
   logic        ev_wb_error;
-  logic        ev_wb_done;
   logic        ev_corrected;
   logic        ev_failed;
   logic        ev_malformed;
@@ -303,7 +302,6 @@
     .ev_fill_error (ev_fill_error),
     .ev_wb         (ev_wb),
     .ev_wb_error   (ev_wb_error),
-    .ev_wb_done    (ev_wb_done),
     .axi_arvalid   (axi_arvalid),
     .axi_arready   (axi_arready),
     .axi_arid      (axi_arid),
@@ -451,6 +449,7 @@
   logic        p3_miss_hit;
   logic        p3_entry_available;
   logic        p3_overflow_busy;
+  logic [6:0]  overflow_length;
   miss_state_e p3_entry_state;
   logic        p3_entry_drain_valid;
   logic [1:0]  p3_entry_drain_way;
@@ -498,6 +497,7 @@
     .p3_miss_hit          (p3_miss_hit),
     .p3_entry_available   (p3_entry_available),
     .p3_overflow_busy     (p3_overflow_busy),
+    .overflow_length      (overflow_length),
     .p3_entry_state       (p3_entry_state),
     .p3_entry_drain_valid (p3_entry_drain_valid),
     .p3_entry_drain_way   (p3_entry_drain_way),
@@ -656,6 +656,7 @@
     .p3_miss_hit          (p3_miss_hit),
     .p3_entry_available   (p3_entry_available),
     .p3_overflow_busy     (p3_overflow_busy),
+    .overflow_length      (overflow_length),
     .p3_entry_state       (p3_entry_state),
     .p3_entry_drain_valid (p3_entry_drain_valid),
     .p3_entry_drain_way   (p3_entry_drain_way),
@@ -688,7 +689,8 @@
     .rd_req_entry         (rd_req_entry),
     .rd_req_sa            (rd_req_sa),
     .pin_freed            (pin_freed),
-    .wb_done              (ev_wb_done),
+    .pin_freed_set        (release_q_sa[6:0]),
+    .wb_full              (wb_full),
     .line_released        (line_released),
     .line_left            (line_left),
     .free_slots           (free_slots),
