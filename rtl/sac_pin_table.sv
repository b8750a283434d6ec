// Reference counts per SA (loop 1). Every context in flight holds one count
// on its SA's entry, and the entry keeps the way while the SA is resident, so
// the table also gives the pinned ways of a set. An operation compares its SA
// in P1 and keeps the match current in P2 and P3, so the count update in P3
// sees the dispatch one cycle ahead.
module sac_pin_table
  import sac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [23:0] p1_sa,
  input  logic [23:0] p2_sa,
  input  logic [23:0] p3_sa,

  output logic        p3_pin_hit,
  output logic [3:0]  p3_pinned,

  input  logic        dispatch,
  input  logic        dispatch_resident,
  input  logic [1:0]  dispatch_way,

  input  logic        release_valid,
  input  logic [23:0] release_sa,
  output logic        release_hit,
  output logic        pin_freed
);

  // Seven bits count up to the largest depth of 96
  localparam int COUNT_BITS = 7;

  logic [PIN_DEPTH-1:0]  entry_valid;
  logic [PIN_DEPTH-1:0]  entry_resident;
  logic [23:0]           entry_sa    [PIN_DEPTH];
  logic [1:0]            entry_way   [PIN_DEPTH];
  logic [COUNT_BITS-1:0] entry_count [PIN_DEPTH];

  // Allocation in P3, also used by the corrections
  logic [PIN_DEPTH-1:0] alloc;

  // P1 compare
  logic [PIN_DEPTH-1:0] p1_match;

  always_comb begin
    for (int i = 0; i < PIN_DEPTH; i++) begin
      p1_match[i] = entry_valid[i] && (entry_sa[i] == p1_sa);
    end
  end

  // The allocation made in P3 this cycle is matched against the SA in P1 and
  // registered, so each correction is one gate.
  logic [PIN_DEPTH-1:0] p2_match_q;
  logic [PIN_DEPTH-1:0] p2_alloc_match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_match_q       <= '0;
      p2_alloc_match_q <= '0;
    end else begin
      p2_match_q       <= p1_match;
      p2_alloc_match_q <= alloc & {PIN_DEPTH{p1_sa == p3_sa}};
    end
  end

  // P2 correction and pinned ways of the set
  logic [PIN_DEPTH-1:0] p2_match;
  logic [3:0]           p2_pinned;

  assign p2_match    = (p2_match_q & entry_valid) | p2_alloc_match_q;

  always_comb begin
    p2_pinned = '0;
    for (int i = 0; i < PIN_DEPTH; i++) begin
      if (entry_valid[i] && entry_resident[i] && (entry_sa[i][6:0] == p2_sa[6:0])) begin
        p2_pinned[entry_way[i]] = 1'b1;
      end
    end
  end

  logic [PIN_DEPTH-1:0] p3_match_q;
  logic [PIN_DEPTH-1:0] p3_alloc_match_q;
  logic [3:0]           p3_pinned_add_q;
  logic [3:0]           p3_pinned_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_match_q       <= '0;
      p3_alloc_match_q <= '0;
      p3_pinned_add_q  <= '0;
      p3_pinned_q      <= '0;
    end else begin
      p3_match_q       <= p2_match;
      p3_alloc_match_q <= alloc & {PIN_DEPTH{p2_sa == p3_sa}};
      p3_pinned_add_q  <= (dispatch && dispatch_resident && (p2_sa[6:0] == p3_sa[6:0]))
                          ? (4'b0001 << dispatch_way) : '0;
      p3_pinned_q      <= p2_pinned;
    end
  end

  // P3 correction
  logic [PIN_DEPTH-1:0] p3_match;

  assign p3_match   = (p3_match_q & entry_valid) | p3_alloc_match_q;
  assign p3_pin_hit = |p3_match;

  assign p3_pinned = p3_pinned_q | p3_pinned_add_q;

  // Free entry for a new SA
  logic [PIN_DEPTH-1:0] free_pick;

  // Lowest free entry, through a prefix OR of the free entries below each one
  logic [PIN_DEPTH-1:0] free_below;

  always_comb begin
    free_below = {~entry_valid[PIN_DEPTH-2:0], 1'b0};
    for (int level = 0; level < 7; level++) begin
      for (int i = PIN_DEPTH - 1; i >= 0; i--) begin
        if (i >= (1 << level)) begin
          free_below[i] = free_below[i] | free_below[i - (1 << level)];
        end
      end
    end
  end

  assign free_pick = ~entry_valid & ~free_below;

  // Dispatch and release
  logic [PIN_DEPTH-1:0] increment;
  logic [PIN_DEPTH-1:0] release_match;
  logic [PIN_DEPTH-1:0] decrement;
  logic [PIN_DEPTH-1:0] count_one;
  logic [PIN_DEPTH-1:0] freed;

  assign alloc     = (dispatch && !p3_pin_hit) ? free_pick : '0;
  assign increment = dispatch ? p3_match : '0;

  always_comb begin
    for (int i = 0; i < PIN_DEPTH; i++) begin
      release_match[i] = entry_valid[i] && (entry_sa[i] == release_sa);
      count_one[i]     = (entry_count[i] == COUNT_BITS'(1));
    end
  end

  assign decrement   = release_valid ? release_match : '0;
  assign release_hit = |decrement;
  assign freed       = decrement & ~increment & count_one;
  assign pin_freed   = |freed;

  // Entry update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_resident <= '0;
      for (int i = 0; i < PIN_DEPTH; i++) begin
        entry_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < PIN_DEPTH; i++) begin
        if (alloc[i]) begin
          entry_valid[i]    <= 1'b1;
          entry_resident[i] <= dispatch_resident;
          entry_count[i]    <= COUNT_BITS'(1);
        end else begin
          if (freed[i]) begin
            entry_valid[i]    <= 1'b0;
            entry_resident[i] <= 1'b0;
          end
          if (increment[i] && !decrement[i]) begin
            entry_count[i] <= entry_count[i] + COUNT_BITS'(1);
          end else if (decrement[i] && !increment[i]) begin
            entry_count[i] <= entry_count[i] - COUNT_BITS'(1);
          end
          if (increment[i] && dispatch_resident) begin
            entry_resident[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Entry SA and way, each entry behind its own clock gate. A resident
  // dispatch reloads the SA too, with the value the entry already holds.
  for (genvar i = 0; i < PIN_DEPTH; i++) begin : gen_entry
    logic        entry_clk;
    logic [23:0] sa_q;
    logic [1:0]  way_q;

    sac_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc[i] || (increment[i] && dispatch_resident)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sa_q  <= p3_sa;
      way_q <= dispatch_way;
    end

    assign entry_sa[i]  = sa_q;
    assign entry_way[i] = way_q;
  end


  // Invariants
  logic [PIN_DEPTH-1:0] sa_alias;

  always_comb begin
    for (int i = 0; i < PIN_DEPTH; i++) begin
      sa_alias[i] = entry_valid[i] && (entry_sa[i] == p3_sa);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      pin_single_match: assert ((p3_match & (p3_match - 1'b1)) == '0)
        else $error("pin table: SA matches two entries");
      pin_no_alias: assert (!(dispatch && !p3_pin_hit && (sa_alias != '0)))
        else $error("pin table: second entry allocated for one SA");
      pin_room: assert (!(dispatch && !p3_pin_hit && (free_pick == '0)))
        else $error("pin table: no free entry for a dispatch");
      pin_release_single: assert (!release_valid || ((release_match & (release_match - 1'b1)) == '0))
        else $error("pin table: release matches two entries");
    end
  end

endmodule
