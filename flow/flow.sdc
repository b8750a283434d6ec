# Functional constraints for the flow, with scan enable left free

set ::flow_scan_free 1
source constraints/func.sdc

# Scan enable is left free so that placement and repair see the shift paths through SI and
# fix their hold. It only has to settle within a 10 ns shift cycle, so its setup budget is
# zero. With half a period, the path to the fabric flops' SE pins counted the core tree's
# latency against the crossing's set_max_delay and held setup repair at -286 ps.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
