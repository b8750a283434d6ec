# Release 2.0's tree edits: release 1.5's, with the scan-out paths cut off shared repeaters first,
# then the slew of the nets behind test_mode, the reset legs, buffers beside the pins of long output
# nets, and the port registers once more for the 1 GHz bound

source $::env(DESIGN_DIR)/scan_out_cut.tcl
source $::env(DESIGN_DIR)/cts_post.tcl
source $::env(DESIGN_DIR)/clock_tree_ghz.tcl
foreach net [[ord::get_db_block] getNets] {
    if {[string match scan_out_cut_* [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
source $::env(DESIGN_DIR)/case_slew.tcl
source $::env(DESIGN_DIR)/reset_legs.tcl
source $::env(DESIGN_DIR)/port_buffers.tcl

# Port registers
# Sign-off holds a port register within 50 ps of the mean arrival at 1 GHz (5% of the period), against
# 55.55 ps at 900 MHz. With registers moved beyond 38 ps within 20 um, 21 stayed over 38 ps (up to
# 46.3) and after routing 5 of 888 were over 50 ps at SS (ghz4: 50.3 ps). A register beyond 34 ps
# now moves, to a leaf within 30 um.
estimate_parasitics -placement
centre_port_registers 34.0 25.0 30.0

# A branch with no leaf near the mean delays its early port registers by a buffer stage instead (ghz
# at ddfd46e: 335 registers of the fill engine's write-back branch stayed 34 to 47.6 ps early). Every
# port register still earlier than 28 ps goes behind a buffer, at most 6 registers within 10 um a
# buffer, in up to 3 passes: in rel22 a register left at -35.2 ps after the tree ended at -50.7 ps at
# sign-off, so the early side keeps 6 ps more than the 16 ps allowance for routing.
delay_early_port_registers 28.0 BUFx2_ASAP7_75t_R 6 10.0 3
report_port_registers 5

source $::env(DESIGN_DIR)/gate_flavour.tcl
detailed_placement
check_placement -verbose
source $::env(DESIGN_DIR)/connect_supplies.tcl
