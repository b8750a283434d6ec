diff -ru a/rtl/sac_fill_engine.sv d/rtl/sac_fill_engine.sv
--- a/rtl/sac_fill_engine.sv
+++ d/rtl/sac_fill_engine.sv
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
diff -ru a/rtl/sac_miss_table.sv d/rtl/sac_miss_table.sv
--- a/rtl/sac_miss_table.sv
+++ d/rtl/sac_miss_table.sv
@@ -19,6 +19,7 @@
   output logic        p3_miss_hit,
   output logic        p3_entry_available,
   output logic        p3_overflow_busy,
+  output logic        overflow_holds_target,
   output miss_state_e p3_entry_state,
   output logic        p3_entry_drain_valid,
   output logic [1:0]  p3_entry_drain_way,
@@ -62,16 +63,23 @@
 
   // Events that let a waiting miss find a victim
   input  logic        pin_freed,
-  input  logic        wb_done,
+  input  logic [6:0]  pin_freed_set,
+  input  logic        wb_full,
   input  logic        line_released,
   input  logic        line_left,
 
+  // Invalidate
+  input  logic        inv_begin,
+  input  logic [23:0] inv_target,
+
   output logic [6:0]  free_slots,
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
@@ -87,6 +95,7 @@
   logic [6:0]  entry_pending     [ENTRIES];
   logic [ENTRIES-1:0] retry_armed;
   logic [ENTRIES-1:0] retry_busy;
+  logic [ENTRIES-1:0] wb_held;
 
   logic [ENTRIES-1:0] entry_valid;
   logic [ENTRIES-1:0] entry_waiting;
@@ -227,27 +236,59 @@
 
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
@@ -389,6 +430,7 @@
       end
       retry_armed <= '0;
       retry_busy  <= '0;
+      wb_held     <= '0;
     end else begin
       for (int e = 0; e < ENTRIES; e++) begin
         // Allocation
@@ -404,6 +446,7 @@
           entry_pending[e]     <= '0;
           retry_armed[e]       <= wake_recent;
           retry_busy[e]        <= 1'b0;
+          wb_held[e]           <= cmd.wb_wait;
         end
 
         // Retry result
@@ -423,12 +466,12 @@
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
@@ -592,14 +635,96 @@
     end
   end
 
+  // Lookups of the invalidate's SA in the overflow list. Software stops the
+  // SA's lookups before it writes INVALIDATE, so only the elements in the list
+  // then and lookups of the SA still in the pipeline can be its own. We read
+  // the older elements in the replay memory's idle read cycles and hold the
+  // invalidate while one of its SA, or one not yet read, is left. Positions
+  // count from the list head and drop with every pop.
+  logic       scan_start;
+  logic [6:0] scan_left;
+  logic [6:0] scan_issued;
+  logic [5:0] scan_node;
+  logic       scan_issue;
+  logic [1:0] scan_read_valid;
+  logic [6:0] scan_read_position [2];
+  logic [6:0] target_ahead;
+  logic [6:0] target_kept;
+  logic [6:0] target_found;
+  logic [6:0] target_appended;
+  logic       pop;
+  logic       fetch_start;
+  logic [63:0] read_word;
+
+  assign pop        = cmd.overflow_pop;
+  assign scan_issue = !scan_start && (scan_issued < scan_left) && !replay_grant && !fetch_start && !new_slot;
+
+  always_comb begin
+    target_kept = target_ahead - ((pop && (target_ahead != '0)) ? 7'd1 : 7'd0);
+    if (scan_start) begin
+      target_kept = '0;
+    end
+
+    target_found = '0;
+    if (scan_read_valid[1] && (read_word[23:0] == inv_target) && (scan_read_position[1] != '0)) begin
+      target_found = scan_read_position[1] - (pop ? 7'd1 : 7'd0);
+    end
+
+    target_appended = '0;
+    if (cmd.overflow_append && (p3_op.sa == inv_target)) begin
+      target_appended = overflow_count + 7'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      scan_start            <= 1'b0;
+      scan_left             <= '0;
+      scan_issued           <= '0;
+      scan_node             <= '0;
+      scan_read_valid       <= '0;
+      scan_read_position[0] <= '0;
+      scan_read_position[1] <= '0;
+      target_ahead          <= '0;
+    end else begin
+      scan_start <= inv_begin;
+
+      if (scan_start) begin
+        scan_left   <= overflow_count - (pop ? 7'd1 : 7'd0);
+        scan_issued <= '0;
+        scan_node   <= pop ? next_node[overflow_head] : overflow_head;
+      end else begin
+        scan_left   <= scan_left - ((pop && (scan_left != '0)) ? 7'd1 : 7'd0);
+        scan_issued <= scan_issued + (scan_issue ? 7'd1 : 7'd0)
+                       - ((pop && ((scan_issued != '0) || scan_issue)) ? 7'd1 : 7'd0);
+        if (scan_issue || (pop && (scan_issued == '0) && (scan_left != '0))) begin
+          scan_node <= next_node[scan_node];
+        end
+      end
+
+      scan_read_valid       <= {scan_read_valid[0], scan_issue};
+      scan_read_position[0] <= scan_issued + 7'd1 - (pop ? 7'd1 : 7'd0);
+      scan_read_position[1] <= scan_read_position[0] - ((pop && (scan_read_position[0] != '0)) ? 7'd1 : 7'd0);
+
+      target_ahead <= target_kept;
+      if (target_found > target_kept) begin
+        target_ahead <= target_found;
+      end
+      if (target_appended != '0) begin
+        target_ahead <= target_appended;
+      end
+    end
+  end
+
+  assign overflow_holds_target = scan_start || (scan_issued < scan_left) || (scan_read_valid != '0)
+                                 || (target_ahead != '0);
+
   // Replay memory
   logic        read_q;
   logic [5:0]  read_node_q;
   logic        write_q;
   logic [5:0]  write_node_q;
   logic [63:0] write_word_q;
-  logic [63:0] read_word;
-  logic        fetch_start;
 
   // The head of the overflow list is read when no replay needs the port
   assign fetch_start = (overflow_count != '0) && !head_word_valid && !fetch_q && !fetch_data_q
@@ -614,8 +739,8 @@
       write_q      <= 1'b0;
       write_node_q <= '0;
     end else begin
-      read_q       <= replay_grant || fetch_start;
-      read_node_q  <= replay_grant ? replay_node : overflow_head;
+      read_q       <= replay_grant || fetch_start || scan_issue;
+      read_node_q  <= replay_grant ? replay_node : (fetch_start ? overflow_head : scan_node);
       fetch_q      <= fetch_start;
       fetch_data_q <= fetch_q;
       write_q      <= new_slot;
diff -ru a/rtl/sac_pipeline.sv d/rtl/sac_pipeline.sv
--- a/rtl/sac_pipeline.sv
+++ d/rtl/sac_pipeline.sv
@@ -42,6 +42,7 @@
   input  logic        p3_miss_hit,
   input  logic        p3_entry_available,
   input  logic        p3_overflow_busy,
+  input  logic        overflow_holds_target,
   input  miss_state_e p3_entry_state,
   input  logic        p3_entry_drain_valid,
   input  logic [1:0]  p3_entry_drain_way,
@@ -78,6 +79,7 @@
   // Invalidate
   input  logic        inv_start,
   input  logic [23:0] inv_sa,
+  output logic        inv_begin,
   output logic        inv_request,
   output logic [23:0] inv_target,
   input  logic        inv_grant,
@@ -215,7 +217,7 @@
   assign inv_lookup_behind = lookup_holds_target
                              || ((p2_op.kind == OP_LOOKUP) && (p2_op.sa == p3_op.sa))
                              || ((p1_op.kind == OP_LOOKUP) && (p1_op.sa == p3_op.sa));
-  assign inv_blocked       = p3_pin_hit || p3_miss_hit || p3_overflow_busy
+  assign inv_blocked       = p3_pin_hit || p3_miss_hit || overflow_holds_target
                              || inv_lookup_behind || wb_query_hit;
   assign inv_retry         = is_invalidate && (inv_blocked
                                                || (hit && (p3_hit_draining || (p3_hit_dirty && !wb_room))));
@@ -239,6 +241,7 @@
     miss_cmd.victim_way      = victim_way;
     miss_cmd.drain_set       = mark_drain;
     miss_cmd.drain_way       = drain_way;
+    miss_cmd.wb_wait         = choose && victim_found && victim_dirty && !wb_room;
     if ((allocate && p3_hit_draining) || retry_draining) begin
       miss_cmd.state = MISS_WAIT_DRAIN;
     end else if (commit) begin
@@ -400,7 +403,10 @@
     end
   end
 
-  assign inv_request     = (inv_state == INV_REQUEST);
+  assign inv_begin       = (inv_state == INV_IDLE) && inv_start;
+  // The request waits while the overflow list may hold a lookup of the SA, so
+  // the first pass normally finds the list clear
+  assign inv_request     = (inv_state == INV_REQUEST) && !overflow_holds_target;
   assign inv_target      = inv_sa_q;
   assign clear_request   = (inv_state == INV_CLEAR);
   assign clear_way       = inv_way_q;
diff -ru a/rtl/sac_pkg.sv d/rtl/sac_pkg.sv
--- a/rtl/sac_pkg.sv
+++ d/rtl/sac_pkg.sv
@@ -72,6 +72,7 @@
     logic [1:0]  victim_way;
     logic        drain_set;       // the entry now owns a draining way
     logic [1:0]  drain_way;
+    logic        wb_wait;         // the victim is dirty and the write-back queue has no room
   } miss_cmd_t;
 
   // Line-state change in P3, for the set of the operation in P3
diff -ru a/rtl/tamarack_sac.sv d/rtl/tamarack_sac.sv
--- a/rtl/tamarack_sac.sv
+++ d/rtl/tamarack_sac.sv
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
@@ -451,6 +449,8 @@
   logic        p3_miss_hit;
   logic        p3_entry_available;
   logic        p3_overflow_busy;
+  logic        overflow_holds_target;
+  logic        inv_begin;
   miss_state_e p3_entry_state;
   logic        p3_entry_drain_valid;
   logic [1:0]  p3_entry_drain_way;
@@ -498,6 +498,7 @@
     .p3_miss_hit          (p3_miss_hit),
     .p3_entry_available   (p3_entry_available),
     .p3_overflow_busy     (p3_overflow_busy),
+    .overflow_holds_target (overflow_holds_target),
     .p3_entry_state       (p3_entry_state),
     .p3_entry_drain_valid (p3_entry_drain_valid),
     .p3_entry_drain_way   (p3_entry_drain_way),
@@ -524,6 +525,7 @@
     .ev_merge             (ev_merge),
     .inv_start            (inv_start),
     .inv_sa               (inv_sa),
+    .inv_begin            (inv_begin),
     .inv_request          (inv_request),
     .inv_target           (inv_target),
     .inv_grant            (inv_grant),
@@ -656,6 +658,7 @@
     .p3_miss_hit          (p3_miss_hit),
     .p3_entry_available   (p3_entry_available),
     .p3_overflow_busy     (p3_overflow_busy),
+    .overflow_holds_target (overflow_holds_target),
     .p3_entry_state       (p3_entry_state),
     .p3_entry_drain_valid (p3_entry_drain_valid),
     .p3_entry_drain_way   (p3_entry_drain_way),
@@ -688,7 +691,10 @@
     .rd_req_entry         (rd_req_entry),
     .rd_req_sa            (rd_req_sa),
     .pin_freed            (pin_freed),
-    .wb_done              (ev_wb_done),
+    .pin_freed_set        (release_q_sa[6:0]),
+    .inv_begin            (inv_begin),
+    .inv_target           (inv_target),
+    .wb_full              (wb_full),
     .line_released        (line_released),
     .line_left            (line_left),
     .free_slots           (free_slots),
