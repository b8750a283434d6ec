# Release 2.0's repair against the global routes: a hold pass to 14 ps, then release 1.5's repair
#
# Release 1.5's repair leaves every endpoint 10 ps over its hold check on the global routes. In
# ghz4 routing and extraction took up to 6 ps of that: sign-off read +4.4 ps at FF (fill_data into
# tag_wdata_q), under the 6 ps kept in reserve, and the timing ECO's swaps found no slower twin for
# two endpoints at +2.1 ps in its own session. A hold pass to 14 ps, setup kept 15 ps clear, comes
# first, in the same state in which release 1.5's repair starts. After that repair, which ends with
# the supplies joined again, neither the parasitics estimate nor the incremental router would run
# once more (ghz5's first two global route stages: EST-0104, inconsistent parasitics state).

set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -setup_margin 15 -hold_margin 14 -verbose
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

source $::env(DESIGN_DIR)/grt_post.tcl
