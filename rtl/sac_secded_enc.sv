// SEC-DED (137,128) check bits, Hamming bits in 7:0 and overall parity in bit 8
module sac_secded_enc (
  input  logic [127:0] data,
  output logic [8:0]   check
);

  // Data bit j sits at the j-th Hamming position that is not a power of two,
  // counting from 3, so the 128 bits fill positions 3 to 136.
  function automatic logic [127:0] column_mask(input logic [2:0] check_bit);
    logic [127:0] mask;
    int unsigned  j;
    mask = '0;
    j    = 0;
    for (int unsigned position = 3; position <= 136; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[j] = ((position >> check_bit) & 1) != 0;
        j++;
      end
    end
    return mask;
  endfunction

  logic [7:0] hamming;

  for (genvar i = 0; i < 8; i++) begin : gen_check
    assign hamming[i] = ^(data & column_mask(3'(i)));
  end

  assign check = {(^data) ^ (^hamming), hamming};

endmodule
