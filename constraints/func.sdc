# Tamarack-SAC functional mode (ps, fF)

# Core clock period (ps): release 2.0, the 1 GHz grade, sets CORE_PERIOD_PS to 1000 in its flow and
# its sign-off modes; without it the period is 1111, the 900 MHz grade of releases 1.0 to 1.5. The
# crossings' bounds and the reset's bound are one core period, and the idle scan pins' budgets half
# of one (Tamarack-SAC design plan, sections Timing margins and Speed grades).
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1111}]
set core_half_period [expr {$core_period / 2}]

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation. The flow sets flow_scan_free to leave scan enable
# live, so that placement and repair also see the shift paths and fix their hold.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The block's timing model is written without the driver, which it would otherwise add into
# every input arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Engine interfaces
set engine_inputs [get_ports {lookup_valid lookup_data[*] context_ready release_valid release_data[*]}]
set engine_outputs [get_ports {lookup_ready context_valid context_data[*] release_ready}]
set_input_delay {*}$core_outside -max 500 $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max 500 $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# AXI4 master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast
                           axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                            axi_arlock axi_arcache[*] axi_arprot[*] axi_arqos[*] axi_rready
                            axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
                            axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*]
                            axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$core_outside -max 445 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 445 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan pins
# Chains 0 to 14 run on clk_core and chain 15 on clk_fabric. The pins are idle in this mode,
# so they get half a period on each side.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $core_half_period $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_half_period $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
# Each reset enters a synchronizer that asserts asynchronously and releases on its own clock,
# so only the wire into its flops needs a bound, and hold against a clock is meaningless.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Clock-domain crossings
# The flow's scan swap rebuilds most of the registers named below, which leaves exceptions on them
# empty in the SDC that each stage writes, so the flow bounds whole clock pairs instead. Sign-off
# reads the register lists, and no path between the clocks outside them exists (run cons-query).
if {[info exists ::flow_scan_free]} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
} else {
    # The register block crosses with a four-phase request and acknowledge through 2-flop synchronizers,
    # with command, address and data held under the request and the response held under the acknowledge.
    # Only these registers get a bound, so any other path between the clocks is timed and reported.
    set request [get_cells {u_ahb_regs.u_cdc.request*}]
    set request_sync [get_cells {u_ahb_regs.u_cdc.u_sync_request.first_stage*}]
    set acknowledge [get_cells {u_ahb_regs.u_cdc.acknowledge*}]
    set acknowledge_sync [get_cells {u_ahb_regs.u_cdc.u_sync_acknowledge.first_stage*}]
    set held_command [get_cells {u_ahb_regs.u_cdc.held_*}]
    set command [get_cells {u_ahb_regs.u_cdc.command_write* u_ahb_regs.u_cdc.command_index* u_ahb_regs.u_cdc.command_wdata*}]
    set response [get_cells {u_ahb_regs.u_cdc.response_*}]
    set ahb_response [get_cells {u_ahb_regs.ahb_hrdata* u_ahb_regs.ahb_hresp* u_ahb_regs.ahb_state* u_ahb_regs.hreadyout_q*}]

    # A synchronizer's first stage may go metastable, so its input gets one core period and no hold check.
    set_max_delay $core_period -ignore_clock_latency -from $request -to $request_sync
    set_false_path -hold -from $request -to $request_sync
    set_max_delay $core_period -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
    set_false_path -hold -from $acknowledge -to $acknowledge_sync

    # Held command and response are stable for at least two cycles of the receiving clock when sampled.
    # One core period keeps them ahead of the synchronized request or acknowledge, and hold does not apply.
    set_max_delay $core_period -ignore_clock_latency -from $held_command -to $command
    set_false_path -hold -from $held_command -to $command
    set_max_delay $core_period -ignore_clock_latency -from $response -to $ahb_response
    set_false_path -hold -from $response -to $ahb_response
}
