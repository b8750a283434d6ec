# Scan chains by location: 15 on clk_core and 1 on clk_fabric, balanced within each clock.
# SDFH has only QN, so every stage inverts. The chains go to scan_chains.txt for the flush
# simulation.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_counts {clk_core 15 clk_fabric 1}

# Scan flops by clock
set domains [dict create]
set seen [dict create]
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $seen [$inst getName]]} {
            utl::error FLW 940 "[$inst getName] is clocked by more than one clock"
        }
        dict set seen [$inst getName] 1
        dict lappend domains [get_name $clock] $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
        utl::error FLW 941 "scan flop [$inst getName] has no clock"
    }
}

# The net on the core side of a port, past the port buffer if there is one
proc core_side {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} { return [$pin getNet] }
            }
        }
    }
    return $net
}

# The pin that drives a scan output port: the port buffer's input, or the port itself
proc port_driver {bterm} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} { return $pin }
                }
            }
        }
    }
    return $bterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ordering
# Each clock's flops are cut into vertical slices of equal count, one chain a slice. A chain runs
# down the west half of its slice and back up the east half in rows of 2.16 um, so both ends lie
# near the scan pins on the north edge.
set band [expr {round(2.16 * $dbu)}]
set chains {}
dict for {clock count} $chain_counts {
    if {![dict exists $domains $clock]} {
        utl::error FLW 942 "no scan flop on $clock"
    }
    set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] { list $inst {*}[centre $inst] }]]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set slice [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $slice] / 2}]
        set order {}
        foreach part [list [lrange $slice 0 [expr {$half - 1}]] [lrange $slice $half end]] direction {down up} {
            set keyed {}
            foreach entry $part {
                lassign $entry inst x y
                set row [expr {$y / $band}]
                set along [expr {$row % 2 ? -$x : $x}]
                lappend keyed [list $inst $row $along]
            }
            set keyed [lsort -integer -index 2 $keyed]
            set keyed [lsort -integer -index 1 -[expr {$direction eq "down" ? "decreasing" : "increasing"}] $keyed]
            lappend order {*}[lmap entry $keyed { lindex $entry 0 }]
        }
        lappend chains [list $clock $order]
    }
}

# Stitching
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out by netlist name"
set index 0
foreach chain $chains {
    lassign $chain clock order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [core_side $scan_in]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan outputs low. The tie cell goes once nothing else reads it.
    set driver [port_driver $scan_out]
    set old [$driver getNet]
    $driver disconnect
    $driver connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
        }
        if {$loads == 0} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $old
        }
    }

    puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $order]"
    foreach inst $order {
        puts $report "  [string map {\\\[ \[ \\\] \]} [$inst getName]]"
    }
    puts "Scan chain $index: $clock, [llength $order] flops"
    incr index
}
close $report

source $::env(DESIGN_DIR)/connect_supplies.tcl
