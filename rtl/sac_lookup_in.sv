// Lookup port, credits and arbiter. Accepted lookups sit in the lookup
// register and, if the arbiter doesn't take them at once, in a two-word skid
// buffer. We register lookup_ready, so it is worked out a cycle early on the
// assumption that the current cycle accepts a lookup. Each cycle the arbiter
// gives the slot to the first of sweep, install, clear, invalidate, retry,
// replay, overflow and lookup that has work.
module sac_lookup_in
  import sac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [63:0] lookup_data,

  input  logic        cfg_enable,
  output logic        sweep_done,

  // Credit returns
  input  logic        release_hit,
  input  logic        context_taken,
  input  logic        p3_lookup_done,
  input  logic        p3_context_drop,
  input  logic [6:0]  free_slots,
  output logic [7:0]  status_in_flight,
  output logic        ev_lookup,

  // Work offered to the arbiter
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [3:0]  fill_entry,
  input  logic        fill_error,
  input  logic [23:0] install_sa,
  input  logic [1:0]  install_way,

  input  logic        clear_request,
  input  logic [23:0] clear_sa,
  input  logic [1:0]  clear_way,
  output logic        clear_grant,

  input  logic        inv_request,
  input  logic [23:0] inv_sa,
  output logic        inv_grant,
  output logic        lookup_holds_target,

  input  logic        retry_request,
  input  logic [3:0]  retry_entry,
  input  logic [23:0] retry_sa,
  output logic        retry_grant,

  input  logic        replay_request,
  input  logic [3:0]  replay_entry,
  input  logic [5:0]  replay_node,
  input  logic [23:0] replay_sa,
  output logic        replay_grant,

  input  logic        overflow_request,
  input  logic [5:0]  overflow_node,
  input  logic [63:0] overflow_word,
  output logic        overflow_grant,

  output op_t         p0_op
);

  logic ready_q;
  logic accept;

  // The handshake inside leaves out the reset gate, because every flop that
  // uses it is in reset anyway and the reset net is slow.
  assign lookup_ready = ready_q && rst_n;
  assign accept       = lookup_valid && ready_q;

  // Lookup register and skid buffer
  logic        lookup_q_valid;
  logic [63:0] lookup_q;
  logic [63:0] skid [2];
  logic [1:0]  skid_count;
  logic        lookup_grant;
  logic        from_skid;
  logic        lookup_stays;
  logic [63:0] head_word;

  assign from_skid    = (skid_count != 2'd0);
  assign head_word    = from_skid ? skid[0] : lookup_q;
  assign lookup_stays = lookup_q_valid && !(lookup_grant && !from_skid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q_valid <= 1'b0;
      skid_count     <= 2'd0;
    end else begin
      lookup_q_valid <= accept;
      if (lookup_grant && from_skid) begin
        skid_count <= skid_count - 2'd1 + (lookup_stays ? 2'd1 : 2'd0);
      end else if (lookup_stays) begin
        skid_count <= skid_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lookup_q <= lookup_data;
    end
    if (lookup_grant && from_skid) begin
      if (skid_count == 2'd2) begin
        skid[0] <= skid[1];
        if (lookup_stays) begin
          skid[1] <= lookup_q;
        end
      end else if (lookup_stays) begin
        skid[0] <= lookup_q;
      end
    end else if (lookup_stays) begin
      if (skid_count == 2'd0) begin
        skid[0] <= lookup_q;
      end else begin
        skid[1] <= lookup_q;
      end
    end
  end

  // A lookup of the SA being invalidated still waits here
  assign lookup_holds_target = (lookup_q_valid && (lookup_q[23:0] == inv_sa))
                               || ((skid_count != 2'd0) && (skid[0][23:0] == inv_sa))
                               || ((skid_count == 2'd2) && (skid[1][23:0] == inv_sa));

  // Sweep of the tag memories after reset
  logic [6:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set  <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_set <= sweep_set + 7'd1;
      if (sweep_set == 7'd127) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // Credits. A matched release returns its credit one cycle late, which only
  // keeps lookup_ready low a cycle longer.
  logic       release_hit_q;
  logic [7:0] in_flight;
  logic [6:0] lookups_pending;
  logic [3:0] out_used;
  logic       out_room;
  logic [2:0] skid_next;
  logic       skid_ok;
  logic       pin_ok;
  logic       replay_ok;
  logic       out_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_hit_q   <= 1'b0;
      in_flight       <= '0;
      lookups_pending <= '0;
      out_used        <= '0;
    end else begin
      release_hit_q   <= release_hit;
      in_flight       <= in_flight + (accept ? 8'd1 : 8'd0) - (release_hit_q ? 8'd1 : 8'd0);
      lookups_pending <= lookups_pending + (accept ? 7'd1 : 7'd0) - (p3_lookup_done ? 7'd1 : 7'd0);
      out_used        <= out_used + (accept ? 4'd1 : 4'd0)
                         + ((replay_grant || overflow_grant) ? 4'd1 : 4'd0)
                         - (context_taken ? 4'd1 : 4'd0)
                         - (p3_context_drop ? 4'd1 : 4'd0);
    end
  end

  assign status_in_flight = in_flight;

  // Each bound leaves room for the lookup that may be accepted in this cycle
  // and for one more at the next edge. The skid bound counts the arbiter's
  // grant of this cycle, since without it hits could not run at one a cycle.
  assign skid_next = {1'b0, skid_count} + {1'b0, lookup_q_valid} - {1'b0, lookup_grant};
  assign skid_ok   = (skid_next + {1'b0, ready_q}) <= 3'd1;
  assign pin_ok    = ({1'b0, in_flight} + {8'd0, ready_q}) < 9'(PIN_DEPTH);
  assign replay_ok = ({1'b0, lookups_pending} + {7'd0, ready_q} + 8'd1) <= {1'b0, free_slots};
  assign out_ok    = ({1'b0, out_used} + {4'd0, ready_q}) <= 5'(OUT_CAPACITY - 2);
  assign out_room  = ({1'b0, out_used} + {4'd0, ready_q}) <= 5'(OUT_CAPACITY - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= sweep_done && cfg_enable && skid_ok && pin_ok && replay_ok && out_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_lookup <= 1'b0;
    end else begin
      ev_lookup <= accept;
    end
  end

  // Arbiter. The slot after an install that writes a key row stays empty.
  logic hold_q;
  logic lookup_available;

  assign lookup_available = from_skid || lookup_q_valid;

  always_comb begin
    fill_ready     = 1'b0;
    clear_grant    = 1'b0;
    inv_grant      = 1'b0;
    retry_grant    = 1'b0;
    replay_grant   = 1'b0;
    overflow_grant = 1'b0;
    lookup_grant   = 1'b0;
    p0_op          = '0;
    p0_op.kind     = OP_NONE;

    if (hold_q) begin
      p0_op.kind = OP_NONE;
    end else if (!sweep_done) begin
      p0_op.kind = OP_SWEEP;
      p0_op.sa   = {17'd0, sweep_set};
    end else if (fill_valid) begin
      fill_ready       = 1'b1;
      p0_op.kind       = OP_INSTALL;
      p0_op.sa         = install_sa;
      p0_op.entry      = fill_entry;
      p0_op.way        = install_way;
      p0_op.fill_error = fill_error;
    end else if (clear_request) begin
      clear_grant = 1'b1;
      p0_op.kind  = OP_CLEAR;
      p0_op.sa    = clear_sa;
      p0_op.way   = clear_way;
    end else if (inv_request) begin
      inv_grant  = 1'b1;
      p0_op.kind = OP_INVALIDATE;
      p0_op.sa   = inv_sa;
    end else if (retry_request) begin
      retry_grant = 1'b1;
      p0_op.kind  = OP_RETRY;
      p0_op.sa    = retry_sa;
      p0_op.entry = retry_entry;
    end else if (replay_request && out_room) begin
      replay_grant = 1'b1;
      p0_op.kind   = OP_REPLAY;
      p0_op.sa     = replay_sa;
      p0_op.entry  = replay_entry;
      p0_op.node   = replay_node;
    end else if (overflow_request && out_room) begin
      overflow_grant   = 1'b1;
      p0_op.kind       = OP_OVERFLOW;
      p0_op.sa         = overflow_word[23:0];
      p0_op.packet_tag = overflow_word[55:24];
      p0_op.outbound   = overflow_word[56];
      p0_op.malformed  = (overflow_word[63:57] != '0);
      p0_op.node       = overflow_node;
    end else if (lookup_available) begin
      lookup_grant     = 1'b1;
      p0_op.kind       = OP_LOOKUP;
      p0_op.sa         = head_word[23:0];
      p0_op.packet_tag = head_word[55:24];
      p0_op.outbound   = head_word[56];
      p0_op.malformed  = (head_word[63:57] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= fill_ready && !fill_error;
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      lookup_skid_room: assert (!(lookup_stays && (skid_count == 2'd2) && !(lookup_grant && from_skid)))
        else $error("lookup input: skid buffer overflow");
      lookup_out_room: assert (out_used <= 4'(OUT_CAPACITY))
        else $error("lookup input: more contexts in flight than the output can hold");
      lookup_in_flight: assert (in_flight <= 8'(PIN_DEPTH))
        else $error("lookup input: packets in flight above PIN_DEPTH");
    end
  end

endmodule
