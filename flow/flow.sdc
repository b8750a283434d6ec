# Functional constraints for the flow, with scan enable left free

set ::flow_scan_free 1
source constraints/func.sdc

# Scan enable gets half a core period, so that placement and repair also see the shift
# paths through SI and fix their hold.
set_input_delay {*}$core_outside -max 555 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
