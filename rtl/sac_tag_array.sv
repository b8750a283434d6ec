// Tag memories, line state and victim choice. Tag words are read in P1 and
// compared in P2, where lines already leaving are masked out. The line-state
// vectors and PLRU bits are read in P1 and patched in P2 and P3 with the
// updates made meanwhile, so the victim choice sees them exactly as written.
module sac_tag_array
  import sac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  op_t         p0_op,
  input  op_t         p1_op,
  input  logic [31:0] fill_salt,
  input  logic [3:0]  fill_policy,
  input  logic        fill_direction,
  input  logic [8:0]  install_check,
  input  op_t         p2_op,
  input  op_t         p3_op,

  output logic [3:0]  p2_hit,
  output logic [3:0]  p2_line_way,

  output logic [3:0]  p3_hit,
  output logic [1:0]  p3_hit_way,
  output logic        p3_hit_draining,
  output logic        p3_hit_dirty,
  output logic [8:0]  p3_check,

  input  logic [3:0]  pinned,
  input  logic [3:0]  drain_mine,
  output logic        victim_found,
  output logic [1:0]  victim_way,
  output logic        victim_dirty,
  output logic [23:0] victim_sa,
  output logic        set_all_pinned,
  output logic        drain_found,
  output logic [1:0]  drain_way,

  input  line_cmd_t   line_cmd,

  output logic [31:0] p4_salt,
  output logic [3:0]  p4_policy,
  output logic        p4_direction
);

  logic unused_op_fields;

  assign unused_op_fields = ^{p0_op, p1_op, p2_op, p3_op};

  // Install word from the record
  tag_word_t install_word;

  assign install_word.direction = fill_direction;
  assign install_word.check     = install_check;
  assign install_word.salt      = fill_salt;
  assign install_word.policy    = fill_policy;
  assign install_word.valid     = 1'b1;
  assign install_word.tag       = p0_op.sa[23:7];

  // P1 registers at the memories
  logic [3:0]  tag_ce_q;
  logic [3:0]  tag_we_q;
  logic [6:0]  tag_addr_q;
  tag_word_t   tag_wdata_q;
  logic [3:0]  p0_way;
  logic        p0_read;

  assign p0_way  = 4'b0001 << p0_op.way;
  assign p0_read = (p0_op.kind == OP_LOOKUP) || (p0_op.kind == OP_REPLAY)
                   || (p0_op.kind == OP_OVERFLOW) || (p0_op.kind == OP_RETRY)
                   || (p0_op.kind == OP_INVALIDATE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ce_q    <= '0;
      tag_we_q    <= '0;
      tag_addr_q  <= '0;
      tag_wdata_q <= '0;
    end else begin
      tag_addr_q <= p0_op.sa[6:0];
      case (p0_op.kind)
        OP_SWEEP: begin
          tag_ce_q    <= 4'b1111;
          tag_we_q    <= 4'b1111;
          tag_wdata_q <= '0;
        end
        OP_INSTALL: begin
          tag_ce_q    <= p0_way;
          tag_we_q    <= p0_way;
          tag_wdata_q <= p0_op.fill_error ? '0 : install_word;
        end
        OP_CLEAR: begin
          tag_ce_q    <= p0_way;
          tag_we_q    <= p0_way;
          tag_wdata_q <= '0;
        end
        default: begin
          tag_ce_q    <= {4{p0_read}};
          tag_we_q    <= '0;
        end
      endcase
    end
  end

  // Memories
  tag_word_t [WAYS-1:0] read_word;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    logic [63:0] rdata;

    sac_sram_tag u_sram (
      .clk   (clk),
      .ce    (tag_ce_q[w]),
      .we    (tag_we_q[w]),
      .addr  (tag_addr_q),
      .wdata (tag_wdata_q),
      .rdata (rdata)
    );

    assign read_word[w] = tag_word_t'(rdata);
  end

  // Read flag in P2
  logic p2_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_read_q <= 1'b0;
    end else begin
      p2_read_q <= (tag_ce_q != '0) && (tag_we_q == '0);
    end
  end

  // Line state
  logic [3:0] dirty    [SETS];
  logic [3:0] leaving  [SETS];
  logic [3:0] owned    [SETS];
  logic [3:0] draining [SETS];
  logic [2:0] plru     [SETS];

  logic       line_write;
  logic       last_write_q;
  logic [6:0] last_set_q;
  logic [3:0] last_dirty_q;
  logic [3:0] last_leaving_q;
  logic [3:0] last_owned_q;
  logic [3:0] last_draining_q;
  logic [2:0] last_plru_q;

  // P1 read of the line state. The row update of the operation two ahead is
  // still pending then, so it is taken from the pending register.
  logic [6:0] p1_set;
  logic       p1_take_pending;

  assign p1_set          = p1_op.sa[6:0];
  assign p1_take_pending = last_write_q && (last_set_q == p1_set);

  logic [3:0] p2_dirty_q;
  logic [3:0] p2_leaving_q;
  logic [3:0] p2_owned_q;
  logic [3:0] p2_draining_q;
  logic [2:0] p2_plru_q;
  logic       p2_same_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_dirty_q    <= '0;
      p2_leaving_q  <= '0;
      p2_owned_q    <= '0;
      p2_draining_q <= '0;
      p2_plru_q     <= '0;
      p2_same_set_q <= 1'b0;
    end else begin
      p2_dirty_q    <= p1_take_pending ? last_dirty_q    : dirty[p1_set];
      p2_leaving_q  <= p1_take_pending ? last_leaving_q  : leaving[p1_set];
      p2_owned_q    <= p1_take_pending ? last_owned_q    : owned[p1_set];
      p2_draining_q <= p1_take_pending ? last_draining_q : draining[p1_set];
      p2_plru_q     <= p1_take_pending ? last_plru_q     : plru[p1_set];
      p2_same_set_q <= (p1_set == p3_op.sa[6:0]) && line_write;
    end
  end

  // P2 correction with the update of the operation one ahead
  logic [6:0] p2_set;
  logic       p2_take_last;
  logic [3:0] p2_dirty;
  logic [3:0] p2_leaving;
  logic [3:0] p2_owned;
  logic [3:0] p2_draining;
  logic [2:0] p2_plru;

  assign p2_set       = p2_op.sa[6:0];
  assign p2_take_last = p2_same_set_q;
  assign p2_dirty     = p2_take_last ? last_dirty_q    : p2_dirty_q;
  assign p2_leaving   = p2_take_last ? last_leaving_q  : p2_leaving_q;
  assign p2_owned     = p2_take_last ? last_owned_q    : p2_owned_q;
  assign p2_draining  = p2_take_last ? last_draining_q : p2_draining_q;
  assign p2_plru      = p2_take_last ? last_plru_q     : p2_plru_q;

  // P2 compare
  logic [3:0] p2_raw_hit;
  logic [3:0] p2_valid;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      p2_valid[w]   = read_word[w].valid;
      p2_raw_hit[w] = read_word[w].valid && (read_word[w].tag == p2_op.sa[23:7]);
    end
  end

  // A line that was leaving when read can share its SA with a newer line, so
  // it is masked here to keep the hit one-hot for the selects in P2. The read
  // data of the memories hold an older set when the operation read nothing.
  assign p2_hit      = p2_raw_hit & ~p2_leaving & {4{p2_read_q}};
  assign p2_line_way = ((p2_op.kind == OP_INSTALL) || (p2_op.kind == OP_CLEAR))
                       ? (4'b0001 << p2_op.way) : p2_hit;

  tag_word_t p2_hit_word;

  always_comb begin
    p2_hit_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      p2_hit_word = p2_hit_word | (read_word[w] & {64{p2_hit[w]}});
    end
  end

  // P3 registers
  logic [3:0]  p3_hit_q;
  logic [3:0]  p3_valid_q;
  logic [16:0] p3_tag_q [WAYS];
  logic [8:0]  p3_check_q;
  logic [31:0] p3_salt_q;
  logic [3:0]  p3_policy_q;
  logic        p3_direction_q;
  logic        p3_same_set_q;
  logic [3:0]  p3_dirty_q;
  logic [3:0]  p3_leaving_q;
  logic [3:0]  p3_owned_q;
  logic [3:0]  p3_draining_q;
  logic [2:0]  p3_plru_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_hit_q      <= '0;
      p3_valid_q    <= '0;
      p3_same_set_q <= 1'b0;
      p3_dirty_q    <= '0;
      p3_leaving_q  <= '0;
      p3_owned_q    <= '0;
      p3_draining_q <= '0;
      p3_plru_q     <= '0;
    end else begin
      p3_hit_q      <= p2_hit;
      p3_valid_q    <= p2_valid;
      p3_same_set_q <= (p2_set == p3_op.sa[6:0]) && line_write;
      p3_dirty_q    <= p2_dirty;
      p3_leaving_q  <= p2_leaving;
      p3_owned_q    <= p2_owned;
      p3_draining_q <= p2_draining;
      p3_plru_q     <= p2_plru;
    end
  end

  always_ff @(posedge clk) begin
    p3_check_q     <= p2_hit_word.check;
    p3_salt_q      <= p2_hit_word.salt;
    p3_policy_q    <= p2_hit_word.policy;
    p3_direction_q <= p2_hit_word.direction;
    for (int w = 0; w < WAYS; w++) begin
      p3_tag_q[w] <= read_word[w].tag;
    end
  end

  // P3 correction
  logic [3:0] cur_dirty;
  logic [3:0] cur_leaving;
  logic [3:0] cur_owned;
  logic [3:0] cur_draining;
  logic [2:0] cur_plru;
  logic       take_last;

  assign take_last    = p3_same_set_q;
  assign cur_dirty    = take_last ? last_dirty_q    : p3_dirty_q;
  assign cur_leaving  = take_last ? last_leaving_q  : p3_leaving_q;
  assign cur_owned    = take_last ? last_owned_q    : p3_owned_q;
  assign cur_draining = take_last ? last_draining_q : p3_draining_q;
  assign cur_plru     = take_last ? last_plru_q     : p3_plru_q;

  // Hit
  assign p3_hit          = p3_hit_q & ~cur_leaving;
  assign p3_hit_draining = (p3_hit & cur_draining) != '0;
  assign p3_hit_dirty    = (p3_hit & cur_dirty) != '0;
  assign p3_check        = p3_check_q;

  always_comb begin
    p3_hit_way = 2'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (p3_hit_q[w]) begin
        p3_hit_way = 2'(w);
      end
    end
  end

  // Victim choice, an invalid way first, then the pseudo-LRU way, then the lowest
  logic [1:0] plru_way;
  logic [3:0] free;
  logic [3:0] free_invalid;
  logic [3:0] drain_candidate;

  assign plru_way = cur_plru[0] ? {1'b1, cur_plru[2]} : {1'b0, cur_plru[1]};

  // A miss that marked a way draining waits for exactly that way
  assign free            = (drain_mine != '0) ? (drain_mine & ~pinned & ~cur_owned & ~cur_leaving)
                                              : (~pinned & ~cur_owned & ~cur_leaving & ~cur_draining);
  assign free_invalid    = free & ~p3_valid_q;
  assign drain_candidate = pinned & ~cur_owned & ~cur_leaving;

  always_comb begin
    victim_way = 2'd0;
    if (free_invalid != '0) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (free_invalid[w]) begin
          victim_way = 2'(w);
        end
      end
    end else if (free[plru_way]) begin
      victim_way = plru_way;
    end else begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (free[w]) begin
          victim_way = 2'(w);
        end
      end
    end
  end

  assign victim_found   = (free != '0);
  assign victim_dirty   = cur_dirty[victim_way] && p3_valid_q[victim_way];
  assign victim_sa      = {p3_tag_q[victim_way], p3_op.sa[6:0]};
  assign set_all_pinned = (pinned == 4'b1111) && (cur_draining == '0);

  always_comb begin
    drain_way = 2'd0;
    if (drain_candidate[plru_way]) begin
      drain_way = plru_way;
    end else begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (drain_candidate[w]) begin
          drain_way = 2'(w);
        end
      end
    end
  end

  assign drain_found = (drain_candidate != '0);

  // Line-state update for the set in P3. The new row is registered and
  // written one cycle later, which keeps the 128-row write enables out of P3.
  logic [3:0] new_dirty;
  logic [3:0] new_leaving;
  logic [3:0] new_owned;
  logic [3:0] new_draining;
  logic [2:0] new_plru;

  assign new_dirty    = (cur_dirty    & ~line_cmd.clear_dirty)    | line_cmd.set_dirty;
  assign new_leaving  = (cur_leaving  & ~line_cmd.clear_leaving)  | line_cmd.set_leaving;
  assign new_owned    = (cur_owned    & ~line_cmd.clear_owned)    | line_cmd.set_owned;
  assign new_draining = (cur_draining & ~line_cmd.clear_draining) | line_cmd.set_draining;

  // The touched way's pair and half are pointed away from it
  always_comb begin
    new_plru = cur_plru;
    if (line_cmd.touch) begin
      new_plru[0] = !line_cmd.touch_way[1];
      if (line_cmd.touch_way[1]) begin
        new_plru[2] = !line_cmd.touch_way[0];
      end else begin
        new_plru[1] = !line_cmd.touch_way[0];
      end
    end
  end

  assign line_write = (line_cmd != '0);

  // Each row sits behind its own clock gate, which also opens in reset
  for (genvar r = 0; r < SETS; r++) begin : gen_row
    logic       row_clk;
    logic [3:0] dirty_q;
    logic [3:0] leaving_q;
    logic [3:0] owned_q;
    logic [3:0] draining_q;
    logic [2:0] plru_q;

    sac_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (last_write_q && (last_set_q == 7'(r)))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        dirty_q    <= '0;
        leaving_q  <= '0;
        owned_q    <= '0;
        draining_q <= '0;
        plru_q     <= '0;
      end else begin
        dirty_q    <= last_dirty_q;
        leaving_q  <= last_leaving_q;
        owned_q    <= last_owned_q;
        draining_q <= last_draining_q;
        plru_q     <= last_plru_q;
      end
    end

    assign dirty[r]    = dirty_q;
    assign leaving[r]  = leaving_q;
    assign owned[r]    = owned_q;
    assign draining[r] = draining_q;
    assign plru[r]     = plru_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_q    <= 1'b0;
      last_set_q      <= '0;
      last_dirty_q    <= '0;
      last_leaving_q  <= '0;
      last_owned_q    <= '0;
      last_draining_q <= '0;
      last_plru_q     <= '0;
    end else begin
      last_write_q    <= line_write;
      last_set_q      <= p3_op.sa[6:0];
      last_dirty_q    <= new_dirty;
      last_leaving_q  <= new_leaving;
      last_owned_q    <= new_owned;
      last_draining_q <= new_draining;
      last_plru_q     <= new_plru;
    end
  end

  // P4 fields of the hit way
  always_ff @(posedge clk) begin
    p4_salt      <= p3_salt_q;
    p4_policy    <= p3_policy_q;
    p4_direction <= p3_direction_q;
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      tag_hit_one_hot: assert ((p2_hit & (p2_hit - 1'b1)) == '0)
        else $error("tag array: SA hits two ways");
      tag_owned_install: assert (!(line_cmd.touch && (p3_op.kind == OP_INSTALL)
                                   && !cur_owned[line_cmd.touch_way]))
        else $error("tag array: install into a line that no miss owns");
      tag_victim_free: assert ((line_cmd.set_leaving & ~free & ~{4{p3_op.kind == OP_INVALIDATE}}) == '0)
        else $error("tag array: victim is pinned, owned, leaving or draining");
    end
  end

endmodule
