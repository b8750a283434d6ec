// Two-flop synchronizer for a level that crosses clock domains
module sac_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;

  // The clear is synchronous like every other flop, so the synchronized reset
  // net is never used both ways. The scan script leaves u_sync_* unscanned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= '0;
      sync_out    <= '0;
    end else begin
      first_stage <= async_in;
      sync_out    <= first_stage;
    end
  end

endmodule
