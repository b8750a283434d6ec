// Tamarack-SAC security-association context cache, top level
module tamarack_sac
  import sac_pkg::*;
(
  // Clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Lookup
  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [63:0]  lookup_data,

  // Context
  output logic         context_valid,
  input  logic         context_ready,
  output logic [287:0] context_data,

  // Release
  input  logic         release_valid,
  output logic         release_ready,
  input  logic [23:0]  release_data,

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
  input  logic [1:0]   axi_bresp,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;

  // Resets
  logic rst_n;
  logic rst_fabric_sync_n;
  logic rst_core_in_fabric_n;
  logic rst_fabric_in_core_n;

  sac_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  sac_reset_sync u_reset_sync_fabric (
    .clk         (clk_fabric),
    .async_rst_n (rst_fabric_n),
    .test_mode   (test_mode),
    .rst_n       (rst_fabric_sync_n)
  );

  sac_reset_sync u_reset_sync_core_in_fabric (
    .clk         (clk_fabric),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_core_in_fabric_n)
  );

  sac_reset_sync u_reset_sync_fabric_in_core (
    .clk         (clk_core),
    .async_rst_n (rst_fabric_n),
    .test_mode   (test_mode),
    .rst_n       (rst_fabric_in_core_n)
  );

  // Registers
  logic        cfg_enable;
  logic [39:0] cfg_sa_base;
  logic [3:0]  cfg_arcache;
  logic [2:0]  cfg_arprot;
  logic [3:0]  cfg_awcache;
  logic [2:0]  cfg_awprot;
  logic [3:0]  cfg_arqos;
  logic [3:0]  cfg_awqos;
  logic        inv_start;
  logic [23:0] inv_sa;
  logic        inj_single;
  logic        inj_double;
  logic [6:0]  inj_bit_a;
  logic [6:0]  inj_bit_b;
  logic        inj_used;
  logic        sweep_done;
  logic        status_inv_busy;
  logic [7:0]  status_miss_used;
  logic [7:0]  status_in_flight;
  logic        ev_lookup;
  logic        ev_context;
  logic        ev_release;
  logic        ev_stray;
  logic        ev_fill;
  logic        ev_fill_error;
  logic        ev_wb;
  logic        ev_wb_error;
  logic        ev_wb_done;
  logic        ev_corrected;
  logic        ev_failed;
  logic        ev_malformed;
  logic        ev_merge;

  sac_ahb_regs u_ahb_regs (
    .scan_en              (scan_en),
    .clk_fabric           (clk_fabric),
    .rst_fabric_n         (rst_fabric_sync_n),
    .rst_core_in_fabric_n (rst_core_in_fabric_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .clk_core             (clk_core),
    .rst_core_n           (rst_n),
    .rst_fabric_in_core_n (rst_fabric_in_core_n),
    .cfg_enable           (cfg_enable),
    .cfg_sa_base          (cfg_sa_base),
    .cfg_arcache          (cfg_arcache),
    .cfg_arprot           (cfg_arprot),
    .cfg_awcache          (cfg_awcache),
    .cfg_awprot           (cfg_awprot),
    .cfg_arqos            (cfg_arqos),
    .cfg_awqos            (cfg_awqos),
    .inv_start            (inv_start),
    .inv_sa               (inv_sa),
    .inj_single           (inj_single),
    .inj_double           (inj_double),
    .inj_bit_a            (inj_bit_a),
    .inj_bit_b            (inj_bit_b),
    .inj_used             (inj_used),
    .status_sweep_done    (sweep_done),
    .status_inv_busy      (status_inv_busy),
    .status_miss_used     (status_miss_used),
    .status_in_flight     (status_in_flight),
    .ev_lookup            (ev_lookup),
    .ev_context           (ev_context),
    .ev_release           (ev_release),
    .ev_stray             (ev_stray),
    .ev_fill              (ev_fill),
    .ev_fill_error        (ev_fill_error),
    .ev_wb                (ev_wb),
    .ev_wb_error          (ev_wb_error),
    .ev_corrected         (ev_corrected),
    .ev_failed            (ev_failed),
    .ev_malformed         (ev_malformed),
    .ev_merge             (ev_merge)
  );

  // Fill engine
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [3:0]   rd_req_entry;
  logic [23:0]  rd_req_sa;
  logic         wb_req_valid;
  logic [23:0]  wb_req_sa;
  logic [63:0]  wb_req_seq;
  logic         wb_full;
  logic [23:0]  wb_query_sa;
  logic         wb_query_hit;
  logic         fill_valid;
  logic         fill_ready;
  logic [3:0]   fill_entry;
  logic [255:0] fill_data;
  logic         fill_error;
  logic         unused_record_bits;

  assign unused_record_bits = ^{fill_data[255:233], fill_data[231:228]};

  sac_fill_engine u_fill_engine (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_sa_base   (cfg_sa_base),
    .cfg_arcache   (cfg_arcache),
    .cfg_arprot    (cfg_arprot),
    .cfg_arqos     (cfg_arqos),
    .cfg_awcache   (cfg_awcache),
    .cfg_awprot    (cfg_awprot),
    .cfg_awqos     (cfg_awqos),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_entry  (rd_req_entry),
    .rd_req_sa     (rd_req_sa),
    .wb_req_valid  (wb_req_valid),
    .wb_req_sa     (wb_req_sa),
    .wb_req_seq    (wb_req_seq),
    .wb_full       (wb_full),
    .wb_query_sa   (wb_query_sa),
    .wb_query_hit  (wb_query_hit),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_error    (fill_error),
    .ev_fill       (ev_fill),
    .ev_fill_error (ev_fill_error),
    .ev_wb         (ev_wb),
    .ev_wb_error   (ev_wb_error),
    .ev_wb_done    (ev_wb_done),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arlock    (axi_arlock),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_arqos     (axi_arqos),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awlock    (axi_awlock),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awqos     (axi_awqos),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp)
  );

  // Pipeline stages
  op_t p0_op;
  op_t p1_op;
  op_t p2_op;
  op_t p3_op;
  op_t p4_op;

  // Arbiter traffic
  logic        release_hit;
  logic        context_taken;
  logic        p3_lookup_done;
  logic        p3_context_drop;
  logic [6:0]  free_slots;
  logic [23:0] install_sa;
  logic [1:0]  install_way;
  logic        clear_request;
  logic [1:0]  clear_way;
  logic        clear_grant;
  logic        inv_request;
  logic [23:0] inv_target;
  logic        inv_grant;
  logic        lookup_holds_target;
  logic        retry_request;
  logic [3:0]  retry_entry;
  logic [23:0] retry_sa;
  logic        retry_grant;
  logic        replay_request;
  logic [3:0]  replay_entry;
  logic [5:0]  replay_node;
  logic [23:0] replay_sa;
  logic        replay_grant;
  logic        overflow_request;
  logic [5:0]  overflow_node;
  logic [63:0] overflow_word;
  logic        overflow_grant;

  sac_lookup_in u_lookup_in (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .lookup_valid        (lookup_valid),
    .lookup_ready        (lookup_ready),
    .lookup_data         (lookup_data),
    .cfg_enable          (cfg_enable),
    .sweep_done          (sweep_done),
    .release_hit         (release_hit),
    .context_taken       (context_taken),
    .p3_lookup_done      (p3_lookup_done),
    .p3_context_drop     (p3_context_drop),
    .free_slots          (free_slots),
    .status_in_flight    (status_in_flight),
    .ev_lookup           (ev_lookup),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_entry          (fill_entry),
    .fill_error          (fill_error),
    .install_sa          (install_sa),
    .install_way         (install_way),
    .clear_request       (clear_request),
    .clear_sa            (inv_target),
    .clear_way           (clear_way),
    .clear_grant         (clear_grant),
    .inv_request         (inv_request),
    .inv_sa              (inv_target),
    .inv_grant           (inv_grant),
    .lookup_holds_target (lookup_holds_target),
    .retry_request       (retry_request),
    .retry_entry         (retry_entry),
    .retry_sa            (retry_sa),
    .retry_grant         (retry_grant),
    .replay_request      (replay_request),
    .replay_entry        (replay_entry),
    .replay_node         (replay_node),
    .replay_sa           (replay_sa),
    .replay_grant        (replay_grant),
    .overflow_request    (overflow_request),
    .overflow_node       (overflow_node),
    .overflow_word       (overflow_word),
    .overflow_grant      (overflow_grant),
    .p0_op               (p0_op)
  );

  // P3 signals between the units
  logic [63:0] p2_replay_word;
  logic [3:0]  p2_hit;
  logic [3:0]  p2_line_way;
  logic [3:0]  p3_hit;
  logic [1:0]  p3_hit_way;
  logic        p3_hit_draining;
  logic        p3_hit_dirty;
  logic [8:0]  p3_check;
  logic [3:0]  p3_pinned;
  logic [3:0]  drain_mine;
  logic        victim_found;
  logic [1:0]  victim_way;
  logic        victim_dirty;
  logic [23:0] victim_sa;
  logic        set_all_pinned;
  logic        drain_found;
  logic [1:0]  drain_way;
  line_cmd_t   line_cmd;
  logic        p3_pin_hit;
  logic        dispatch;
  logic        dispatch_resident;
  logic [1:0]  dispatch_way;
  logic        p3_miss_hit;
  logic        p3_entry_available;
  logic        p3_overflow_busy;
  miss_state_e p3_entry_state;
  logic        p3_entry_drain_valid;
  logic [1:0]  p3_entry_drain_way;
  logic        p3_entry_fill_error;
  logic [1:0]  p3_entry_way;
  logic        p3_entry_last;
  miss_cmd_t   miss_cmd;
  logic [63:0] p3_word;
  logic        line_released;
  logic        line_left;
  logic        p3_seq_change;
  logic [63:0] p3_seq_current;
  logic [63:0] p3_victim_seq;
  logic        dispatch_seq;
  logic        install_write;
  logic        p4_dispatch;
  logic [2:0]  p4_status;

  sac_pipeline u_pipeline (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .p0_op                (p0_op),
    .p1_op                (p1_op),
    .p2_op                (p2_op),
    .p3_op                (p3_op),
    .p4_op                (p4_op),
    .p2_replay_word       (p2_replay_word),
    .p3_hit               (p3_hit),
    .p3_hit_way           (p3_hit_way),
    .p3_hit_draining      (p3_hit_draining),
    .p3_hit_dirty         (p3_hit_dirty),
    .drain_mine           (drain_mine),
    .victim_found         (victim_found),
    .victim_way           (victim_way),
    .victim_dirty         (victim_dirty),
    .victim_sa            (victim_sa),
    .set_all_pinned       (set_all_pinned),
    .drain_found          (drain_found),
    .drain_way            (drain_way),
    .line_cmd             (line_cmd),
    .p3_pin_hit           (p3_pin_hit),
    .dispatch             (dispatch),
    .dispatch_resident    (dispatch_resident),
    .dispatch_way         (dispatch_way),
    .p3_miss_hit          (p3_miss_hit),
    .p3_entry_available   (p3_entry_available),
    .p3_overflow_busy     (p3_overflow_busy),
    .p3_entry_state       (p3_entry_state),
    .p3_entry_drain_valid (p3_entry_drain_valid),
    .p3_entry_drain_way   (p3_entry_drain_way),
    .p3_entry_fill_error  (p3_entry_fill_error),
    .p3_entry_way         (p3_entry_way),
    .p3_entry_last        (p3_entry_last),
    .miss_cmd             (miss_cmd),
    .p3_word              (p3_word),
    .line_released        (line_released),
    .line_left            (line_left),
    .p3_seq_change        (p3_seq_change),
    .p3_seq_current       (p3_seq_current),
    .p3_victim_seq        (p3_victim_seq),
    .dispatch_seq         (dispatch_seq),
    .install_write        (install_write),
    .wb_req_valid         (wb_req_valid),
    .wb_req_sa            (wb_req_sa),
    .wb_req_seq           (wb_req_seq),
    .wb_full              (wb_full),
    .p3_lookup_done       (p3_lookup_done),
    .p3_context_drop      (p3_context_drop),
    .p4_dispatch          (p4_dispatch),
    .p4_status            (p4_status),
    .ev_merge             (ev_merge),
    .inv_start            (inv_start),
    .inv_sa               (inv_sa),
    .inv_request          (inv_request),
    .inv_target           (inv_target),
    .inv_grant            (inv_grant),
    .clear_request        (clear_request),
    .clear_way            (clear_way),
    .clear_grant          (clear_grant),
    .wb_query_sa          (wb_query_sa),
    .wb_query_hit         (wb_query_hit),
    .lookup_holds_target  (lookup_holds_target),
    .status_inv_busy      (status_inv_busy)
  );

  // Tag memories and line state
  logic [8:0]  install_check;
  logic [31:0] p4_salt;
  logic [3:0]  p4_policy;
  logic        p4_direction;

  sac_tag_array u_tag_array (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .p0_op           (p0_op),
    .p1_op           (p1_op),
    .fill_salt       (fill_data[223:192]),
    .fill_policy     (fill_data[227:224]),
    .fill_direction  (fill_data[232]),
    .install_check   (install_check),
    .p2_op           (p2_op),
    .p3_op           (p3_op),
    .p2_hit          (p2_hit),
    .p2_line_way     (p2_line_way),
    .p3_hit          (p3_hit),
    .p3_hit_way      (p3_hit_way),
    .p3_hit_draining (p3_hit_draining),
    .p3_hit_dirty    (p3_hit_dirty),
    .p3_check        (p3_check),
    .pinned          (p3_pinned),
    .drain_mine      (drain_mine),
    .victim_found    (victim_found),
    .victim_way      (victim_way),
    .victim_dirty    (victim_dirty),
    .victim_sa       (victim_sa),
    .set_all_pinned  (set_all_pinned),
    .drain_found     (drain_found),
    .drain_way       (drain_way),
    .line_cmd        (line_cmd),
    .p4_salt         (p4_salt),
    .p4_policy       (p4_policy),
    .p4_direction    (p4_direction)
  );

  // Keys
  logic [127:0] p4_key;
  logic         p4_corrected;
  logic         p4_uncorrectable;

  sac_key_array u_key_array (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .p0_op            (p0_op),
    .fill_key         (fill_data[127:0]),
    .inj_single       (inj_single),
    .inj_double       (inj_double),
    .inj_bit_a        (inj_bit_a),
    .inj_bit_b        (inj_bit_b),
    .install_check    (install_check),
    .inj_used         (inj_used),
    .p2_op            (p2_op),
    .p2_hit           (p2_hit),
    .p3_check         (p3_check),
    .p4_key           (p4_key),
    .p4_corrected     (p4_corrected),
    .p4_uncorrectable (p4_uncorrectable)
  );

  // Sequence numbers
  logic [63:0] p4_seq;

  sac_sequence u_sequence (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .p0_op          (p0_op),
    .fill_seq       (fill_data[191:128]),
    .p2_op          (p2_op),
    .p2_line_way    (p2_line_way),
    .p3_op          (p3_op),
    .dispatch_seq   (dispatch_seq),
    .install_write  (install_write),
    .p3_seq_change  (p3_seq_change),
    .p3_seq_current (p3_seq_current),
    .victim_way     (victim_way),
    .p3_victim_seq  (p3_victim_seq),
    .p4_seq         (p4_seq)
  );

  // Pin table
  logic        release_q_valid;
  logic [23:0] release_q_sa;
  logic        pin_freed;

  sac_pin_table u_pin_table (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .p1_sa             (p1_op.sa),
    .p2_sa             (p2_op.sa),
    .p3_sa             (p3_op.sa),
    .p3_pin_hit        (p3_pin_hit),
    .p3_pinned         (p3_pinned),
    .dispatch          (dispatch),
    .dispatch_resident (dispatch_resident),
    .dispatch_way      (dispatch_way),
    .release_valid     (release_q_valid),
    .release_sa        (release_q_sa),
    .release_hit       (release_hit),
    .pin_freed         (pin_freed)
  );

  // Miss table
  sac_miss_table u_miss_table (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .p1_op                (p1_op),
    .p2_op                (p2_op),
    .p3_op                (p3_op),
    .p3_miss_hit          (p3_miss_hit),
    .p3_entry_available   (p3_entry_available),
    .p3_overflow_busy     (p3_overflow_busy),
    .p3_entry_state       (p3_entry_state),
    .p3_entry_drain_valid (p3_entry_drain_valid),
    .p3_entry_drain_way   (p3_entry_drain_way),
    .p3_entry_fill_error  (p3_entry_fill_error),
    .p3_entry_way         (p3_entry_way),
    .p3_entry_last        (p3_entry_last),
    .cmd                  (miss_cmd),
    .p3_word              (p3_word),
    .p2_replay_word       (p2_replay_word),
    .retry_request        (retry_request),
    .retry_entry          (retry_entry),
    .retry_sa             (retry_sa),
    .retry_grant          (retry_grant),
    .replay_request       (replay_request),
    .replay_entry         (replay_entry),
    .replay_node          (replay_node),
    .replay_sa            (replay_sa),
    .replay_grant         (replay_grant),
    .overflow_request     (overflow_request),
    .overflow_node        (overflow_node),
    .overflow_word        (overflow_word),
    .overflow_grant       (overflow_grant),
    .install_grant        (fill_ready),
    .install_entry        (fill_entry),
    .install_error        (fill_error),
    .install_sa           (install_sa),
    .install_way          (install_way),
    .rd_req_valid         (rd_req_valid),
    .rd_req_ready         (rd_req_ready),
    .rd_req_entry         (rd_req_entry),
    .rd_req_sa            (rd_req_sa),
    .pin_freed            (pin_freed),
    .wb_done              (ev_wb_done),
    .line_released        (line_released),
    .line_left            (line_left),
    .free_slots           (free_slots),
    .status_miss_used     (status_miss_used)
  );

  // Context output
  sac_context_out u_context_out (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .p4_dispatch      (p4_dispatch),
    .p4_status        (p4_status),
    .p4_op            (p4_op),
    .p4_key           (p4_key),
    .p4_corrected     (p4_corrected),
    .p4_uncorrectable (p4_uncorrectable),
    .p4_seq           (p4_seq),
    .p4_salt          (p4_salt),
    .p4_policy        (p4_policy),
    .p4_direction     (p4_direction),
    .context_valid    (context_valid),
    .context_ready    (context_ready),
    .context_data     (context_data),
    .context_taken    (context_taken),
    .ev_context       (ev_context),
    .ev_corrected     (ev_corrected),
    .ev_failed        (ev_failed),
    .ev_malformed     (ev_malformed)
  );

  // Release input
  sac_release_in u_release_in (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .sweep_done      (sweep_done),
    .release_valid   (release_valid),
    .release_ready   (release_ready),
    .release_data    (release_data),
    .release_q_valid (release_q_valid),
    .release_q_sa    (release_q_sa),
    .release_hit     (release_hit),
    .ev_release      (ev_release),
    .ev_stray        (ev_stray)
  );

endmodule
