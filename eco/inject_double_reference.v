// Release 1.5's change (eco/inject_double.patch) on the registers and ports of release 1.4's
// equivalence reference, synthesized on its own and spliced into that netlist by
// eco/reference_fix.py. The register flops give QN only, so their bits come in inverted.
module inject_double_reference (
  input  logic        command_write_n,
  input  logic [4:0]  command_index_n,
  input  logic [17:0] command_wdata_n,
  input  logic        command_error_old,
  input  logic        idle_n,
  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hready,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [11:0] ahb_haddr,
  input  logic        test_mode,
  input  logic        rst_fabric_n,
  input  logic        reset_second_stage_n,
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
  logic fabric_rst_n;
  logic id_load;

  assign fabric_rst_n = test_mode ? rst_fabric_n : !reset_second_stage_n;
  assign id_load      = fabric_rst_n && !idle_n && ahb_hsel && ahb_htrans[1] && ahb_hready && !ahb_hwrite &&
                        (ahb_hsize == 3'd2) && (ahb_haddr == 12'd0);
  assign hrdata_next  = id_load ? 2'b10 : hrdata_next_old;

endmodule
