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
# The far pins of large nets read as little as three quarters of their extracted slew (record
# "Wire parasitics of the estimates against sign-off's extraction"), so the repair works to 30%
# under the limits.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20 -verbose
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# Setup, then hold
# A blanket hold margin of 20 ps put 8,808 endpoints under repair and stalled at 12.6 ps after
# 1,163 buffers (run grt-base20), so the margin is 10 ps, which covers the estimate's error on
# ordinary endpoints. The SRAM inputs read more hold here than on the extracted wires, 25.7 ps at
# the 99th percentile and 38 ps at worst, with their typical-only model under twice the cells'
# derate. For this repair their clock pins carry 32 ps of hold uncertainty in place of the
# constraints' 8 ps, which with the margin covers that percentile, and the ECO stage takes the tail.
# At 20 ps, and with a fanout limit of 40, the repair took 325 buffers, against 150 without either
# (runs exp1 and base).
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock==1"]
set_clock_uncertainty -hold 32 $sram_clock_pins
global_route -start_incremental
repair_timing -setup_margin 15 -hold_margin 10 -repair_tns 100 -verbose
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
set_clock_uncertainty -hold 8 $sram_clock_pins
estimate_parasitics -global_routing

# Slew again
# Timing repair does not look at slew, and in run base it left net11644, which the first pass had
# mended, 56 ps over the limit on the extracted wires.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20 -verbose
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt
estimate_parasitics -global_routing
check_placement -verbose
source $::env(DESIGN_DIR)/connect_supplies.tcl
