# Sites that new cells of the integration ECO must keep 3 um from: cell, x and y in um. In run
# int-eco-5 the route left M1 and M2 violations at the pins of these cells there, and a repair
# round that routed their nets again left the same ones (int-repair-5).
u_context_valid_rst.second_stage$_DFF_PN0_ 121.446 4.05
int_2_tie 121.446 4.59
int_2_first_inv 121.176 4.59
int_2_leg_cell0 120.906 4.59
int_3_tie 71.388 8.37
int_hold3 188.46 84.51
# Run int-eco-6 with the sites above avoided left one M1 spacing violation at the delay buffer's
# output, and its repair round the same (int-repair-6).
int_hold3 188.136 81.81
