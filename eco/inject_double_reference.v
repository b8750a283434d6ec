// Release 1.5's change (eco/inject_double.patch) on the registers and nets of release 1.4's
// equivalence reference, synthesized on its own and spliced into that netlist by
// eco/reference_fix.py. The register flops give QN only, so their bits come in inverted. The ID
// read takes the reference's own decode of an ID read that loads the read data, since the
// registers of the recoded AHB state machine also hold codes that no run reaches.
module inject_double_reference (
  input  logic        command_write_n,
  input  logic [4:0]  command_index_n,
  input  logic [17:0] command_wdata_n,
  input  logic        command_error_old,
  input  logic        id_read,
  input  logic        fabric_rst_n,
  input  logic [1:0]  hrdata_next_old,
  output logic        command_error,
  output logic [1:0]  hrdata_next
);

  logic [17:0] wdata;
  logic        inject_refused;

  // Refused DOUBLE write to ERR_INJECT
  assign wdata          = ~command_wdata_n;
  assign inject_refused = !command_write_n && (~command_index_n == 5'd9) && wdata[17] &&
                          (wdata[6:0] == wdata[14:8]);
  assign command_error  = command_error_old || inject_refused;

  // ID version 2: an ID read loads 2'b10 into bits 1:0 instead of 2'b01
  assign hrdata_next = (id_read && fabric_rst_n) ? 2'b10 : hrdata_next_old;

endmodule
