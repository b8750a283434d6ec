// Event counters of the register map, 32 bits each, wrapping, cleared by a write
module sac_counters #(
  parameter int COUNTERS = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [COUNTERS-1:0]       event_pulse,
  input  logic [COUNTERS-1:0]       clear,
  output logic [COUNTERS-1:0][31:0] count
);

  // Events come from every unit of the core, so they are registered here first
  logic [COUNTERS-1:0] event_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= event_pulse;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic        counter_clk;
    logic [31:0] value;

    sac_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (event_seen[i] || clear[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // The gate opens only for an event, a clear or the reset, so every gated
    // edge counts. A clear wins over an event in the same cycle.
    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear[i]) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

endmodule
