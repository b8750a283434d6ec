// AHB-Lite register slave on the fabric clock and the core-domain registers
// behind it. ID and CONFIG are answered in the fabric domain with no wait
// state. Every other access goes through sac_cdc to the core, with wait states
// until the core's response has come back. Errors that the address alone
// decides are answered at once, the others by the core.
module sac_ahb_regs (
  input  logic        scan_en,

  // Fabric side
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        rst_core_in_fabric_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_fabric_in_core_n,

  // Configuration to the core
  output logic        cfg_enable,
  output logic [39:0] cfg_sa_base,
  output logic [3:0]  cfg_arcache,
  output logic [2:0]  cfg_arprot,
  output logic [3:0]  cfg_awcache,
  output logic [2:0]  cfg_awprot,
  output logic [3:0]  cfg_arqos,
  output logic [3:0]  cfg_awqos,
  output logic        inv_start,
  output logic [23:0] inv_sa,
  output logic        inj_single,
  output logic        inj_double,
  output logic [6:0]  inj_bit_a,
  output logic [6:0]  inj_bit_b,

  // Status and events from the core
  input  logic        inj_used,
  input  logic        status_sweep_done,
  input  logic        status_inv_busy,
  input  logic [7:0]  status_miss_used,
  input  logic [7:0]  status_in_flight,
  input  logic        ev_lookup,
  input  logic        ev_context,
  input  logic        ev_release,
  input  logic        ev_stray,
  input  logic        ev_fill,
  input  logic        ev_fill_error,
  input  logic        ev_wb,
  input  logic        ev_wb_error,
  input  logic        ev_corrected,
  input  logic        ev_failed,
  input  logic        ev_malformed,
  input  logic        ev_merge
);

  // Register word index, ahb_haddr[6:2]
  localparam logic [4:0] INDEX_ID         = 5'd0;
  localparam logic [4:0] INDEX_CONFIG     = 5'd1;
  localparam logic [4:0] INDEX_CTRL       = 5'd2;
  localparam logic [4:0] INDEX_STATUS     = 5'd3;
  localparam logic [4:0] INDEX_SA_BASE_LO = 5'd4;
  localparam logic [4:0] INDEX_SA_BASE_HI = 5'd5;
  localparam logic [4:0] INDEX_AXI_ATTR   = 5'd6;
  localparam logic [4:0] INDEX_INVALIDATE = 5'd8;
  localparam logic [4:0] INDEX_ERR_INJECT = 5'd9;
  localparam logic [4:0] INDEX_COUNTERS   = 5'd16;
  localparam int         COUNTERS         = 12;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [31:0] ID_VALUE     = 32'h5AC0_0001;
  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'd4, 8'd16, 8'(sac_pkg::PIN_DEPTH)};

  // Crossing
  logic        core_ready;
  logic        launch;
  logic        launch_write;
  logic [4:0]  launch_index;
  logic        done;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        command_valid;
  logic        command_write;
  logic [4:0]  command_index;
  logic [31:0] command_wdata;
  logic        command_error;
  logic [31:0] command_rdata;

  sac_cdc u_cdc (
    .scan_en              (scan_en),
    .clk_fabric           (clk_fabric),
    .rst_fabric_n         (rst_fabric_n),
    .rst_core_in_fabric_n (rst_core_in_fabric_n),
    .core_ready           (core_ready),
    .launch               (launch),
    .launch_write         (launch_write),
    .launch_index         (launch_index),
    .launch_wdata         (ahb_hwdata),
    .done                 (done),
    .response_error       (response_error),
    .response_rdata       (response_rdata),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .rst_fabric_in_core_n (rst_fabric_in_core_n),
    .command_valid        (command_valid),
    .command_write        (command_write),
    .command_index        (command_index),
    .command_wdata        (command_wdata),
    .command_error        (command_error),
    .command_rdata        (command_rdata)
  );

  // ------------------------------------------------------------------
  // Fabric side

  typedef enum logic [1:0] {
    AHB_IDLE,
    AHB_WRITE_DATA,
    AHB_WAIT,
    AHB_ERROR
  } ahb_state_t;

  ahb_state_t  ahb_state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [4:0]  write_index;

  // Address decode
  logic [4:0] address_index;
  logic       address_phase;
  logic       offset_valid;
  logic       offset_local;
  logic       offset_read_only;
  logic       address_error;

  assign address_index = ahb_haddr[6:2];
  assign address_phase = ahb_hsel && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ) && ahb_hready &&
                         (ahb_state == AHB_IDLE);

  logic index_valid;

  always_comb begin
    case (address_index)
      INDEX_ID, INDEX_CONFIG, INDEX_CTRL, INDEX_STATUS, INDEX_SA_BASE_LO, INDEX_SA_BASE_HI,
      INDEX_AXI_ATTR, INDEX_INVALIDATE, INDEX_ERR_INJECT: index_valid = 1'b1;
      default: index_valid = (address_index >= INDEX_COUNTERS) &&
                             (address_index < INDEX_COUNTERS + 5'(COUNTERS));
    endcase
  end

  assign offset_valid     = index_valid && (ahb_haddr[11:7] == 5'd0) && (ahb_haddr[1:0] == 2'd0);
  assign offset_local     = (address_index == INDEX_ID) || (address_index == INDEX_CONFIG);
  assign offset_read_only = offset_local || (address_index == INDEX_STATUS);
  assign address_error    = !offset_valid || (ahb_hsize != 3'd2) || (ahb_hwrite && offset_read_only) ||
                            (!offset_local && !core_ready);

  // A read starts the crossing in its address phase, a write one cycle later
  // when its data is on ahb_hwdata. A core reset in that cycle cancels the
  // launch inside sac_cdc, and AHB_WAIT then answers ERROR.
  assign launch       = (address_phase && !address_error && !offset_local && !ahb_hwrite) ||
                        (ahb_state == AHB_WRITE_DATA);
  assign launch_write = (ahb_state == AHB_WRITE_DATA);
  assign launch_index = (ahb_state == AHB_WRITE_DATA) ? write_index : address_index;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ahb_state   <= AHB_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      hrdata_q    <= '0;
      write_index <= '0;
    end else begin
      case (ahb_state)
        AHB_IDLE: begin
          hresp_q  <= 1'b0;
          hrdata_q <= '0;
          if (address_phase) begin
            if (address_error) begin
              ahb_state   <= AHB_ERROR;
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
            end else if (offset_local) begin
              hrdata_q <= (address_index == INDEX_ID) ? ID_VALUE : CONFIG_VALUE;
            end else if (ahb_hwrite) begin
              ahb_state   <= AHB_WRITE_DATA;
              hreadyout_q <= 1'b0;
              write_index <= address_index;
            end else begin
              ahb_state   <= AHB_WAIT;
              hreadyout_q <= 1'b0;
            end
          end
        end
        AHB_WRITE_DATA: begin
          ahb_state <= AHB_WAIT;
        end
        AHB_WAIT: begin
          if (!core_ready || (done && response_error)) begin
            ahb_state <= AHB_ERROR;
            hresp_q   <= 1'b1;
          end else if (done) begin
            ahb_state   <= AHB_IDLE;
            hreadyout_q <= 1'b1;
            hrdata_q    <= response_rdata;
          end
        end
        AHB_ERROR: begin
          ahb_state   <= AHB_IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  assign ahb_hreadyout = hreadyout_q && rst_fabric_n;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // ------------------------------------------------------------------
  // Core side

  logic        enable_q;
  logic [31:5] base_low;
  logic [7:0]  base_high;
  logic [3:0]  arcache_q;
  logic [2:0]  arprot_q;
  logic [3:0]  awcache_q;
  logic [2:0]  awprot_q;
  logic [3:0]  arqos_q;
  logic [3:0]  awqos_q;
  logic [23:0] inv_sa_q;
  logic        inv_start_q;
  logic        single_q;
  logic        double_q;
  logic [6:0]  bit_a_q;
  logic [6:0]  bit_b_q;

  // INVALIDATE while busy and every access during the sweep are refused
  logic write_ok;
  logic write_base_low;
  logic write_base_high;
  logic write_attr;
  logic write_invalidate;
  logic write_inject;

  assign command_error    = !status_sweep_done ||
                            (command_write && (command_index == INDEX_INVALIDATE) && status_inv_busy);
  assign write_ok         = command_valid && command_write && !command_error;
  assign write_base_low   = write_ok && (command_index == INDEX_SA_BASE_LO);
  assign write_base_high  = write_ok && (command_index == INDEX_SA_BASE_HI);
  assign write_attr       = write_ok && (command_index == INDEX_AXI_ATTR);
  assign write_invalidate = write_ok && (command_index == INDEX_INVALIDATE);
  assign write_inject     = write_ok && (command_index == INDEX_ERR_INJECT);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      enable_q    <= 1'b0;
      inv_start_q <= 1'b0;
      single_q    <= 1'b0;
      double_q    <= 1'b0;
    end else begin
      if (write_ok && (command_index == INDEX_CTRL)) begin
        enable_q <= command_wdata[0];
      end
      inv_start_q <= write_invalidate;
      if (write_inject) begin
        single_q <= command_wdata[16];
        double_q <= command_wdata[17];
      end else if (inj_used) begin
        single_q <= 1'b0;
        double_q <= 1'b0;
      end
    end
  end

  // Wide configuration registers load only on their own write
  logic base_low_clk;
  logic base_high_clk;
  logic attr_clk;
  logic invalidate_clk;
  logic inject_clk;

  sac_clock_gate u_clock_gate_base_low (
    .clk         (clk_core),
    .enable      (write_base_low || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (base_low_clk)
  );

  sac_clock_gate u_clock_gate_base_high (
    .clk         (clk_core),
    .enable      (write_base_high || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (base_high_clk)
  );

  sac_clock_gate u_clock_gate_attr (
    .clk         (clk_core),
    .enable      (write_attr || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (attr_clk)
  );

  sac_clock_gate u_clock_gate_invalidate (
    .clk         (clk_core),
    .enable      (write_invalidate || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (invalidate_clk)
  );

  sac_clock_gate u_clock_gate_inject (
    .clk         (clk_core),
    .enable      (write_inject || !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge base_low_clk) begin
    if (!rst_core_n) begin
      base_low <= '0;
    end else begin
      base_low <= command_wdata[31:5];
    end
  end

  always_ff @(posedge base_high_clk) begin
    if (!rst_core_n) begin
      base_high <= '0;
    end else begin
      base_high <= command_wdata[7:0];
    end
  end

  always_ff @(posedge attr_clk) begin
    if (!rst_core_n) begin
      arcache_q <= '0;
      arprot_q  <= '0;
      awcache_q <= '0;
      awprot_q  <= '0;
      arqos_q   <= '0;
      awqos_q   <= '0;
    end else begin
      arcache_q <= command_wdata[3:0];
      arprot_q  <= command_wdata[6:4];
      awcache_q <= command_wdata[11:8];
      awprot_q  <= command_wdata[14:12];
      arqos_q   <= command_wdata[19:16];
      awqos_q   <= command_wdata[23:20];
    end
  end

  always_ff @(posedge invalidate_clk) begin
    if (!rst_core_n) begin
      inv_sa_q <= '0;
    end else begin
      inv_sa_q <= command_wdata[23:0];
    end
  end

  always_ff @(posedge inject_clk) begin
    if (!rst_core_n) begin
      bit_a_q <= '0;
      bit_b_q <= '0;
    end else begin
      bit_a_q <= command_wdata[6:0];
      bit_b_q <= command_wdata[14:8];
    end
  end

  // Counters
  logic [COUNTERS-1:0]       counter_clear;
  logic [COUNTERS-1:0][31:0] counter_value;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      counter_clear <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_clear[i] <= write_ok && (command_index == INDEX_COUNTERS + 5'(i));
      end
    end
  end

  sac_counters #(
    .COUNTERS (COUNTERS)
  ) u_counters (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .event_pulse ({ev_merge, ev_malformed, ev_failed, ev_corrected, ev_wb_error, ev_wb,
                   ev_fill_error, ev_fill, ev_stray, ev_release, ev_context, ev_lookup}),
    .clear       (counter_clear),
    .count       (counter_value)
  );

  // Read data
  always_comb begin
    command_rdata = '0;
    case (command_index)
      INDEX_CTRL:       command_rdata = {31'd0, enable_q};
      INDEX_STATUS:     command_rdata = {status_in_flight, 8'd0, status_miss_used, 6'd0,
                                         status_inv_busy, status_sweep_done};
      INDEX_SA_BASE_LO: command_rdata = {base_low, 5'd0};
      INDEX_SA_BASE_HI: command_rdata = {24'd0, base_high};
      INDEX_AXI_ATTR:   command_rdata = {8'd0, awqos_q, arqos_q, 1'b0, awprot_q, awcache_q,
                                         1'b0, arprot_q, arcache_q};
      INDEX_INVALIDATE: command_rdata = {status_inv_busy, 7'd0, inv_sa_q};
      INDEX_ERR_INJECT: command_rdata = {14'd0, double_q, single_q, 1'b0, bit_b_q, 1'b0, bit_a_q};
      default: begin
        if (command_index[4]) begin
          command_rdata = counter_value[command_index[3:0]];
        end
      end
    endcase
  end

  // Outputs
  assign cfg_enable  = enable_q;
  assign cfg_sa_base = {base_high, base_low, 5'd0};
  assign cfg_arcache = arcache_q;
  assign cfg_arprot  = arprot_q;
  assign cfg_awcache = awcache_q;
  assign cfg_awprot  = awprot_q;
  assign cfg_arqos   = arqos_q;
  assign cfg_awqos   = awqos_q;
  assign inv_start   = inv_start_q;
  assign inv_sa      = inv_sa_q;
  assign inj_single  = single_q;
  assign inj_double  = double_q;
  assign inj_bit_a   = bit_a_q;
  assign inj_bit_b   = bit_b_q;

endmodule
