# Tamarack-SAC release 1.4: the spare cells on the routed database of release 1.3, the base layers on
# which later releases change only metal and vias
include = ["signoff/tamarack_sac.limits.toml", "signoff/tamarack_sac_releases.toml"]
design = "build/eco/design.json"

[vars]
variant = "base-spare"
# The routed and signed-off database of release 1.3
released = "base-integration"

# The reference of equiv is release 1.3's, since the spare cells add no function.
[files]
synth = "build/flow/results/asap7/tamarack_sac/$variant/1_2_synth_eco.v"
odb = "build/flow/results/asap7/tamarack_sac/$variant/6_final.odb"
gds = "build/flow/results/asap7/tamarack_sac/$variant/6_final.gds"

# Everything of release 1.3 stays: the spare cells, their tie nets and the fillers that fill the
# gaps beside them carry the prefix spare_. The three named nets are held nets that a spare flop
# sent back to the router: no flop site clear of held shapes on M2 lies within reach of some
# standard cells in the dense logic of the south band and south of the centre memories, so
# spare_9_sdff_0 (_009685_) and spare_29_sdff_0 (_041379_, _052243_) take the sites with the fewest
# held nets in their way (Tamarack-SAC design plan, Spare cells). eco/frozen_except.py holds this
# list to the spare stage's own record.
[frozen]
start = "build/flow/results/asap7/tamarack_sac/$released/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
except = ["spare_*", "_009685_", "_041379_", "_052243_"]
reason = "release 1.4 adds the spare groups and their tie nets in free sites, removes the fillers under them, fills the gaps beside them again, and routes only the tie nets and the three held nets that lie across the pins of spare_9_sdff_0 and spare_29_sdff_0, for which no clear flop site lay within reach"

[power]
workload = "test=workload"
