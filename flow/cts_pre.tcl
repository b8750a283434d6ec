# SRAM clock pins come off their clock nets before the tree is built
#
# The tree builder puts macros on a tree of their own, which clocked them well ahead of the
# registers. The pins go back onto the register tree in cts_post.tcl.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins set aside"
