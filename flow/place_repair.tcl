# Setup repair on the legal placement, then the supplies of the new cells. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
source $::env(DESIGN_DIR)/connect_supplies.tcl
