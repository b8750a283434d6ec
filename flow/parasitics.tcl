# Wire parasitics for placement and global-route estimates
#
# The per-layer fit to sign-off's extraction (record "Wire parasitics of the estimates against
# sign-off's extraction") matched each layer's total R and C, but it read the high-fanout trees to
# the key memories' write data 87 ps better than extraction (run rel2: +25.1 ps estimated, -62.0 ps
# extracted at SS), so the flow keeps the platform's values, whose higher capacitance covers that.
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far above M5, where the tree trunks are routed.
set_wire_rc -clock -layer M5
