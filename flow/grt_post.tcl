# Repair against the global routes
#
# The flow's own repair in this stage is skipped (SKIP_INCREMENTAL_REPAIR), since it legalizes
# within 27 um. Buffers that repair_design puts on the long reordered scan wires can land over the
# macro columns, up to 47 um from the nearest row, and one such buffer stopped the stage with
# DPL-0036. The SDC is read again first, so that the at_mean_arrival reference pins are chosen on
# the global routes, as sign-off chooses them on the extracted wires.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -global_routing

# Slew and capacitance
global_route -start_incremental
repair_design_helper
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# Setup, then hold
global_route -start_incremental
repair_timing_helper
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose
source $::env(DESIGN_DIR)/connect_supplies.tcl
