# Port hold against the global routes
#
# The stage times with 4_cts.sdc, whose at_mean_arrival reference pins were picked on placement
# parasitics. Reading the SDC again picks them on the global routes, as sign-off does on the
# extracted wires, and the hold repair then sees the port paths that sign-off will. Without it,
# a fresh session found 4 port endpoints below 0 at SS and 24 at FF after the stage's own repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_hold.rpt
estimate_parasitics -global_routing
