# SRAM clock pins back on the tree, then timing repair against the built tree

source $::env(DESIGN_DIR)/clock_tree.tcl
restore_sram_clocks
detailed_placement

# Port budgets now count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(DESIGN_DIR)/connect_supplies.tcl
