// Release port and the register that feeds the pin-table decrement
module sac_release_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_done,

  input  logic        release_valid,
  output logic        release_ready,
  input  logic [23:0] release_data,

  output logic        release_q_valid,
  output logic [23:0] release_q_sa,
  input  logic        release_hit,

  output logic        ev_release,
  output logic        ev_stray
);

  logic ready_q;
  logic accept;

  assign release_ready = ready_q && rst_n;
  assign accept        = release_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q         <= 1'b0;
      release_q_valid <= 1'b0;
      ev_release      <= 1'b0;
      ev_stray        <= 1'b0;
    end else begin
      ready_q         <= sweep_done;
      release_q_valid <= accept;
      ev_release      <= accept;
      ev_stray        <= release_q_valid && !release_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      release_q_sa <= release_data;
    end
  end

endmodule
