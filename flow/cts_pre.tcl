# SRAM clock pins off their nets before the tree is built

source $::env(DESIGN_DIR)/clock_tree.tcl
set_aside_sram_clocks
