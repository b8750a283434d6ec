# Outputs whose driver stands far from the pin: a buffer (INT_DELAY_CELL) goes beside the pin.
# axi_rready's driver stands about 100 um from its pin (views-int12: the model's latest clock to
# output 5.7 to 6.3 ps earlier than flat timing, over the named 5 ps).
axi_rready
