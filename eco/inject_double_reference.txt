# Where the ports of eco/inject_double_reference.v join release 1.4's equivalence reference, read by
# eco/reference_fix.py: "input PORT INSTANCE/PIN" takes the net on that pin, "input PORT NET" a net,
# and "between OUTPUT INPUT INSTANCE/PIN" puts the module between that pin and its net.
input command_write_n          u_ahb_regs.u_cdc.command_write$_DFF_P_/QN
input command_index_n[0]       u_ahb_regs.u_cdc.command_index[0]$_DFF_P_/QN
input command_index_n[1]       u_ahb_regs.u_cdc.command_index[1]$_DFF_P_/QN
input command_index_n[2]       u_ahb_regs.u_cdc.command_index[2]$_DFF_P_/QN
input command_index_n[3]       u_ahb_regs.u_cdc.command_index[3]$_DFF_P_/QN
input command_index_n[4]       u_ahb_regs.u_cdc.command_index[4]$_DFF_P_/QN
input command_wdata_n[0]       u_ahb_regs.u_cdc.command_wdata[0]$_DFF_P_/QN
input command_wdata_n[1]       u_ahb_regs.u_cdc.command_wdata[1]$_DFF_P_/QN
input command_wdata_n[2]       u_ahb_regs.u_cdc.command_wdata[2]$_DFF_P_/QN
input command_wdata_n[3]       u_ahb_regs.u_cdc.command_wdata[3]$_DFF_P_/QN
input command_wdata_n[4]       u_ahb_regs.u_cdc.command_wdata[4]$_DFF_P_/QN
input command_wdata_n[5]       u_ahb_regs.u_cdc.command_wdata[5]$_DFF_P_/QN
input command_wdata_n[6]       u_ahb_regs.u_cdc.command_wdata[6]$_DFF_P_/QN
input command_wdata_n[7]       u_ahb_regs.u_cdc.command_wdata[7]$_DFF_P_/QN
input command_wdata_n[8]       u_ahb_regs.u_cdc.command_wdata[8]$_DFF_P_/QN
input command_wdata_n[9]       u_ahb_regs.u_cdc.command_wdata[9]$_DFF_P_/QN
input command_wdata_n[10]       u_ahb_regs.u_cdc.command_wdata[10]$_DFF_P_/QN
input command_wdata_n[11]       u_ahb_regs.u_cdc.command_wdata[11]$_DFF_P_/QN
input command_wdata_n[12]       u_ahb_regs.u_cdc.command_wdata[12]$_DFF_P_/QN
input command_wdata_n[13]       u_ahb_regs.u_cdc.command_wdata[13]$_DFF_P_/QN
input command_wdata_n[14]       u_ahb_regs.u_cdc.command_wdata[14]$_DFF_P_/QN
input command_wdata_n[15]       u_ahb_regs.u_cdc.command_wdata[15]$_DFF_P_/QN
input command_wdata_n[16]       u_ahb_regs.u_cdc.command_wdata[16]$_DFF_P_/QN
input command_wdata_n[17]       u_ahb_regs.u_cdc.command_wdata[17]$_DFF_P_/QN
input id_read                  _093773_/Y
input fabric_rst_n             _093749_/Y
between command_error command_error_old                   u_ahb_regs.command_error
between hrdata_next[0] hrdata_next_old[0]                 u_ahb_regs.ahb_hrdata[0]$_SDFFE_PN0P_/D
between hrdata_next[1] hrdata_next_old[1]                 u_ahb_regs.ahb_hrdata[1]$_SDFFE_PN0P_/D
