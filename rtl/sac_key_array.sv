// Key memories and SEC-DED path. A row holds the keys of sets 2k and 2k+1, so
// an install reads the row in its first slot and writes the merged row in the
// empty slot behind it. Lookups read all four ways in P1, pick the half and
// way in P2, and the key is checked in P3 and corrected in P4.
module sac_key_array
  import sac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  op_t          p0_op,
  input  logic [127:0] fill_key,
  input  logic         inj_single,
  input  logic         inj_double,
  input  logic [6:0]   inj_bit_a,
  input  logic [6:0]   inj_bit_b,
  output logic [8:0]   install_check,
  output logic         inj_used,

  input  op_t          p2_op,
  input  logic [3:0]   p2_hit,
  input  logic [8:0]   p3_check,

  output logic [127:0] p4_key,
  output logic         p4_corrected,
  output logic         p4_uncorrectable
);

  logic unused_op_fields;

  assign unused_op_fields = ^{p0_op, p2_op};

  // Install check bits and error injection
  logic         p0_install;
  logic [127:0] inject_mask;

  assign p0_install = (p0_op.kind == OP_INSTALL) && !p0_op.fill_error;

  sac_secded_enc u_enc (
    .data  (fill_key),
    .check (install_check)
  );

  always_comb begin
    inject_mask = '0;
    if (inj_single || inj_double) begin
      inject_mask[inj_bit_a] = 1'b1;
    end
    if (inj_double) begin
      inject_mask[inj_bit_b] = 1'b1;
    end
  end

  assign inj_used = p0_install && (inj_single || inj_double);

  // The stored key is held from the grant to the merge in P2, and the next
  // install can't load it before then because of the empty slot.
  logic         install_clk;
  logic [127:0] install_key_q;

  sac_clock_gate u_install_gate (
    .clk         (clk),
    .enable      (p0_install),
    .test_enable (scan_en),
    .gated_clk   (install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_key_q <= fill_key ^ inject_mask;
  end

  // P1 registers at the memories
  logic [3:0] key_read_q;
  logic [5:0] key_row_q;
  logic       p0_context;

  assign p0_context = (p0_op.kind == OP_LOOKUP) || (p0_op.kind == OP_REPLAY)
                      || (p0_op.kind == OP_OVERFLOW);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_read_q <= '0;
      key_row_q  <= '0;
    end else begin
      key_row_q <= p0_op.sa[6:1];
      if (p0_install) begin
        key_read_q <= 4'b0001 << p0_op.way;
      end else begin
        key_read_q <= {4{p0_context}};
      end
    end
  end

  // Merged row write in the slot behind the install
  logic         p2_install;
  logic [3:0]   key_write;
  logic [255:0] read_row [WAYS];
  logic [255:0] merged_row [WAYS];

  assign p2_install = (p2_op.kind == OP_INSTALL) && !p2_op.fill_error;
  assign key_write  = p2_install ? (4'b0001 << p2_op.way) : '0;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    assign merged_row[w] = p2_op.sa[0] ? {install_key_q, read_row[w][127:0]}
                                       : {read_row[w][255:128], install_key_q};

    sac_sram_key u_sram (
      .clk   (clk),
      .ce    (key_read_q[w] || key_write[w]),
      .we    (key_write[w]),
      .addr  (p2_install ? p2_op.sa[6:1] : key_row_q),
      .wdata (merged_row[w]),
      .rdata (read_row[w])
    );
  end

  // P2 half and way select
  logic [127:0] p2_key;

  always_comb begin
    p2_key = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (p2_op.sa[0]) begin
        p2_key = p2_key | (read_row[w][255:128] & {128{p2_hit[w]}});
      end else begin
        p2_key = p2_key | (read_row[w][127:0] & {128{p2_hit[w]}});
      end
    end
  end

  logic [127:0] p3_key_q;

  always_ff @(posedge clk) begin
    p3_key_q <= p2_key;
  end

  // P3 syndrome, P4 correction
  sac_secded_dec u_dec (
    .clk              (clk),
    .p3_data          (p3_key_q),
    .p3_check         (p3_check),
    .p4_data          (p4_key),
    .p4_corrected     (p4_corrected),
    .p4_uncorrectable (p4_uncorrectable)
  );

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      key_slot_empty: assert (!(p2_install && (key_read_q != '0)))
        else $error("key array: the slot behind an install reads the key memory");
    end
  end

endmodule
