// Miss entries, waiting lists and the overflow list (loop 3). Each entry holds
// one SA being fetched and a linked list of its waiting lookups, whose words
// live in the replay memory while the next pointers and free list are flops.
// After the install a cursor walks the list at one replay a cycle, and each
// element is retired in P3. Lookups that find every entry busy wait in a
// second list in the same memory and are sent again from its head.
module sac_miss_table
  import sac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  op_t         p1_op,
  input  op_t         p2_op,
  input  op_t         p3_op,

  // P3 state for the operation in P3
  output logic        p3_miss_hit,
  output logic        p3_entry_available,
  output logic        p3_overflow_busy,
  output miss_state_e p3_entry_state,
  output logic        p3_entry_drain_valid,
  output logic [1:0]  p3_entry_drain_way,
  output logic        p3_entry_fill_error,
  output logic [1:0]  p3_entry_way,
  output logic        p3_entry_last,

  input  miss_cmd_t   cmd,
  input  logic [63:0] p3_word,

  output logic [63:0] p2_replay_word,

  // Operations offered to the arbiter
  output logic        retry_request,
  output logic [3:0]  retry_entry,
  output logic [23:0] retry_sa,
  input  logic        retry_grant,

  output logic        replay_request,
  output logic [3:0]  replay_entry,
  output logic [5:0]  replay_node,
  output logic [23:0] replay_sa,
  input  logic        replay_grant,

  output logic        overflow_request,
  output logic [5:0]  overflow_node,
  output logic [63:0] overflow_word,
  input  logic        overflow_grant,

  input  logic        install_grant,
  input  logic [3:0]  install_entry,
  input  logic        install_error,
  output logic [23:0] install_sa,
  output logic [1:0]  install_way,

  // Fill read requests
  output logic        rd_req_valid,
  input  logic        rd_req_ready,
  output logic [3:0]  rd_req_entry,
  output logic [23:0] rd_req_sa,

  // Events that let a waiting miss find a victim
  input  logic        pin_freed,
  input  logic        wb_done,
  input  logic        line_released,
  input  logic        line_left,

  output logic [6:0]  free_slots,
  output logic [7:0]  status_miss_used
);

  localparam int ENTRIES = MISS_ENTRIES;
  localparam int SLOTS   = REPLAY_ENTRIES;

  // Entries
  miss_state_e entry_state       [ENTRIES];
  logic [23:0] entry_sa          [ENTRIES];
  logic [1:0]  entry_way         [ENTRIES];
  logic        entry_drain_valid [ENTRIES];
  logic [1:0]  entry_drain_way   [ENTRIES];
  logic        entry_fill_error  [ENTRIES];
  logic [5:0]  entry_head        [ENTRIES];
  logic [5:0]  entry_tail        [ENTRIES];
  logic [5:0]  entry_cursor      [ENTRIES];
  logic [6:0]  entry_count       [ENTRIES];
  logic [6:0]  entry_pending     [ENTRIES];
  logic [ENTRIES-1:0] retry_armed;
  logic [ENTRIES-1:0] retry_busy;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_waiting;
  logic               unused_op_fields;

  assign unused_op_fields = ^{p1_op, p2_op, p3_op};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_valid[e]   = (entry_state[e] != MISS_FREE);
      entry_waiting[e] = (entry_state[e] == MISS_WAIT_VICTIM) || (entry_state[e] == MISS_WAIT_DRAIN);
    end
  end

  // Replay memory slots
  logic [5:0]       next_node [SLOTS];
  logic [SLOTS-1:0] slot_free;
  logic [6:0]       free_count;

  // Overflow list
  logic [6:0]  overflow_count;
  logic [5:0]  overflow_head;
  logic [5:0]  overflow_tail;
  logic [63:0] head_word;
  logic        head_word_valid;
  logic        overflow_inflight;
  logic        overflow_blocked;


  // Allocation in P3, also used by the corrections
  logic [ENTRIES-1:0] allocate_to;

  // P1 compare
  logic [ENTRIES-1:0] p1_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      p1_match[e] = entry_valid[e] && (entry_sa[e] == p1_op.sa);
    end
  end

  logic [ENTRIES-1:0] p2_match_q;
  logic [ENTRIES-1:0] p2_alloc_match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_match_q       <= '0;
      p2_alloc_match_q <= '0;
    end else begin
      p2_match_q       <= p1_match;
      p2_alloc_match_q <= allocate_to & {ENTRIES{p1_op.sa == p3_op.sa}};
    end
  end

  // P2 correction
  logic [ENTRIES-1:0] p2_match;
  logic [ENTRIES-1:0] p3_match_q;
  logic [ENTRIES-1:0] p3_alloc_match_q;

  assign p2_match = (p2_match_q & entry_valid) | p2_alloc_match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_match_q       <= '0;
      p3_alloc_match_q <= '0;
    end else begin
      p3_match_q       <= p2_match;
      p3_alloc_match_q <= allocate_to & {ENTRIES{p2_op.sa == p3_op.sa}};
    end
  end

  // P3 correction
  logic [ENTRIES-1:0] p3_match;

  assign p3_match         = (p3_match_q & entry_valid) | p3_alloc_match_q;
  assign p3_miss_hit      = (p3_match != '0);
  assign p3_overflow_busy = (overflow_count != '0);

  // Entry of the operation in P3. Only its own retry changes a waiting
  // entry, and a replaying entry keeps its way and error flag, so these are
  // read in P2. The count moves with every append and retire and is read live.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_entry_state       <= MISS_FREE;
      p3_entry_drain_valid <= 1'b0;
      p3_entry_drain_way   <= '0;
      p3_entry_fill_error  <= 1'b0;
      p3_entry_way         <= '0;
    end else begin
      p3_entry_state       <= entry_state[p2_op.entry];
      p3_entry_drain_valid <= entry_drain_valid[p2_op.entry];
      p3_entry_drain_way   <= entry_drain_way[p2_op.entry];
      p3_entry_fill_error  <= entry_fill_error[p2_op.entry];
      p3_entry_way         <= entry_way[p2_op.entry];
    end
  end

  assign p3_entry_last = (entry_count[p3_op.entry] == 7'd1);

  // Free entry, and the free slot that the next new lookup takes. The slot is
  // picked a cycle ahead, and a taken pick is replaced by the slot freed in the
  // same cycle, else by the next free one.
  logic [ENTRIES-1:0] entry_pick;
  logic [5:0]         slot_pick;
  logic [SLOTS-1:0]   other_free;
  logic [5:0]         second_pick;

  assign entry_pick         = lowest_16(~entry_valid);
  assign p3_entry_available = (entry_valid != '1);
  assign other_free         = slot_free & ~(SLOTS'(1) << slot_pick);
  assign second_pick        = encode_64(lowest_64(other_free));

  // P3 command decode
  logic               p3_is_lookup;
  logic               new_slot;
  logic [5:0]         new_node;
  logic [ENTRIES-1:0] append_to;
  logic [ENTRIES-1:0] p3_entry_onehot;
  logic [ENTRIES-1:0] retire_at;
  logic [ENTRIES-1:0] state_at;
  logic [ENTRIES-1:0] freed_now;
  logic               entry_freed;

  assign p3_is_lookup    = (p3_op.kind == OP_LOOKUP);
  assign new_slot        = p3_is_lookup && (cmd.append || cmd.allocate || cmd.overflow_append);
  assign new_node        = p3_is_lookup ? slot_pick : p3_op.node;
  assign append_to       = cmd.append ? p3_match : '0;
  assign allocate_to     = cmd.allocate ? entry_pick : '0;
  assign p3_entry_onehot = ENTRIES'(1) << p3_op.entry;
  assign retire_at       = cmd.retire ? p3_entry_onehot : '0;
  assign state_at        = (cmd.set_state && !cmd.allocate) ? p3_entry_onehot : '0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      freed_now[e] = retire_at[e] && (entry_count[e] == 7'd1);
    end
  end

  assign entry_freed = (freed_now != '0);

  // Retry wake-up, registered. An entry that starts to wait is armed at once
  // if an event came in the last few cycles, since its P2 and P3 view may
  // predate it.
  logic       wake_victim;
  logic       wake_drain;
  logic [3:0] wake_history;
  logic       wake_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_victim  <= 1'b0;
      wake_drain   <= 1'b0;
      wake_history <= '0;
    end else begin
      wake_victim  <= pin_freed || wb_done || entry_freed || line_released;
      wake_drain   <= line_left || line_released;
      wake_history <= {wake_history[2:0], wake_victim || wake_drain};
    end
  end

  assign wake_recent = wake_victim || wake_drain || (wake_history != '0);

  // Retries
  logic [ENTRIES-1:0] retry_ready;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retry_ready[e] = entry_waiting[e] && retry_armed[e] && !retry_busy[e];
    end
  end

  assign retry_entry = encode_16(lowest_16(retry_ready));

  // Replays come from one active entry at a time, whose cursor and pending
  // count sit in their own registers so the grant path starts at flops. An
  // entry's own copies stay at zero while it is active.
  logic               active_valid;
  logic [3:0]         active_entry;
  logic [5:0]         active_node;
  logic [6:0]         active_pending;
  logic [ENTRIES-1:0] active_onehot;
  logic               active_append;
  logic [ENTRIES-1:0] replay_ready;
  logic [ENTRIES-1:0] activate_pick;
  logic               activate;

  assign active_onehot = active_valid ? (ENTRIES'(1) << active_entry) : '0;
  assign active_append = (append_to & active_onehot) != '0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      replay_ready[e] = (entry_state[e] == MISS_REPLAY) && (entry_pending[e] != '0) && !active_onehot[e];
    end
  end

  assign activate_pick = lowest_16(replay_ready);
  assign activate      = (!active_valid || ((active_pending == '0) && !active_append)) && (replay_ready != '0);
  assign replay_entry  = active_entry;

  assign retry_request  = (retry_ready != '0);
  assign retry_sa       = entry_sa[retry_entry];
  assign replay_request = active_valid && (active_pending != '0);
  assign replay_node    = active_node;
  assign replay_sa      = entry_sa[active_entry];

  logic [5:0] replay_next;
  logic [5:0] retire_next;

  assign replay_next = next_node[active_node];
  assign retire_next = next_node[p3_op.node];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid   <= 1'b0;
      active_entry   <= '0;
      active_node    <= '0;
      active_pending <= '0;
    end else if (activate) begin
      active_valid   <= 1'b1;
      active_entry   <= encode_16(activate_pick);
      active_node    <= entry_cursor[encode_16(activate_pick)];
      active_pending <= entry_pending[encode_16(activate_pick)] + (((append_to & activate_pick) != '0) ? 7'd1 : 7'd0);
    end else if (active_valid) begin
      if (replay_grant) begin
        // The last pending element's next pointer is written by this same
        // append, so the new node is taken directly.
        if (active_append && (active_pending == 7'd1)) begin
          active_node <= new_node;
        end else begin
          active_node <= replay_next;
        end
        if (!active_append) begin
          active_pending <= active_pending - 7'd1;
        end
      end else if (active_append) begin
        if (active_pending == '0) begin
          active_node <= new_node;
        end
        active_pending <= active_pending + 7'd1;
      end else if (active_pending == '0) begin
        active_valid <= 1'b0;
      end
    end
  end

  assign overflow_request = (overflow_count != '0) && head_word_valid
                            && !overflow_inflight && !overflow_blocked;
  assign overflow_node    = overflow_head;
  assign overflow_word    = head_word;

  assign install_sa  = entry_sa[install_entry];
  assign install_way = entry_way[install_entry];

  // Fill read request from a register, held until taken. The entry in the
  // register stays in MISS_FILL_REQ until then, so it is left out of the pick.
  logic [ENTRIES-1:0] fill_ready;
  logic [3:0]         fill_pick;
  logic               rd_load;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill_ready[e] = (entry_state[e] == MISS_FILL_REQ) && !(rd_req_valid && (rd_req_entry == 4'(e)));
    end
  end

  assign fill_pick = encode_16(lowest_16(fill_ready));

  assign rd_load = !rd_req_valid || rd_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      rd_req_entry <= '0;
    end else if (rd_load) begin
      rd_req_valid <= (fill_ready != '0);
      rd_req_entry <= fill_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_load) begin
      rd_req_sa <= entry_sa[fill_pick];
    end
  end

  // Entry update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_state[e]       <= MISS_FREE;
        entry_drain_valid[e] <= 1'b0;
        entry_fill_error[e]  <= 1'b0;
        entry_count[e]       <= '0;
        entry_pending[e]     <= '0;
        entry_head[e]        <= '0;
        entry_tail[e]        <= '0;
        entry_cursor[e]      <= '0;
        entry_way[e]         <= '0;
        entry_drain_way[e]   <= '0;
      end
      retry_armed <= '0;
      retry_busy  <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        // Allocation
        if (allocate_to[e]) begin
          entry_state[e]       <= cmd.state;
          entry_way[e]         <= cmd.victim_way;
          entry_drain_valid[e] <= cmd.drain_set;
          entry_drain_way[e]   <= cmd.drain_way;
          entry_fill_error[e]  <= 1'b0;
          entry_head[e]        <= new_node;
          entry_tail[e]        <= new_node;
          entry_count[e]       <= 7'd1;
          entry_pending[e]     <= '0;
          retry_armed[e]       <= wake_recent;
          retry_busy[e]        <= 1'b0;
        end

        // Retry result
        if (state_at[e]) begin
          entry_state[e] <= cmd.state;
          entry_way[e]   <= cmd.victim_way;
          if (cmd.drain_set) begin
            entry_drain_valid[e] <= 1'b1;
            entry_drain_way[e]   <= cmd.drain_way;
          end else if (cmd.state == MISS_FILL_REQ) begin
            entry_drain_valid[e] <= 1'b0;
          end
          if (cmd.state == MISS_REPLAY) begin
            entry_fill_error[e] <= 1'b0;
            entry_cursor[e]     <= entry_head[e];
            entry_pending[e]    <= entry_count[e];
          end
          retry_busy[e]  <= 1'b0;
          retry_armed[e] <= wake_recent;
        end else if (retry_grant && (retry_entry == 4'(e))) begin
          retry_busy[e]  <= 1'b1;
          retry_armed[e] <= 1'b0;
        end else if (!retry_busy[e]) begin
          if ((wake_victim && (entry_state[e] == MISS_WAIT_VICTIM))
              || (wake_drain && (entry_state[e] == MISS_WAIT_DRAIN))) begin
            retry_armed[e] <= 1'b1;
          end
        end

        // Read request taken
        if (rd_req_valid && rd_req_ready && (rd_req_entry == 4'(e))) begin
          entry_state[e] <= MISS_FILL_WAIT;
        end

        // Append, with the cursor and pending count of a replaying entry
        if (append_to[e]) begin
          entry_tail[e]  <= new_node;
          entry_count[e] <= entry_count[e] + 7'd1;
        end

        if (install_grant && (install_entry == 4'(e))) begin
          entry_state[e]      <= MISS_REPLAY;
          entry_fill_error[e] <= install_error;
          entry_cursor[e]     <= entry_head[e];
          entry_pending[e]    <= entry_count[e] + (append_to[e] ? 7'd1 : 7'd0);
        end else if (activate && activate_pick[e]) begin
          entry_pending[e] <= '0;
        end else if ((entry_state[e] == MISS_REPLAY) && append_to[e] && !active_onehot[e]) begin
          if (entry_pending[e] == '0) begin
            entry_cursor[e] <= new_node;
          end
          entry_pending[e] <= entry_pending[e] + 7'd1;
        end

        // Retire, in list order, so the node is the head
        if (retire_at[e]) begin
          entry_count[e] <= entry_count[e] - 7'd1;
          entry_head[e]  <= retire_next;
          if (entry_count[e] == 7'd1) begin
            entry_state[e]       <= MISS_FREE;
            entry_drain_valid[e] <= 1'b0;
          end
        end
      end
    end
  end

  // Entry SA, each behind its own clock gate
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic sa_clk;

    sac_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_to[e]),
      .test_enable (scan_en),
      .gated_clk   (sa_clk)
    );

    logic [23:0] sa_q;

    always_ff @(posedge sa_clk) begin
      sa_q <= p3_op.sa;
    end

    assign entry_sa[e] = sa_q;
  end


  // Next pointers
  logic       link;
  logic [5:0] matched_tail;
  logic [5:0] link_from;

  always_comb begin
    matched_tail = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      matched_tail = matched_tail | (entry_tail[e] & {6{p3_match[e]}});
    end
  end

  assign link      = cmd.append || (cmd.overflow_append && (overflow_count != '0));
  assign link_from = cmd.append ? matched_tail : overflow_tail;

  for (genvar n = 0; n < SLOTS; n++) begin : gen_slot
    logic next_clk;

    sac_clock_gate u_gate (
      .clk         (clk),
      .enable      (link && (link_from == 6'(n))),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    logic [5:0] next_q;

    always_ff @(posedge next_clk) begin
      next_q <= new_node;
    end

    assign next_node[n] = next_q;
  end

  // Free list
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] slot_released;

  assign slot_taken    = new_slot ? (SLOTS'(1) << slot_pick) : '0;
  assign slot_released = cmd.free_node ? (SLOTS'(1) << p3_op.node) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free  <= '1;
      free_count <= 7'(SLOTS);
      slot_pick  <= '0;
    end else begin
      slot_free  <= (slot_free & ~slot_taken) | slot_released;
      free_count <= free_count - (new_slot ? 7'd1 : 7'd0) + (cmd.free_node ? 7'd1 : 7'd0);
      if (cmd.free_node && (new_slot || !slot_free[slot_pick])) begin
        slot_pick <= p3_op.node;
      end else if (new_slot) begin
        slot_pick <= second_pick;
      end
    end
  end

  assign free_slots = free_count;

  // Overflow list
  logic fetch_q;
  logic fetch_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count    <= '0;
      overflow_head     <= '0;
      overflow_tail     <= '0;
      head_word_valid   <= 1'b0;
      overflow_inflight <= 1'b0;
      overflow_blocked  <= 1'b0;
    end else begin
      if (cmd.overflow_append) begin
        overflow_tail  <= new_node;
        overflow_count <= overflow_count + 7'd1;
        if (overflow_count == '0) begin
          overflow_head   <= new_node;
          head_word_valid <= 1'b1;
        end
      end else if (cmd.overflow_pop) begin
        overflow_head     <= next_node[overflow_head];
        overflow_count    <= overflow_count - 7'd1;
        head_word_valid   <= 1'b0;
        overflow_inflight <= 1'b0;
      end else if (cmd.overflow_stay) begin
        overflow_inflight <= 1'b0;
        overflow_blocked  <= 1'b1;
      end else if (fetch_data_q) begin
        head_word_valid <= 1'b1;
      end

      if (overflow_grant) begin
        overflow_inflight <= 1'b1;
      end
      if (entry_freed) begin
        overflow_blocked <= 1'b0;
      end
    end
  end

  // Replay memory
  logic        read_q;
  logic [5:0]  read_node_q;
  logic        write_q;
  logic [5:0]  write_node_q;
  logic [63:0] write_word_q;
  logic [63:0] read_word;
  logic        fetch_start;

  // The head of the overflow list is read when no replay needs the port
  assign fetch_start = (overflow_count != '0) && !head_word_valid && !fetch_q && !fetch_data_q
                       && !replay_grant && !cmd.overflow_pop && !cmd.overflow_append;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q       <= 1'b0;
      read_node_q  <= '0;
      fetch_q      <= 1'b0;
      fetch_data_q <= 1'b0;
      write_q      <= 1'b0;
      write_node_q <= '0;
    end else begin
      read_q       <= replay_grant || fetch_start;
      read_node_q  <= replay_grant ? replay_node : overflow_head;
      fetch_q      <= fetch_start;
      fetch_data_q <= fetch_q;
      write_q      <= new_slot;
      write_node_q <= slot_pick;
    end
  end

  always_ff @(posedge clk) begin
    write_word_q <= p3_word;
  end

  sac_sram_replay u_replay_sram (
    .clk   (clk),
    .ren   (read_q),
    .raddr (read_node_q),
    .rdata (read_word),
    .wen   (write_q),
    .waddr (write_node_q),
    .wdata (write_word_q)
  );

  assign p2_replay_word = read_word;

  always_ff @(posedge clk) begin
    if (cmd.overflow_append && (overflow_count == '0)) begin
      head_word <= p3_word;
    end else if (fetch_data_q) begin
      head_word <= read_word;
    end
  end

  // Status
  logic [7:0] used_count;

  always_comb begin
    used_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      used_count = used_count + {7'd0, entry_valid[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_miss_used <= '0;
    end else begin
      status_miss_used <= used_count;
    end
  end

  // Invariants
  logic [ENTRIES-1:0] sa_alias;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      sa_alias[e] = entry_valid[e] && (entry_sa[e] == p3_op.sa);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      miss_single_match: assert ((p3_match & (p3_match - 1'b1)) == '0)
        else $error("miss table: SA matches two entries");
      miss_no_alias: assert (!(cmd.allocate && (sa_alias != '0)))
        else $error("miss table: second entry allocated for one SA");
      miss_room: assert (!(cmd.allocate && (entry_pick == '0)))
        else $error("miss table: allocation with no free entry");
      miss_slot_room: assert (!(new_slot && !slot_free[slot_pick]))
        else $error("miss table: replay memory free list is empty");
      miss_replay_state: assert (!(replay_grant && (entry_state[active_entry] != MISS_REPLAY)))
        else $error("miss table: replay of an entry that is not replaying");
      miss_slot_double_free: assert ((slot_released & slot_free) == '0)
        else $error("miss table: replay slot freed twice");
      miss_append_valid: assert (!(cmd.append && !p3_miss_hit))
        else $error("miss table: append with no entry");
      miss_install_state: assert (!(install_grant && (entry_state[install_entry] != MISS_FILL_WAIT)))
        else $error("miss table: install for an entry that is not waiting for its fill");
      miss_retire_state: assert (!(cmd.retire && (entry_state[p3_op.entry] != MISS_REPLAY)))
        else $error("miss table: retire outside replay");
      miss_retire_order: assert (!(cmd.retire && (entry_head[p3_op.entry] != p3_op.node)))
        else $error("miss table: replay retires out of list order");
      miss_fetch_forward: assert (!(read_q && write_q && (read_node_q == write_node_q)))
        else $error("miss table: replay memory read of the word written at the same edge");
    end
  end

endmodule
