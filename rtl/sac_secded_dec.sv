// SEC-DED (137,128) check, syndrome in P3 and correction in P4
module sac_secded_dec (
  input  logic         clk,
  input  logic [127:0] p3_data,
  input  logic [8:0]   p3_check,
  output logic [127:0] p4_data,
  output logic         p4_corrected,
  output logic         p4_uncorrectable
);

  function automatic logic [7:0] data_position(input int unsigned bit_index);
    logic [7:0]  found;
    int unsigned j;
    found = '0;
    j     = 0;
    for (int unsigned position = 3; position <= 136; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (j == bit_index) begin
          found = 8'(position);
        end
        j++;
      end
    end
    return found;
  endfunction

  // P3 syndrome
  logic [8:0] recomputed;
  logic [7:0] syndrome;
  logic       parity_error;

  sac_secded_enc u_enc (
    .data  (p3_data),
    .check (recomputed)
  );

  assign syndrome     = p3_check[7:0] ^ recomputed[7:0];
  assign parity_error = p3_check[8] ^ recomputed[8] ^ (^syndrome);

  logic [127:0] data_q;
  logic [7:0]   syndrome_q;
  logic         parity_error_q;

  always_ff @(posedge clk) begin
    data_q         <= p3_data;
    syndrome_q     <= syndrome;
    parity_error_q <= parity_error;
  end

  // P4 correction. An odd error count with a syndrome beyond position 136
  // is at least three errors and reported as uncorrectable.
  logic [127:0] flip;
  logic         syndrome_in_range;

  for (genvar j = 0; j < 128; j++) begin : gen_flip
    assign flip[j] = parity_error_q && (syndrome_q == data_position(j));
  end

  assign syndrome_in_range = (syndrome_q <= 8'd136);
  assign p4_data           = data_q ^ flip;
  assign p4_corrected      = parity_error_q && syndrome_in_range;
  assign p4_uncorrectable  = parity_error_q ? !syndrome_in_range : (syndrome_q != 8'd0);

endmodule
