# Clock gates on missing enables take the SLVT twin
#
# Synthesis instantiates every clock gate as ICGx1 in R flavour, and the flow's repairs never swap
# it (ICG* is dont_use, and a gating check's end is no cell that repair sizes). A gate sits high in
# the tree, ahead of its registers, so an enable from a port or a far register has little time,
# and the SLVT twin's setup time is 23 ps shorter at SS (34 against 57 ps). A gate whose enable has
# less than GATE_SLACK_PS of setup slack takes it; its registers' clock arrives a few ps earlier.

set gate_twin [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
if {$gate_twin eq "NULL"} { error "clock gates: no master ICGx1_ASAP7_75t_SL" }
set gate_swaps 0
foreach gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] {
    set paths [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay max]
    if {[llength $paths] == 0} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$slack >= $::env(GATE_SLACK_PS)} continue
    [sta::sta_to_db_inst $gate] swapMaster $gate_twin
    incr gate_swaps
    puts "clock gates: [get_full_name $gate] to SLVT, enable slack [format %.1f $slack] ps"
}
puts "clock gates: $gate_swaps gates to SLVT"
