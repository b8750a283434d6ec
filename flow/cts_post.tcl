# Clock tree edits and scan reorder, then timing repair against the built tree

source $::env(DESIGN_DIR)/clock_tree.tcl

# Tree edits
restore_sram_clocks
split_far_sinks 30.0
centre_leaf_buffers
detailed_placement
estimate_parasitics -placement
# A register moves only to a nearby leaf. Moves of up to 68 um gave clock pins of 142 ps slew
# at TT on the routed design (run passbr).
centre_port_registers 45.0 25.0 20.0

# Scan chains by clock arrival
estimate_parasitics -placement
source $::env(DESIGN_DIR)/scan_reorder.tcl

# Port budgets now count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# The reordered chains cross whole branches of the tree, and some of their wires need buffers.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(DESIGN_DIR)/connect_supplies.tcl
