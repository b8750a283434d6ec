// Stage registers and the P3 decision. In P3 we take the corrected tag hit,
// line state and pin and miss matches, and decide whether an operation
// dispatches a context, joins a waiting list or takes a miss entry and a
// victim. Installs, clears and invalidates change the line state here too, and
// the invalidate sequence sits at the end of the file.
module sac_pipeline
  import sac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  op_t         p0_op,
  output op_t         p1_op,
  output op_t         p2_op,
  output op_t         p3_op,
  output op_t         p4_op,

  input  logic [63:0] p2_replay_word,

  // Tag array
  input  logic [3:0]  p3_hit,
  input  logic [1:0]  p3_hit_way,
  input  logic        p3_hit_draining,
  input  logic        p3_hit_dirty,
  output logic [3:0]  drain_mine,
  input  logic        victim_found,
  input  logic [1:0]  victim_way,
  input  logic        victim_dirty,
  input  logic [23:0] victim_sa,
  input  logic        set_all_pinned,
  input  logic        drain_found,
  input  logic [1:0]  drain_way,
  output line_cmd_t   line_cmd,

  // Pin table
  input  logic        p3_pin_hit,
  output logic        dispatch,
  output logic        dispatch_resident,
  output logic [1:0]  dispatch_way,

  // Miss table
  input  logic        p3_miss_hit,
  input  logic        p3_entry_available,
  input  logic        p3_overflow_busy,
  input  miss_state_e p3_entry_state,
  input  logic        p3_entry_drain_valid,
  input  logic [1:0]  p3_entry_drain_way,
  input  logic        p3_entry_fill_error,
  input  logic [1:0]  p3_entry_way,
  input  logic        p3_entry_last,
  output miss_cmd_t   miss_cmd,
  output logic [63:0] p3_word,
  output logic        line_released,
  output logic        line_left,

  // Sequence numbers
  input  logic        p3_seq_change,
  input  logic [63:0] p3_seq_current,
  input  logic [63:0] p3_victim_seq,
  output logic        dispatch_seq,
  output logic        install_write,

  // Write-back requests
  output logic        wb_req_valid,
  output logic [23:0] wb_req_sa,
  output logic [63:0] wb_req_seq,
  input  logic        wb_full,

  // Credits
  output logic        p3_lookup_done,
  output logic        p3_context_drop,

  // Context in P4
  output logic        p4_dispatch,
  output logic [2:0]  p4_status,
  output logic        ev_merge,

  // Invalidate
  input  logic        inv_start,
  input  logic [23:0] inv_sa,
  output logic        inv_request,
  output logic [23:0] inv_target,
  input  logic        inv_grant,
  output logic        clear_request,
  output logic [1:0]  clear_way,
  input  logic        clear_grant,
  output logic [23:0] wb_query_sa,
  input  logic        wb_query_hit,
  input  logic        lookup_holds_target,
  output logic        status_inv_busy
);

  // Stage registers, with the replay word merged in P2
  op_t  p3_from_p2;
  logic unused_replay_sa;

  assign unused_replay_sa = ^p2_replay_word[23:0];

  always_comb begin
    p3_from_p2 = p2_op;
    if (p2_op.kind == OP_REPLAY) begin
      p3_from_p2.packet_tag = p2_replay_word[55:24];
      p3_from_p2.outbound   = p2_replay_word[56];
      p3_from_p2.malformed  = (p2_replay_word[63:57] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_op <= '0;
      p2_op <= '0;
      p3_op <= '0;
      p4_op <= '0;
    end else begin
      p1_op <= p0_op;
      p2_op <= p1_op;
      p3_op <= p3_from_p2;
      p4_op <= p3_op;
    end
  end

  // P3 operation
  logic is_lookup;
  logic is_overflow;
  logic is_replay;
  logic is_retry;
  logic is_invalidate;
  logic is_install;
  logic is_clear;
  logic lookup_like;
  logic hit;

  assign is_lookup     = (p3_op.kind == OP_LOOKUP);
  assign is_overflow   = (p3_op.kind == OP_OVERFLOW);
  assign is_replay     = (p3_op.kind == OP_REPLAY);
  assign is_retry      = (p3_op.kind == OP_RETRY);
  assign is_invalidate = (p3_op.kind == OP_INVALIDATE);
  assign is_install    = (p3_op.kind == OP_INSTALL);
  assign is_clear      = (p3_op.kind == OP_CLEAR);
  assign lookup_like   = is_lookup || is_overflow;
  assign hit           = (p3_hit != '0);

  // Lookups and the overflow head
  logic to_overflow;
  logic join_list;
  logic malformed_direct;
  logic hit_dispatch;
  logic need_entry;
  logic allocate;
  logic no_entry;

  assign to_overflow      = is_lookup && p3_overflow_busy;
  assign join_list        = lookup_like && !to_overflow && p3_miss_hit;
  assign malformed_direct = lookup_like && !to_overflow && !p3_miss_hit && p3_op.malformed;
  assign hit_dispatch     = lookup_like && !to_overflow && !p3_miss_hit && !p3_op.malformed
                            && hit && !p3_hit_draining;
  assign need_entry       = lookup_like && !to_overflow && !p3_miss_hit && !p3_op.malformed
                            && (!hit || p3_hit_draining);
  assign allocate         = need_entry && p3_entry_available;
  assign no_entry         = need_entry && !p3_entry_available;

  // Retries
  logic retry_live;
  logic retry_draining;
  logic has_drain;
  logic choose;
  logic commit;
  logic mark_drain;

  assign retry_live     = is_retry && ((p3_entry_state == MISS_WAIT_VICTIM)
                                       || (p3_entry_state == MISS_WAIT_DRAIN));
  assign retry_draining = retry_live && (p3_entry_state == MISS_WAIT_DRAIN) && hit;
  assign has_drain      = is_retry && p3_entry_drain_valid;
  assign drain_mine     = has_drain ? (4'b0001 << p3_entry_drain_way) : '0;

  // The write-back request is registered, so a dirty line waits while one is
  // still on its way into the queue.
  logic wb_room;

  assign wb_room    = !wb_full && !wb_req_valid;
  assign choose     = (allocate && !p3_hit_draining) || (retry_live && !retry_draining);
  assign commit     = choose && victim_found && !(victim_dirty && !wb_room);
  assign mark_drain = choose && !victim_found && set_all_pinned && drain_found && !has_drain;

  // Dispatch
  logic replay_error;
  logic [2:0] dispatch_status;

  assign replay_error      = is_replay && p3_entry_fill_error;
  assign dispatch          = hit_dispatch || malformed_direct || is_replay;
  assign dispatch_seq      = hit_dispatch || (is_replay && !p3_entry_fill_error && !p3_op.malformed);
  assign dispatch_resident = dispatch_seq || (dispatch && !replay_error && hit && !p3_hit_draining);
  assign dispatch_way      = p3_hit_way;

  always_comb begin
    if (p3_op.malformed) begin
      dispatch_status = STATUS_MALFORMED;
    end else if (replay_error) begin
      dispatch_status = STATUS_FILL_ERROR;
    end else begin
      dispatch_status = STATUS_OK;
    end
  end

  assign install_write = is_install && !p3_op.fill_error;

  // Invalidate. A lookup of the SA that was accepted before software wrote
  // INVALIDATE may still sit in the skid buffer, P1 or P2, so we wait for it.
  logic inv_lookup_behind;
  logic inv_blocked;
  logic inv_retry;
  logic inv_hit;
  logic inv_miss;

  assign inv_lookup_behind = lookup_holds_target
                             || ((p2_op.kind == OP_LOOKUP) && (p2_op.sa == p3_op.sa))
                             || ((p1_op.kind == OP_LOOKUP) && (p1_op.sa == p3_op.sa));
  assign inv_blocked       = p3_pin_hit || p3_miss_hit || p3_overflow_busy
                             || inv_lookup_behind || wb_query_hit;
  assign inv_retry         = is_invalidate && (inv_blocked
                                               || (hit && (p3_hit_draining || (p3_hit_dirty && !wb_room))));
  assign inv_hit           = is_invalidate && !inv_retry && hit;
  assign inv_miss          = is_invalidate && !inv_retry && !hit;

  // Miss table command
  assign p3_word = {6'd0, p3_op.malformed, p3_op.outbound, p3_op.packet_tag, p3_op.sa};

  always_comb begin
    miss_cmd                 = '0;
    miss_cmd.state           = MISS_WAIT_VICTIM;
    miss_cmd.append          = join_list;
    miss_cmd.allocate        = allocate;
    miss_cmd.overflow_append = to_overflow || (no_entry && is_lookup);
    miss_cmd.overflow_pop    = is_overflow && (join_list || hit_dispatch || malformed_direct || allocate);
    miss_cmd.overflow_stay   = is_overflow && no_entry;
    miss_cmd.retire          = is_replay;
    miss_cmd.free_node       = is_replay || (is_overflow && (hit_dispatch || malformed_direct));
    miss_cmd.set_state       = allocate || retry_live;
    miss_cmd.victim_way      = victim_way;
    miss_cmd.drain_set       = mark_drain;
    miss_cmd.drain_way       = drain_way;
    if ((allocate && p3_hit_draining) || retry_draining) begin
      miss_cmd.state = MISS_WAIT_DRAIN;
    end else if (commit) begin
      miss_cmd.state = MISS_FILL_REQ;
    end
  end

  // Line state
  logic [3:0] hit_onehot;
  logic [3:0] victim_onehot;
  logic [3:0] op_way_onehot;

  assign hit_onehot    = 4'b0001 << p3_hit_way;
  assign victim_onehot = 4'b0001 << victim_way;
  assign op_way_onehot = 4'b0001 << p3_op.way;

  always_comb begin
    line_cmd = '0;
    if (commit) begin
      line_cmd.set_leaving    = victim_onehot;
      line_cmd.set_owned      = victim_onehot;
      line_cmd.clear_draining = drain_mine;
    end
    if (mark_drain) begin
      line_cmd.set_draining = 4'b0001 << drain_way;
    end
    if (inv_hit) begin
      line_cmd.set_leaving = hit_onehot;
      line_cmd.set_owned   = hit_onehot;
    end
    if (dispatch_resident) begin
      line_cmd.touch     = 1'b1;
      line_cmd.touch_way = p3_hit_way;
    end
    if (dispatch_seq && p3_seq_change) begin
      line_cmd.set_dirty = hit_onehot;
    end
    if (is_replay && p3_entry_last) begin
      line_cmd.clear_owned = 4'b0001 << p3_entry_way;
    end
    if (is_install) begin
      line_cmd.clear_leaving  = op_way_onehot;
      line_cmd.clear_dirty    = op_way_onehot;
      line_cmd.clear_draining = op_way_onehot;
    end
    if (is_clear) begin
      line_cmd.clear_leaving  = op_way_onehot;
      line_cmd.clear_owned    = op_way_onehot;
      line_cmd.clear_dirty    = op_way_onehot;
      line_cmd.clear_draining = op_way_onehot;
    end
  end

  assign line_released = is_clear || (is_replay && p3_entry_last) || (commit && has_drain);
  assign line_left     = commit || inv_hit;

  // Write-back of a dirty victim or of the invalidated line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_req_valid <= 1'b0;
    end else begin
      wb_req_valid <= (commit && victim_dirty) || (inv_hit && p3_hit_dirty);
    end
  end

  always_ff @(posedge clk) begin
    wb_req_sa  <= inv_hit ? p3_op.sa : victim_sa;
    wb_req_seq <= inv_hit ? p3_seq_current : p3_victim_seq;
  end

  // Credits and events
  assign p3_lookup_done  = is_lookup;
  assign p3_context_drop = lookup_like && !dispatch;
  assign ev_merge        = is_lookup && (join_list || miss_cmd.overflow_append);

  // P4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_dispatch <= 1'b0;
      p4_status   <= STATUS_OK;
    end else begin
      p4_dispatch <= dispatch;
      p4_status   <= dispatch_status;
    end
  end

  // Invalidate sequence. We check the SA, retry every 16 cycles while it is in
  // use, clear a resident line and wait until its write-back is answered.
  typedef enum logic [2:0] {
    INV_IDLE         = 3'd0,
    INV_REQUEST      = 3'd1,
    INV_FLIGHT       = 3'd2,
    INV_WAIT         = 3'd3,
    INV_CLEAR        = 3'd4,
    INV_CLEAR_FLIGHT = 3'd5,
    INV_DRAIN        = 3'd6
  } inv_state_e;

  inv_state_e  inv_state;
  logic [3:0]  inv_timer;
  logic [23:0] inv_sa_q;
  logic [1:0]  inv_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_state <= INV_IDLE;
      inv_timer <= '0;
      inv_sa_q  <= '0;
      inv_way_q <= '0;
    end else begin
      case (inv_state)
        INV_IDLE: begin
          if (inv_start) begin
            inv_sa_q  <= inv_sa;
            inv_state <= INV_REQUEST;
          end
        end
        INV_REQUEST: begin
          if (inv_grant) begin
            inv_state <= INV_FLIGHT;
          end
        end
        INV_FLIGHT: begin
          if (inv_retry) begin
            inv_timer <= 4'd15;
            inv_state <= INV_WAIT;
          end else if (inv_hit) begin
            inv_way_q <= p3_hit_way;
            inv_state <= INV_CLEAR;
          end else if (inv_miss) begin
            inv_state <= INV_DRAIN;
          end
        end
        INV_WAIT: begin
          inv_timer <= inv_timer - 4'd1;
          if (inv_timer == 4'd0) begin
            inv_state <= INV_REQUEST;
          end
        end
        INV_CLEAR: begin
          if (clear_grant) begin
            inv_state <= INV_CLEAR_FLIGHT;
          end
        end
        INV_CLEAR_FLIGHT: begin
          if (is_clear) begin
            inv_state <= INV_DRAIN;
          end
        end
        INV_DRAIN: begin
          if (!wb_query_hit) begin
            inv_state <= INV_IDLE;
          end
        end
        default: begin
          inv_state <= INV_IDLE;
        end
      endcase
    end
  end

  assign inv_request     = (inv_state == INV_REQUEST);
  assign inv_target      = inv_sa_q;
  assign clear_request   = (inv_state == INV_CLEAR);
  assign clear_way       = inv_way_q;
  assign wb_query_sa     = inv_sa_q;
  assign status_inv_busy = (inv_state != INV_IDLE);

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      pipe_replay_hits: assert (!(is_replay && !p3_entry_fill_error && !hit))
        else $error("pipeline: replay of an installed entry misses its line");
      pipe_replay_way: assert (!(is_replay && !p3_entry_fill_error && hit && (p3_hit_way != p3_entry_way)))
        else $error("pipeline: replay hits another way than its entry owns");
      pipe_wb_room: assert (!(wb_req_valid && wb_full))
        else $error("pipeline: write-back pushed into a full queue");
      pipe_retry_live: assert (!(is_retry && !retry_live))
        else $error("pipeline: retry of an entry that is not waiting");
    end
  end

endmodule
