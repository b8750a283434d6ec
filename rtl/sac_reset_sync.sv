// Reset synchronizer: asynchronous assertion, release after two clock edges
module sac_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Asynchronous reset maps these two flops to DFFASRHQNx1_ASAP7_75t_R
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan test drives the reset straight from the port
  assign rst_n = test_mode ? async_rst_n : second_stage;

endmodule
