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
# The margins cover the step from global-route estimates to extracted wires. Without them the
# sign-off run of passbr found 26 pins over the 320 ps slew limit, on long scan wires.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# Setup, then hold
# On passbr the extracted wires left setup 11 ps and hold 4 ps short of the global-route figures,
# so the setup margin here is larger than in the earlier stages. A hold margin of 20 ps put 8,808
# endpoints under repair, and after 1,000 buffers the worst stood still at 12.6 ps (run base,
# stopped); at 10 ps the few endpoints left short on extracted wires go to the ECO stage, which
# repairs on sign-off's own parasitics.
global_route -start_incremental
repair_timing -setup_margin 15 -hold_margin 10 -repair_tns 100 -verbose
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose
source $::env(DESIGN_DIR)/connect_supplies.tcl
