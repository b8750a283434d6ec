# Gate-level form of eco/inject_double.patch on release 1.4's netlist, in the spare functions of
# eco/spare_mix.txt, read by flow/metal_fix.tcl
#
# A line is a gate: its name, its spare function, its inputs in the master's pin order, and
# optionally "to" and the design pins that move from their nets onto its output. An input is
# another gate, a design net, or a design pin (INSTANCE/PIN) standing for the net on it in
# release 1.4. The register flops give QN only, so their bits come inverted.

# Spare cells that no gate takes. The M2 wire of the clock leaf net
# clknet_1_1__leaf_u_tag_array.gen_row[54].row_clk crosses spare_51_xor2_0 along its Y pin; with
# that spare as differ_3 the router left one M2 short there after ten iterations (run fix-dev3).
avoid spare_51_xor2_0

# Refused write: command_write, index ERR_INJECT, DOUBLE, bit A equal to bit B
differ_0     xor2   u_ahb_regs.u_cdc.command_wdata[0]$_DFF_P_/QN  u_ahb_regs.u_cdc.command_wdata[8]$_DFF_P_/QN
differ_1     xor2   u_ahb_regs.u_cdc.command_wdata[1]$_DFF_P_/QN  u_ahb_regs.u_cdc.command_wdata[9]$_DFF_P_/QN
differ_2     xor2   u_ahb_regs.u_cdc.command_wdata[2]$_DFF_P_/QN  u_ahb_regs.u_cdc.command_wdata[10]$_DFF_P_/QN
differ_3     xor2   u_ahb_regs.u_cdc.command_wdata[3]$_DFF_P_/QN  u_ahb_regs.u_cdc.command_wdata[11]$_DFF_P_/QN
differ_4     xor2   u_ahb_regs.u_cdc.command_wdata[4]$_DFF_P_/QN  u_ahb_regs.u_cdc.command_wdata[12]$_DFF_P_/QN
differ_5     xor2   u_ahb_regs.u_cdc.command_wdata[5]$_DFF_P_/QN  u_ahb_regs.u_cdc.command_wdata[13]$_DFF_P_/QN
differ_6     xor2   u_ahb_regs.u_cdc.command_wdata[6]$_DFF_P_/QN  u_ahb_regs.u_cdc.command_wdata[14]$_DFF_P_/QN
same_01      nor2   differ_0  differ_1
same_23      nor2   differ_2  differ_3
same_45      nor2   differ_4  differ_5
double_6     nor2   differ_6  u_ahb_regs.u_cdc.command_wdata[17]$_DFF_P_/QN
differ_low   nand2  same_01  same_23
differ_high  nand2  same_45  double_6
double_same  nor2   differ_low  differ_high

# _073494_ decodes command_index != ERR_INJECT.
inject_write nor2   u_ahb_regs.u_cdc.command_write$_DFF_P_/QN  _073494_/Y
refused_n    aoi22  inject_write  double_same  _100409_/Y  _100409_/Y
refused      inv    refused_n  to place11550/A

# ID version 2: bits 1:0 load 2'b10 instead of 2'b01. _093773_ is high when an ID read loads the
# read data, and _093749_ when the fabric side is out of reset.
id_load_n    nand2  _093773_/Y  _093749_/Y
id_load      inv    id_load_n
id_old_0_n   inv    u_ahb_regs.ahb_hrdata[0]$_SDFFE_PN0P_/D
id_bit_0     nor2   id_old_0_n  id_load  to u_ahb_regs.ahb_hrdata[0]$_SDFFE_PN0P_/D
id_old_1_n   inv    u_ahb_regs.ahb_hrdata[1]$_SDFFE_PN0P_/D
id_bit_1     nand2  id_old_1_n  id_load_n  to u_ahb_regs.ahb_hrdata[1]$_SDFFE_PN0P_/D
