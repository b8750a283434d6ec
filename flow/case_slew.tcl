# Slew of the nets that test_mode holds constant
#
# The functional constraints hold test_mode at 0, so the flow's repairs see no slew on the nets
# that it feeds, while sign-off holds their slew all the same (release 1.1's integration ECO met
# the same case on its set net). In ghz4, test_mode drove 14 pins across 50 um unbuffered and a
# NAND2x1 behind it 11 pins of the output gates: 25 pins over 320 ps at SS, the worst 447 ps
# (sign-off electrical). With the case analysis lifted, repair_design mends those nets alone, every
# other net dont_touch for it, to 30% under the limits as the global route stage does.

proc case_slew_repair {} {
    set block [ord::get_db_block]
    set port [$block findBTerm test_mode]
    if {$port eq "NULL"} { error "case slew: no port test_mode" }
    # The port's net and the nets that the cells on it drive
    set nets [list [$port getNet]]
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    set nets [lsort -unique $nets]
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact $nets $net] >= 0} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    set before [llength [$block getInsts]]
    unset_case_analysis [get_ports test_mode]
    estimate_parasitics -placement
    repair_design -slew_margin 30 -cap_margin 20
    set_case_analysis 0 [get_ports test_mode]
    foreach net $held { $net setDoNotTouch 0 }
    estimate_parasitics -placement
    puts "Case slew: [llength $nets] nets behind test_mode, [expr {[llength [$block getInsts]] - $before}] buffers"
}
case_slew_repair
