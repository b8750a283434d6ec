# The spare group of release 1.4, read by flow/spare_cells.tcl and scripts/check_spares.py: function
# (the instance name's part), master, count in a group, and the tie cell that drives its inputs.
# The logic is in SLVT, the flavour of the design's fast logic. The flop is the design's own scan
# flop, SDFHx1 in LVT, and the tie cells are the design's own, in LVT; the plan (section Spare
# cells) gives the reasons.
sdff  SDFHx1_ASAP7_75t_L    1 low
inv   INVx1_ASAP7_75t_SL    2 low
buf   BUFx2_ASAP7_75t_SL    1 low
nand2 NAND2x1_ASAP7_75t_SL  2 high
nor2  NOR2x1_ASAP7_75t_SL   2 low
xor2  XOR2x2_ASAP7_75t_SL   1 low
aoi22 AOI22x1_ASAP7_75t_SL  1 low
oai22 OAI22x1_ASAP7_75t_SL  1 high
tielo TIELOx1_ASAP7_75t_L   1 -
tiehi TIEHIx1_ASAP7_75t_L   1 -
