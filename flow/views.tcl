# Hand-off views of the final block, one corner a session
#
# With several corners loaded, write_timing_model gave the fast view the slow clock-to-output,
# which hides hold at the top, so make runs this once for each corner in CORNERS.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)

# The model must not carry the SDC's port driver in every arc, so the driver is left out here.
set ::timing_model_view 1
set ::clock_tree_built 1
source constraints/func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner $::env(VIEWS_DIR)/tamarack_sac_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tamarack_sac.lef
}
