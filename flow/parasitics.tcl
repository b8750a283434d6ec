# Wire parasitics for placement-based estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far above M5, where the tree is routed.
set_wire_rc -clock -layer M5
