# Delay cells (BUFx2, R flavour) in the reset leg of each output at the 1 GHz grade, sized at SS from
# the reset leg's earliest arrival against the output flop's leg in the timing-model check of rel25
# (built with the 900 MHz grade's cells), about one cell for each 25 ps of the mean of the rise and
# fall offsets: lookup_ready -58 ps with 1 cell, release_ready -89 ps with none, axi_wvalid +33 ps
# with 2, axi_bready +109 ps with 3. axi_bready and ahb_hreadyout take none, their reset legs being
# later than their flop legs without them.
lookup_ready  3
release_ready 4
context_valid 1
axi_arvalid   1
axi_rready    1
axi_awvalid   1
axi_wvalid    1
