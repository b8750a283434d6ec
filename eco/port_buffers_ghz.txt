# Outputs of the 1 GHz grade that get a buffer beside their pin (flow/port_buffers.tcl). axi_bready's
# pin stands 115 um from its driver (rel25: a BUFx16f repeater at x = 157 um, the pin at 271.5 um),
# and the timing model read its latest clock to output 8.5 to 9.3 ps earlier than flat timing, over
# the named 5 ps, at SS, TT and FF.
axi_bready
