// Extended sequence numbers (loop 2). All four ways are read in P1 and
// forwarded in P2 from the two writes that the memory doesn't show yet. In P3
// we forward from the write one cycle ahead, compute S + 1 or the inbound
// extension, and register the write for the memory to take at the next edge.
module sac_sequence
  import sac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  op_t         p0_op,
  input  logic [63:0] fill_seq,

  input  op_t         p2_op,
  input  logic [3:0]  p2_line_way,
  input  op_t         p3_op,

  input  logic        dispatch_seq,
  input  logic        install_write,

  output logic        p3_seq_change,
  output logic [63:0] p3_seq_current,
  input  logic [1:0]  victim_way,
  output logic [63:0] p3_victim_seq,

  output logic [63:0] p4_seq
);

  logic [1:0]  p3_way;
  logic [63:0] p3_result;
  logic        unused_op_fields;

  assign unused_op_fields = ^{p0_op, p2_op, p3_op};

  // P1 read registers
  logic       read_q;
  logic [6:0] read_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q     <= 1'b0;
      read_set_q <= '0;
    end else begin
      read_q     <= (p0_op.kind == OP_LOOKUP) || (p0_op.kind == OP_REPLAY)
                    || (p0_op.kind == OP_OVERFLOW) || (p0_op.kind == OP_RETRY)
                    || (p0_op.kind == OP_INVALIDATE);
      read_set_q <= p0_op.sa[6:0];
    end
  end

  // Install number, held from the grant until the install reaches P3
  logic [63:0] install_seq_q;

  always_ff @(posedge clk) begin
    if (p0_op.kind == OP_INSTALL) begin
      install_seq_q <= fill_seq;
    end
  end

  // Write register and its delayed copy
  logic        write_next;
  logic        write_q;
  logic [6:0]  write_set_q;
  logic [1:0]  write_way_q;
  logic [63:0] write_data_q;
  logic        write_d;
  logic [6:0]  write_set_d;
  logic [1:0]  write_way_d;
  logic [63:0] write_data_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q     <= 1'b0;
      write_set_q <= '0;
      write_way_q <= '0;
      write_d     <= 1'b0;
      write_set_d <= '0;
      write_way_d <= '0;
    end else begin
      write_q     <= write_next;
      write_set_q <= p3_op.sa[6:0];
      write_way_q <= p3_way;
      write_d     <= write_q;
      write_set_d <= write_set_q;
      write_way_d <= write_way_q;
    end
  end

  assign write_next = install_write || (dispatch_seq && p3_seq_change);

  always_ff @(posedge clk) begin
    write_data_q <= p3_result;
    write_data_d <= write_data_q;
  end

  // Memories
  logic [63:0] read_data [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    sac_sram_seq u_sram (
      .clk   (clk),
      .ren   (read_q),
      .raddr (read_set_q),
      .rdata (read_data[w]),
      .wen   (write_q && (write_way_q == 2'(w))),
      .waddr (write_set_q),
      .wdata (write_data_q)
    );
  end

  // P2 forward per way
  logic [63:0] p2_seq [WAYS];
  logic [63:0] p2_hit_seq;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (write_q && (write_set_q == p2_op.sa[6:0]) && (write_way_q == 2'(w))) begin
        p2_seq[w] = write_data_q;
      end else if (write_d && (write_set_d == p2_op.sa[6:0]) && (write_way_d == 2'(w))) begin
        p2_seq[w] = write_data_d;
      end else begin
        p2_seq[w] = read_data[w];
      end
    end
  end

  always_comb begin
    p2_hit_seq = '0;
    for (int w = 0; w < WAYS; w++) begin
      p2_hit_seq = p2_hit_seq | (p2_seq[w] & {64{p2_line_way[w]}});
    end
    if (p2_op.kind == OP_INSTALL) begin
      p2_hit_seq = install_seq_q;
    end
  end

  // P3 registers
  logic [63:0] hit_seq_q;
  logic [3:0]  line_way_q;
  logic        p2_may_evict;

  assign p2_may_evict = (p2_op.kind == OP_LOOKUP) || (p2_op.kind == OP_OVERFLOW)
                        || (p2_op.kind == OP_RETRY);

  // The forward select is one flop, set when the line matches the write that
  // the operation ahead makes at this edge.
  logic forward_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_way_q <= '0;
      forward_q  <= 1'b0;
    end else begin
      line_way_q <= p2_line_way;
      forward_q  <= (p2_op.sa[6:0] == p3_op.sa[6:0]) && ((p2_line_way & line_way_q) != '0) && write_next;
    end
  end

  always_ff @(posedge clk) begin
    hit_seq_q <= p2_hit_seq;
  end

  // Victim numbers load only for operations that can choose a victim
  logic        victim_clk;
  logic [63:0] victim_seq_q [WAYS];

  sac_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (p2_may_evict),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      victim_seq_q[w] <= p2_seq[w];
    end
  end

  assign p3_victim_seq = victim_seq_q[victim_way];

  // P3 way in binary
  always_comb begin
    p3_way = 2'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (line_way_q[w]) begin
        p3_way = 2'(w);
      end
    end
  end

  // Loop 2. The carries come from explicit prefix trees so the loop doesn't
  // depend on how synthesis builds an adder.
  function automatic logic [31:0] prefix_and(input logic [31:0] bits);
    logic [31:0] result;
    result = bits;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int i = 31; i >= distance; i--) begin
        result[i] = result[i] & result[i - distance];
      end
    end
    return result;
  endfunction

  // Carries out of bits 31 and 30 of a + b + 1, from generate and propagate
  function automatic logic [1:0] top_carries(input logic [31:0] generate_bits,
                                             input logic [31:0] propagate_bits);
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    group_generate    = generate_bits;
    group_propagate   = propagate_bits;
    group_generate[0] = generate_bits[0] | propagate_bits[0];
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int i = 31; i >= distance; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
    return group_generate[31:30];
  endfunction

  // Next number from S. The received low word is the new low word, so only
  // the high word needs a carry or borrow, chosen by the sign of
  // packet_tag - S[31:0] and by whether that subtraction borrows. Bit 64 of
  // the result says whether an inbound number moves S.
  function automatic logic [64:0] next_number(input logic [63:0] seq,
                                              input logic [31:0] packet_tag,
                                              input logic        outbound);
    logic [31:0] low_ones;
    logic [30:0] high_ones;
    logic [30:0] high_zeros;
    logic [31:0] high_up;
    logic [31:0] high_down;
    logic [1:0]  low_carry;
    logic        negative;
    logic        borrow;
    logic [31:0] extended_high;
    low_ones   = prefix_and(seq[31:0]);
    high_ones  = 31'(prefix_and(seq[63:32]));
    high_zeros = 31'(prefix_and(~seq[63:32]));
    high_up    = seq[63:32] ^ {high_ones, 1'b1};
    high_down  = seq[63:32] ^ {high_zeros, 1'b1};
    low_carry  = top_carries(packet_tag & ~seq[31:0], ~(packet_tag ^ seq[31:0]));
    negative   = ~(packet_tag[31] ^ seq[31]) ^ low_carry[0];
    borrow     = !low_carry[1];
    if (!negative && borrow) begin
      extended_high = high_up;
    end else if (negative && !borrow) begin
      extended_high = high_down;
    end else begin
      extended_high = seq[63:32];
    end
    if (outbound) begin
      return {1'b1, low_ones[31] ? high_up : seq[63:32], seq[31:0] ^ {low_ones[30:0], 1'b1}};
    end
    return {!negative && (packet_tag != seq[31:0]), extended_high, packet_tag};
  endfunction

  // Both candidates are computed and the forward picks one at the end, so
  // the select's fanout doesn't sit in front of the carry trees.
  logic [64:0] from_write;
  logic [64:0] from_read;
  logic [64:0] chosen;

  assign from_write     = next_number(write_data_q, p3_op.packet_tag, p3_op.outbound);
  assign from_read      = next_number(hit_seq_q, p3_op.packet_tag, p3_op.outbound);
  assign chosen         = forward_q ? from_write : from_read;
  assign p3_seq_current = forward_q ? write_data_q : hit_seq_q;
  assign p3_seq_change  = chosen[64];

  always_comb begin
    if (p3_op.kind == OP_INSTALL) begin
      p3_result = hit_seq_q;
    end else begin
      p3_result = chosen[63:0];
    end
  end

  // P4
  always_ff @(posedge clk) begin
    p4_seq <= p3_result;
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      seq_single_way: assert ((line_way_q & (line_way_q - 1'b1)) == '0)
        else $error("sequence: P3 line selects two ways");
    end
  end

endmodule
