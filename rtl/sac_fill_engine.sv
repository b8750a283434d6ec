// AXI4 master of the cache. Write-backs from P3 take a free slot of a 16-slot
// queue and go out in eviction order, and a write-back answered with an error
// is sent again from its slot until an OKAY frees it. A read request from the
// miss table is compared with the queue one cycle after it arrives and waits
// until every slot it matched is freed. Ready reads are issued round robin, and
// their data goes to the arbiter through a one-word install buffer.
module sac_fill_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration
  input  logic [39:0]  cfg_sa_base,
  input  logic [3:0]   cfg_arcache,
  input  logic [2:0]   cfg_arprot,
  input  logic [3:0]   cfg_arqos,
  input  logic [3:0]   cfg_awcache,
  input  logic [2:0]   cfg_awprot,
  input  logic [3:0]   cfg_awqos,

  // Read requests from the miss table
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [3:0]   rd_req_entry,
  input  logic [23:0]  rd_req_sa,

  // Write-back requests from P3
  input  logic         wb_req_valid,
  input  logic [23:0]  wb_req_sa,
  input  logic [63:0]  wb_req_seq,
  output logic         wb_full,

  // Write-back query for invalidate
  input  logic [23:0]  wb_query_sa,
  output logic         wb_query_hit,

  // Install to the arbiter
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [3:0]   fill_entry,
  output logic [255:0] fill_data,
  output logic         fill_error,

  // Events
  output logic         ev_fill,
  output logic         ev_fill_error,
  output logic         ev_wb,
  output logic         ev_wb_error,
  output logic         ev_wb_done,

  // AXI4 read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,

  // AXI4 read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AXI4 write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,

  // AXI4 write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,

  // AXI4 write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp
);

  localparam int ENTRIES  = 16;
  localparam int WB_DEPTH = 16;

  // Port flops
  logic         rd_ready_q;
  logic         arvalid_q;
  logic         rready_q;
  logic         awvalid_q;
  logic         wvalid_q;
  logic         bready_q;
  logic [3:0]   arid_q;
  logic [39:0]  araddr_q;
  logic [3:0]   arcache_q;
  logic [2:0]   arprot_q;
  logic [3:0]   arqos_q;
  logic [39:0]  awaddr_q;
  logic [3:0]   awcache_q;
  logic [2:0]   awprot_q;
  logic [3:0]   awqos_q;
  logic [63:0]  wseq_q;

  // Handshakes
  logic rd_take;
  logic ar_take;
  logic r_take;
  logic aw_take;
  logic w_take;
  logic b_take;
  logic fill_take;

  assign rd_take   = rd_req_valid && rd_req_ready;
  assign ar_take   = axi_arvalid && axi_arready;
  assign r_take    = axi_rvalid && axi_rready;
  assign aw_take   = axi_awvalid && axi_awready;
  assign w_take    = axi_wvalid && axi_wready;
  assign b_take    = axi_bvalid && axi_bready;
  assign fill_take = fill_valid && fill_ready;

  // Valid and ready outputs are forced low while the reset is asserted
  assign rd_req_ready = rd_ready_q && rst_n;
  assign axi_arvalid  = arvalid_q && rst_n;
  assign axi_rready   = rready_q && rst_n;
  assign axi_awvalid  = awvalid_q && rst_n;
  assign axi_wvalid   = wvalid_q && rst_n;
  assign axi_bready   = bready_q && rst_n;

  // Fixed AXI fields
  assign axi_arid    = arid_q;
  assign axi_araddr  = araddr_q;
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arlock  = 1'b0;
  assign axi_arcache = arcache_q;
  assign axi_arprot  = arprot_q;
  assign axi_arqos   = arqos_q;
  assign axi_awid    = 4'd0;
  assign axi_awaddr  = awaddr_q;
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awlock  = 1'b0;
  assign axi_awcache = awcache_q;
  assign axi_awprot  = awprot_q;
  assign axi_awqos   = awqos_q;
  assign axi_wdata   = {64'd0, wseq_q, 128'd0};
  assign axi_wstrb   = 32'h00FF_0000;
  assign axi_wlast   = 1'b1;

  // Every read is one beat and every write response carries ID 0, so these
  // fields hold nothing that the engine needs.
  logic unused_fields;
  assign unused_fields = ^{axi_rlast, axi_rresp[0], axi_bid, axi_bresp[0]};

  // Write-back queue
  logic [WB_DEPTH-1:0]       wb_slot_valid;
  logic [WB_DEPTH-1:0][23:0] wb_slot_sa;
  logic [WB_DEPTH-1:0][63:0] wb_slot_seq;
  logic [WB_DEPTH-1:0]       wb_empty;
  logic [WB_DEPTH-1:0]       wb_empty_first;
  logic [3:0]                wb_push_index;
  logic [WB_DEPTH-1:0]       wb_push_slot;
  logic [WB_DEPTH-1:0]       wb_release_slot;
  logic [WB_DEPTH-1:0][3:0]  wb_order;
  logic [3:0]                wb_head;
  logic [3:0]                wb_issue;
  logic [3:0]                wb_tail;
  logic [3:0]                wb_head_slot;
  logic [3:0]                wb_issue_slot;
  logic [4:0]                wb_count;
  logic [4:0]                wb_count_next;
  logic [4:0]                wb_unissued;
  logic                      wb_answered;
  logic                      wb_resend;
  logic                      wb_done;
  logic                      wb_next_valid;
  logic                      wb_next_load;
  logic                      wb_next_move;
  logic [23:0]               wb_next_sa;
  logic [63:0]               wb_next_seq;

  // Lowest empty slot for a push
  assign wb_empty       = ~wb_slot_valid;
  assign wb_empty_first = wb_empty & (~wb_empty + WB_DEPTH'(1));
  assign wb_push_slot   = wb_req_valid ? wb_empty_first : '0;

  always_comb begin
    wb_push_index = '0;
    for (int s = 0; s < WB_DEPTH; s++) begin
      if (wb_empty_first[s]) begin
        wb_push_index = wb_push_index | 4'(s);
      end
    end
  end

  // Responses are handled one cycle after the B handshake, on the registered
  // events, so that no queue logic hangs off the bvalid input.
  assign wb_answered     = ev_wb_done;
  assign wb_resend       = ev_wb_error;
  assign wb_done         = ev_wb_done && !ev_wb_error;
  assign wb_head_slot    = wb_order[wb_head];
  assign wb_issue_slot   = wb_order[wb_issue];
  assign wb_release_slot = wb_done ? (WB_DEPTH'(1) << wb_head_slot) : '0;
  assign wb_count_next   = wb_count + 5'(wb_req_valid) - 5'(wb_done);

  // Send order of the slots. From wb_head to wb_issue they have been sent and
  // wait for B in that order, from wb_issue to wb_tail they wait to be sent.
  // A failed slot goes back to the tail, ahead of a push in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_slot_valid <= '0;
      wb_order      <= '0;
      wb_head       <= '0;
      wb_issue      <= '0;
      wb_tail       <= '0;
      wb_count      <= '0;
      wb_unissued   <= '0;
      wb_full       <= 1'b0;
    end else begin
      wb_slot_valid <= (wb_slot_valid & ~wb_release_slot) | wb_push_slot;
      if (wb_resend) begin
        wb_order[wb_tail] <= wb_head_slot;
      end
      if (wb_req_valid) begin
        wb_order[wb_tail + 4'(wb_resend)] <= wb_push_index;
      end
      wb_tail <= wb_tail + 4'(wb_resend) + 4'(wb_req_valid);
      if (wb_answered) begin
        wb_head <= wb_head + 4'd1;
      end
      if (wb_next_load) begin
        wb_issue <= wb_issue + 4'd1;
      end
      wb_unissued <= wb_unissued + 5'(wb_resend) + 5'(wb_req_valid) - 5'(wb_next_load);
      wb_count    <= wb_count_next;
      wb_full     <= (wb_count_next == 5'(WB_DEPTH));
    end
  end

  for (genvar s = 0; s < WB_DEPTH; s++) begin : gen_slot
    logic        slot_clk;
    logic [23:0] slot_sa;
    logic [63:0] slot_seq;

    sac_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (wb_push_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_sa  <= wb_req_sa;
      slot_seq <= wb_req_seq;
    end

    assign wb_slot_sa[s]  = slot_sa;
    assign wb_slot_seq[s] = slot_seq;
  end

  // Query from the invalidate, including a push in this cycle
  always_comb begin
    wb_query_hit = wb_req_valid && (wb_req_sa == wb_query_sa);
    for (int s = 0; s < WB_DEPTH; s++) begin
      if (wb_slot_valid[s] && (wb_slot_sa[s] == wb_query_sa)) begin
        wb_query_hit = 1'b1;
      end
    end
  end

  // Next write-back, one stage ahead of AW and W
  logic aw_w_free;
  logic wb_next_clk;

  assign aw_w_free    = (!awvalid_q || aw_take) && (!wvalid_q || w_take);
  assign wb_next_move = wb_next_valid && aw_w_free;
  assign wb_next_load = (wb_unissued != 5'd0) && (!wb_next_valid || wb_next_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_next_valid <= 1'b0;
    end else if (wb_next_load) begin
      wb_next_valid <= 1'b1;
    end else if (wb_next_move) begin
      wb_next_valid <= 1'b0;
    end
  end

  sac_clock_gate u_clock_gate_wb_next (
    .clk         (clk),
    .enable      (wb_next_load),
    .test_enable (scan_en),
    .gated_clk   (wb_next_clk)
  );

  always_ff @(posedge wb_next_clk) begin
    wb_next_sa  <= wb_slot_sa[wb_issue_slot];
    wb_next_seq <= wb_slot_seq[wb_issue_slot];
  end

  // AW and W are raised together and each is held until taken
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
    end else if (wb_next_move) begin
      awvalid_q <= 1'b1;
      wvalid_q  <= 1'b1;
    end else begin
      if (aw_take) begin
        awvalid_q <= 1'b0;
      end
      if (w_take) begin
        wvalid_q <= 1'b0;
      end
    end
  end

  sac_clock_gate u_clock_gate_write (
    .clk         (clk),
    .enable      (wb_next_move),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    awaddr_q  <= cfg_sa_base + {11'd0, wb_next_sa, 5'd0};
    awcache_q <= cfg_awcache;
    awprot_q  <= cfg_awprot;
    awqos_q   <= cfg_awqos;
    wseq_q    <= wb_next_seq;
  end

  // Arrival register. The request is registered before the queue compare, so
  // the compare starts from flops and not from the miss table's outputs.
  logic        arrival_valid;
  logic [3:0]  arrival_entry;
  logic [23:0] arrival_sa;
  logic        arrival_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= rd_take;
    end
  end

  sac_clock_gate u_clock_gate_arrival (
    .clk         (clk),
    .enable      (rd_take),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_entry <= rd_req_entry;
    arrival_sa    <= rd_req_sa;
  end

  // Read slots, one per miss entry
  logic [ENTRIES-1:0]                read_pending;
  logic [ENTRIES-1:0][WB_DEPTH-1:0]  read_mask;
  logic [ENTRIES-1:0][23:0]          read_sa;
  logic [ENTRIES-1:0]                arrival_slot;
  logic [WB_DEPTH-1:0]               arrival_match;
  logic [WB_DEPTH-1:0]               release_last;
  logic [WB_DEPTH-1:0]               mask_clear;
  logic [ENTRIES-1:0]                candidate_pick;

  assign arrival_slot = arrival_valid ? (ENTRIES'(1) << arrival_entry) : '0;

  // Queue slots of the same SA. A push in the cycle of the request is already
  // in its slot here, and a later push of the SA cannot come while the read
  // waits. A mask therefore only loses bits and is zero again before its entry
  // can be requested anew, so the arrival ORs its match in without a select.
  always_comb begin
    for (int s = 0; s < WB_DEPTH; s++) begin
      arrival_match[s] = wb_slot_valid[s] && (wb_slot_sa[s] == arrival_sa);
    end
  end

  // A slot freed in the arrival cycle still matches, and its bit is cleared
  // one edge later by release_last. Leaving the release out of the compare
  // keeps the send-order lookup off the path into the 256 mask flops.
  assign mask_clear = wb_release_slot | release_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready_q   <= 1'b0;
      read_pending <= '0;
      read_mask    <= '0;
      release_last <= '0;
    end else begin
      rd_ready_q   <= 1'b1;
      read_pending <= (read_pending & ~candidate_pick) | arrival_slot;
      release_last <= wb_release_slot;
      for (int e = 0; e < ENTRIES; e++) begin
        read_mask[e] <= (read_mask[e] & ~mask_clear) | (arrival_slot[e] ? arrival_match : '0);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_read
    logic        read_clk;
    logic [23:0] entry_sa;

    sac_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (arrival_slot[e]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      entry_sa <= arrival_sa;
    end

    assign read_sa[e] = entry_sa;
  end

  // Round-robin pick among the reads that may go
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] eligible_upper;
  logic [ENTRIES-1:0] pick_from;
  logic [ENTRIES-1:0] pick_onehot;
  logic [3:0]         pick_entry;
  logic [23:0]        pick_sa;
  logic [3:0]         round_robin;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      eligible[e] = read_pending[e] && (read_mask[e] == '0);
    end
  end

  assign eligible_upper = eligible & ~((ENTRIES'(1) << round_robin) - ENTRIES'(1));
  assign pick_from      = (eligible_upper != '0) ? eligible_upper : eligible;
  assign pick_onehot    = pick_from & (~pick_from + ENTRIES'(1));

  always_comb begin
    pick_entry = '0;
    pick_sa    = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick_onehot[e]) begin
        pick_entry = pick_entry | 4'(e);
        pick_sa    = pick_sa | read_sa[e];
      end
    end
  end

  // Candidate stage in front of AR
  logic        candidate_valid;
  logic        candidate_load;
  logic        candidate_move;
  logic [3:0]  candidate_entry;
  logic [23:0] candidate_sa;
  logic        candidate_clk;
  logic        address_clk;

  assign candidate_move = candidate_valid && (!arvalid_q || ar_take);
  assign candidate_load = (eligible != '0) && (!candidate_valid || candidate_move);
  assign candidate_pick = candidate_load ? pick_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      round_robin     <= '0;
    end else begin
      if (candidate_load) begin
        candidate_valid <= 1'b1;
        round_robin     <= pick_entry + 4'd1;
      end else if (candidate_move) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  sac_clock_gate u_clock_gate_candidate (
    .clk         (clk),
    .enable      (candidate_load),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_entry <= pick_entry;
    candidate_sa    <= pick_sa;
  end

  // AR takes the configuration in force when the read is issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (candidate_move) begin
      arvalid_q <= 1'b1;
    end else if (ar_take) begin
      arvalid_q <= 1'b0;
    end
  end

  sac_clock_gate u_clock_gate_address (
    .clk         (clk),
    .enable      (candidate_move),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    arid_q    <= candidate_entry;
    araddr_q  <= cfg_sa_base + {11'd0, candidate_sa, 5'd0};
    arcache_q <= cfg_arcache;
    arprot_q  <= cfg_arprot;
    arqos_q   <= cfg_arqos;
  end

  // Read data buffer towards the arbiter
  logic buffer_next;
  logic fill_clk;

  assign buffer_next = r_take || (fill_valid && !fill_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      rready_q   <= 1'b0;
    end else begin
      fill_valid <= buffer_next;
      rready_q   <= !buffer_next;
    end
  end

  sac_clock_gate u_clock_gate_fill (
    .clk         (clk),
    .enable      (r_take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry <= axi_rid;
    fill_data  <= axi_rdata;
    fill_error <= axi_rresp[1];
  end

  // Write responses are always accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_fill       <= 1'b0;
      ev_fill_error <= 1'b0;
      ev_wb         <= 1'b0;
      ev_wb_error   <= 1'b0;
      ev_wb_done    <= 1'b0;
    end else begin
      ev_fill       <= ar_take;
      ev_fill_error <= r_take && axi_rresp[1];
      ev_wb         <= aw_take;
      ev_wb_error   <= b_take && axi_bresp[1];
      ev_wb_done    <= b_take;
    end
  end

  // Invariants
  logic [ENTRIES-1:0] push_clash;
  logic               arrival_clash;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      push_clash[e] = read_pending[e] && (read_sa[e] == wb_req_sa);
    end
  end

  assign arrival_clash = arrival_valid && (arrival_sa == wb_req_sa);

  always @(posedge clk) begin
    if (rst_n) begin
      fill_push_read_clash: assert (!(wb_req_valid && ((push_clash != '0) || arrival_clash)))
        else $error("fill engine: write-back pushed for an SA whose read waits");
      fill_read_slot_free: assert ((arrival_slot & read_pending) == '0)
        else $error("fill engine: read requested for an entry whose read is pending");
      fill_push_room: assert (!(wb_req_valid && wb_full))
        else $error("fill engine: write-back pushed into a full queue");
    end
  end

endmodule
