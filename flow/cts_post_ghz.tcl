# Release 2.0's tree edits: release 1.5's, then the port registers once more for the 1 GHz bound

source $::env(DESIGN_DIR)/cts_post.tcl
source $::env(DESIGN_DIR)/reset_legs.tcl

# Port registers
# Sign-off holds a port register within 50 ps of the mean arrival at 1 GHz (5% of the period), against
# 55.55 ps at 900 MHz, so a register more than 38 ps from the mean moves again. That keeps the 10 ps
# that routing and extraction took at 900 MHz, and a few ps beside.
estimate_parasitics -placement
centre_port_registers 38.0 25.0 20.0

source $::env(DESIGN_DIR)/gate_flavour.tcl
detailed_placement
check_placement -verbose
source $::env(DESIGN_DIR)/connect_supplies.tcl
