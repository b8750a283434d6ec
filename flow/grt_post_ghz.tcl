# Release 2.0's repair against the global routes: release 1.5's, then hold once more
#
# Release 1.5's repair leaves every endpoint 10 ps over its hold check on the global routes. In
# ghz4 routing and extraction took up to 6 ps of that: sign-off read +4.4 ps at FF (fill_data into
# tag_wdata_q), under the 6 ps kept in reserve, and the timing ECO's swaps found no slower twin for
# two endpoints at +2.1 ps in its own session. A second pass takes hold to 14 ps here, setup kept
# 15 ps clear as in the first.

source $::env(DESIGN_DIR)/grt_post.tcl
# Release 1.5's repair ends with the supplies joined again, after which the incremental router
# refused to start (ghz5's first start: EST-0104, inconsistent parasitics state), so the
# parasitics are estimated once more first, as before each of that repair's passes. Should the
# router still refuse, nothing has changed yet: the pass is skipped with a warning that the run
# record reads, and the timing ECO's swaps carry the reserve alone.
estimate_parasitics -global_routing
if {[catch {global_route -start_incremental} message]} {
    utl::warn FLW 970 "second hold pass not run: the incremental global route did not start ($message)"
} else {
    repair_timing -hold -setup_margin 15 -hold_margin 14 -verbose
    detailed_placement -max_displacement {60 60}
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
    estimate_parasitics -global_routing
    check_placement -verbose
    source $::env(DESIGN_DIR)/connect_supplies.tcl
}
