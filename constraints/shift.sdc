# Tamarack-SAC scan shift mode (ps, fF)

# Core clock period (ps): release 2.0 sets CORE_PERIOD_PS to 1000 in its flow and sign-off modes,
# and without it the period is 1111. Shift runs both clocks at 10 ns, and only the crossings' bounds
# follow the core period, as in functional mode.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1111}]
set core_half_period [expr {$core_period / 2}]

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins and resets
# Shift holds scan enable and test mode high, so every scan flop takes its scan input
# and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# Test mode takes each domain's reset straight from its port, and the tester holds both
# released while the chains shift.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_fabric_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Scan pins
# The scan pins reach the chip's test ports through pad and top-level routing that is not laid out yet.
# We give that outside path 4 ns of the 10 ns shift cycle on each side, which leaves the chain ends 2 ns.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# Functional ports
# The functional interfaces are quiet during shift. They keep their functional budgets so that
# every port still has a clock and a delay.
set core_inputs [get_ports {lookup_valid lookup_data[*] context_ready release_valid release_data[*]
    axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_awready axi_wready
    axi_bvalid axi_bid[*] axi_bresp[*]}]
set core_outputs [get_ports {lookup_ready context_valid context_data[*] release_ready axi_arvalid axi_arid[*]
    axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arlock axi_arcache[*] axi_arprot[*]
    axi_arqos[*] axi_rready axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
    axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast
    axi_bready}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Clock-domain crossings
# No chain mixes the clocks. The register block's crossing paths are still timed in this mode, because
# the scan flops keep their D checks with scan enable high, so they take the same bound as in functional
# mode, on the same registers and without hold. Any other path between the clocks is timed.
set request [get_cells {u_ahb_regs.u_cdc.request*}]
set request_sync [get_cells {u_ahb_regs.u_cdc.u_sync_request.first_stage*}]
set acknowledge [get_cells {u_ahb_regs.u_cdc.acknowledge*}]
set acknowledge_sync [get_cells {u_ahb_regs.u_cdc.u_sync_acknowledge.first_stage*}]
set held_command [get_cells {u_ahb_regs.u_cdc.held_*}]
set command [get_cells {u_ahb_regs.u_cdc.command_write* u_ahb_regs.u_cdc.command_index* u_ahb_regs.u_cdc.command_wdata*}]
set response [get_cells {u_ahb_regs.u_cdc.response_*}]
set ahb_response [get_cells {u_ahb_regs.ahb_hrdata* u_ahb_regs.ahb_hresp* u_ahb_regs.ahb_state* u_ahb_regs.hreadyout_q*}]

# A synchronizer's first stage may go metastable, so its input gets a bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
set_max_delay $core_period -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Held command and response are stable when sampled, so they take the same bound without hold.
set_max_delay $core_period -ignore_clock_latency -from $held_command -to $command
set_false_path -hold -from $held_command -to $command
set_max_delay $core_period -ignore_clock_latency -from $response -to $ahb_response
set_false_path -hold -from $response -to $ahb_response
