// Context assembly in P4, output queue and the context register. A context
// goes straight from P4 into the context register when the queue is empty and
// the register is free or being taken, else it waits in the 8-entry queue.
// The credits in sac_lookup_in keep the queue from overflowing.
module sac_context_out
  import sac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         p4_dispatch,
  input  logic [2:0]   p4_status,
  input  op_t          p4_op,
  input  logic [127:0] p4_key,
  input  logic         p4_corrected,
  input  logic         p4_uncorrectable,
  input  logic [63:0]  p4_seq,
  input  logic [31:0]  p4_salt,
  input  logic [3:0]   p4_policy,
  input  logic         p4_direction,

  output logic         context_valid,
  input  logic         context_ready,
  output logic [287:0] context_data,

  output logic         context_taken,
  output logic         ev_context,
  output logic         ev_corrected,
  output logic         ev_failed,
  output logic         ev_malformed
);

  logic unused_op_fields;

  assign unused_op_fields = ^p4_op;

  // Assembly, with no SA fields for fill_error and malformed
  logic [2:0]   status;
  logic         fields_valid;
  logic [287:0] p4_context;

  always_comb begin
    if (p4_status != STATUS_OK) begin
      status = p4_status;
    end else if (p4_uncorrectable) begin
      status = STATUS_UNCORRECTABLE;
    end else if (p4_corrected) begin
      status = STATUS_CORRECTED;
    end else begin
      status = STATUS_OK;
    end
  end

  assign fields_valid = (p4_status == STATUS_OK);

  assign p4_context = {p4_op.packet_tag,
                       p4_op.sa,
                       status,
                       p4_policy & {4{fields_valid}},
                       p4_direction & fields_valid,
                       p4_salt & {32{fields_valid}},
                       p4_seq & {64{fields_valid}},
                       p4_key & {128{fields_valid}}};

  // Queue and context register control
  logic       ctx_valid_q;
  logic       register_free;
  logic       queue_empty;
  logic       load_from_queue;
  logic       load_from_p4;
  logic       push;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queue_count;

  assign context_taken   = ctx_valid_q && context_ready;
  assign register_free   = !ctx_valid_q || context_ready;
  assign queue_empty     = (queue_count == 4'd0);
  assign load_from_queue = register_free && !queue_empty;
  assign load_from_p4    = register_free && queue_empty && p4_dispatch;
  assign push            = p4_dispatch && !load_from_p4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid_q   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      ctx_valid_q <= load_from_queue || load_from_p4 || (ctx_valid_q && !context_ready);
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load_from_queue) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + (push ? 4'd1 : 4'd0) - (load_from_queue ? 4'd1 : 4'd0);
    end
  end

  // Queue entries, each behind its own clock gate
  logic [287:0] queue_data [OUT_QUEUE_DEPTH];

  for (genvar i = 0; i < OUT_QUEUE_DEPTH; i++) begin : gen_entry
    logic entry_clk;

    sac_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [287:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= p4_context;
    end

    assign queue_data[i] = entry_q;
  end

  // Context register
  logic         context_clk;
  logic [287:0] context_q;

  sac_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (load_from_queue || load_from_p4),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_q <= load_from_queue ? queue_data[read_pointer] : p4_context;
  end

  assign context_valid = ctx_valid_q && rst_n;
  assign context_data  = context_q;

  // Events at the handshake
  logic [2:0] taken_status;

  assign taken_status = context_q[231:229];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_context   <= 1'b0;
      ev_corrected <= 1'b0;
      ev_failed    <= 1'b0;
      ev_malformed <= 1'b0;
    end else begin
      ev_context   <= context_taken;
      ev_corrected <= context_taken && (taken_status == STATUS_CORRECTED);
      ev_failed    <= context_taken && (taken_status == STATUS_UNCORRECTABLE);
      ev_malformed <= context_taken && (taken_status == STATUS_MALFORMED);
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      out_queue_room: assert (!(push && (queue_count == 4'(OUT_QUEUE_DEPTH))))
        else $error("context output: queue overflow");
    end
  end

endmodule
