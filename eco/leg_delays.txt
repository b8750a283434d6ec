# Delay cells (BUFx2, R flavour) in the reset leg of each output, sized at SS from the reset leg's
# earliest arrival against the output flop's leg (views-int12, the timing-model check's INFO lines):
# about one cell for each 25 ps of the mean of the rise and fall offsets
lookup_ready  1
context_valid 1
axi_arvalid   1
axi_rready    1
axi_awvalid   1
axi_wvalid    2
axi_bready    3
