# Scan-out paths cut off shared repeaters before the scan reorder
#
# The scan reorder (flow/scan_reorder.tcl) walks back from each scan_out port through buffers and
# inverters to the pin that the chain's old tail drives, and joins that pin to the new tail. Where
# a repeater on that walk also drives logic, the walk passes it and the join moves the logic too:
# in ghz4 the port's repeater wire16361 also fed two gates of the miss table's entry 7, which then
# read u_pipeline.p4_dispatch in place of entry_count[7][2] (sign-off equiv: 15 registers; gatesim:
# 6 runs). Here the walk stops at the first net that has any other sink, and the path's pin on that
# net moves to a net of its own with no driver, where the reorder's walk then stops and joins it.

proc scan_out_cut {} {
    set block [ord::get_db_block]
    set cuts 0
    foreach bterm [$block getBTerms] {
        if {![string match "scan_out*" [$bterm getName]]} continue
        set pin $bterm
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            # Sinks of the net: its ports and its input pins, the path's own pin among them
            set others -1
            incr others [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr others }
            }
            if {$others > 0} {
                set cut [odb::dbNet_create $block "scan_out_cut_$cuts"]
                $pin disconnect
                $pin connect $cut
                puts "Scan-out cut: [$bterm getName] left [$net getName], which drives $others other sinks"
                incr cuts
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
            set pin [[$driver getInst] findITerm A]
            set net [$pin getNet]
        }
    }
    puts "Scan-out cut: $cuts paths cut off shared nets"
}
scan_out_cut
