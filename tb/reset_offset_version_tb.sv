// Top of the reset offset run (tb/reset_offset_tb.sv, unchanged) for a block whose ID register carries
// another version than 1: +version=N sets the version that the bench expects in the ID register, as
// +version does for the main bench. Release 2.0 reads version 2 (Tamarack-SAC interface
// specification, section Registers).
`timescale 1ns/1ps

module reset_offset_version_tb;

  reset_offset_tb bench ();

  initial begin
    int version;
    if ($value$plusargs("version=%d", version))
      bench.block_version = version;
  end

endmodule
