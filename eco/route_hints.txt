# Held nets that the integration ECO routes again with its own: each was named in a violation
# of run int-eco-3 at the pins of a new cell.
_002284_
_011943_
net13845
net15101
clknet_leaf_17_u_context_out.context_clk
net18026
