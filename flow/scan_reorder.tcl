# Scan chains restitched in clock tree order once the tree is built

set block [ord::get_db_block]
set chain_counts {clk_core 15 clk_fabric 1}

# A branch within this many ps of the latest is taken by distance.
set ::scan_tolerance 5.0
# Chain ends become port registers, so each must arrive within this many ps of the register mean
# at the slow corner, which keeps it clear of the 55.5 ps sign-off window.
set end_window 35.0

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register means first, which also builds the timing graph that pin_arrival reads
set means [dict create]
dict for {clock count} $chain_counts {
    dict set means $clock [register_mean $clock]
}

# Clock tree as nets: the buffers and gates below each net, and the scan flops on it.
# The flow sources this file inside a procedure, so what the procedures share is global.
set ::scan_below [dict create]
set ::scan_flops_on [dict create]
set ::scan_arrival [dict create]
set ::scan_position [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set clock_pin [$inst findITerm CLK]
        dict lappend ::scan_flops_on [[$clock_pin getNet] getName] $inst
        dict set ::scan_arrival $inst [pin_arrival $clock_pin]
        dict set ::scan_position $inst [centre_of $inst]
    } elseif {[is_clock_gate $inst] || ([is_clock_buffer $inst] && [[$inst findITerm A] getNet] ne "NULL"
                                           && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK")} {
        set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
        set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
        if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
        dict lappend ::scan_below [[$input getNet] getName] [[$output getNet] getName]
    }
}

# Latest arrival and centre of the scan flops under each net
set ::scan_latest [dict create]
set ::scan_middle [dict create]
proc summarize {net} {
    upvar #0 scan_below below scan_flops_on flops_on scan_arrival arrival scan_position position
    upvar #0 scan_latest latest scan_middle middle
    set top -1e9
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    if {[dict exists $flops_on $net]} {
        foreach inst [dict get $flops_on $net] {
            set top [expr {max($top, [dict get $arrival $inst])}]
            lassign [dict get $position $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {[dict exists $below $net]} {
        foreach child [dict get $below $net] {
            lassign [summarize $child] child_top child_x child_y child_count
            if {!$child_count} continue
            set top [expr {max($top, $child_top)}]
            set sum_x [expr {$sum_x + $child_x * $child_count}]
            set sum_y [expr {$sum_y + $child_y * $child_count}]
            incr count $child_count
        }
    }
    if {$count} {
        dict set latest $net $top
        dict set middle $net [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        return [list $top [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    }
    return {0 0 0 0}
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Walk down the tree
# Stitched by location, neighbouring flops sat on different branches up to 110 ps apart, and their
# SI pins took 12,801 hold buffers. In walk order the flops of one leaf net follow each other, and
# a hop between leaf nets mostly joins two branches of one fork. At each fork the branch with the
# latest registers goes first, so arrival falls along the chain, and branches within the tolerance
# of it go by distance to keep the chain wires short. The flops on a net go by nearest neighbour.
proc walk {net} {
    upvar #0 scan_below below scan_flops_on flops_on scan_position position scan_latest latest scan_middle middle
    upvar #0 scan_tolerance tolerance scan_order order scan_at at
    if {[dict exists $flops_on $net]} {
        set left [dict get $flops_on $net]
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set index 0
            foreach inst $left {
                set d [distance [dict get $position $inst] $at]
                if {$best_distance < 0 || $d < $best_distance} {
                    set best $index
                    set best_distance $d
                }
                incr index
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $inst
            set at [dict get $position $inst]
        }
    }
    if {![dict exists $below $net]} return
    set branches {}
    foreach child [dict get $below $net] {
        if {[dict exists $latest $child]} { lappend branches $child }
    }
    while {[llength $branches]} {
        set top -1e9
        foreach child $branches { set top [expr {max($top, [dict get $latest $child])}] }
        set best ""
        foreach child $branches {
            if {[dict get $latest $child] < $top - $tolerance} continue
            set d [distance [dict get $middle $child] $at]
            if {$best eq "" || $d < $best_distance} {
                set best $child
                set best_distance $d
            }
        }
        set branches [lsearch -all -inline -not -exact $branches $best]
        walk $best
    }
}

# Chains as the placement stage stitched them, for the flop count of each clock
set listed [dict create]
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
set clock ""
while {[gets $file line] >= 0} {
    if {[regexp {^chain \d+ (\S+) } $line -> clock]} continue
    if {[string match "  *" $line]} { dict incr listed $clock }
}
close $file

# Scan pin ends: the net that feeds the first SI, and the pin that the last QN must drive
proc scan_in_net {bterm} {
    set net [$bterm getNet]
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[is_repeater [$iterm getInst]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq "NULL"} { utl::error FLW 962 "no SI pin behind [$bterm getName]" }
        set net $next
    }
}

proc scan_out_pin {bterm} {
    set pin $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return $pin }
        set pin [[$driver getInst] findITerm A]
        set net [$pin getNet]
    }
}

# Order, then cut into chains of equal length
set index 0
set chains {}
dict for {clock count} $chain_counts {
    set root [[$block findBTerm $clock] getNet]
    summarize [$root getName]
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set ::scan_order {}
    set ::scan_at [list [$box xMin] [$box yMin]]
    walk [$root getName]
    set order $::scan_order
    if {![dict exists $listed $clock] || [llength $order] != [dict get $listed $clock]} {
        utl::error FLW 960 "the tree of $clock reaches [llength $order] scan flops, scan_chains.txt lists [expr {[dict exists $listed $clock] ? [dict get $listed $clock] : 0}]"
    }
    set mean [dict get $means $clock]
    set total [llength $order]
    for {set part 0} {$part < $count} {incr part} {
        set flops [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

        # Ends within the window, nearest their scan pins
        foreach end {head tail} port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
            set box [[$block findBTerm $port] getBBox]
            set pin [list [$box xMin] [$box yMin]]
            set best ""
            set position_in_chain 0
            foreach inst $flops {
                if {($end eq "head" || $position_in_chain > 0) && abs([dict get $::scan_arrival $inst] - $mean) <= $end_window} {
                    set d [distance [dict get $::scan_position $inst] $pin]
                    if {$best eq "" || $d < $best_distance} {
                        set best $position_in_chain
                        set best_distance $d
                    }
                }
                incr position_in_chain
            }
            if {$best eq ""} {
                utl::warn FLW 961 "chain $index has no flop within $end_window ps of the mean for its $end"
                continue
            }
            set inst [lindex $flops $best]
            set flops [lreplace $flops $best $best]
            if {$end eq "head"} { set flops [linsert $flops 0 $inst] } else { lappend flops $inst }
        }
        lappend chains [list $index $clock $flops]
        incr index
    }
}

# Stitching
# Repair buffers that fed only SI pins are left without loads, and go.
set ends {}
foreach chain $chains {
    lassign $chain index
    lappend ends [list [scan_in_net [$block findBTerm "scan_in\[$index\]"]] [scan_out_pin [$block findBTerm "scan_out\[$index\]"]]]
}
foreach chain $chains end $ends {
    lassign $chain index clock flops
    lassign $end previous out_pin

    # A chain head fed straight from its port gets a port buffer, as every other input has.
    if {[llength [$previous getBTerms]]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$index"]
        set net [odb::dbNet_create $block "scan_in_buffer_net_$index"]
        set box [[lindex [$previous getBTerms] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        set previous $net
    }
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $out_pin disconnect
    $out_pin connect $previous

    # A chain end that drives its port straight gets a port buffer, as every other output has.
    if {$out_pin eq [$block findBTerm "scan_out\[$index\]"]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
        set net [odb::dbNet_create $block "scan_out_buffer_net_$index"]
        set box [$out_pin getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        $out_pin disconnect
        $out_pin connect $net
        [$buffer findITerm Y] connect $net
    }
}
set removed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} continue
        set input NULL
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} continue
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads} { lappend idle [list $inst $net] }
    }
    if {![llength $idle]} break
    foreach entry $idle {
        lassign $entry inst net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "Scan reorder: $removed repeaters without loads removed"

# Chain list for the flush simulation, in the format of the placement stage
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out by netlist name"
foreach chain $chains {
    lassign $chain index clock flops
    puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops]"
    foreach inst $flops {
        puts $report "  [string map {\\\[ \[ \\\] \]} [$inst getName]]"
    }
    set first [dict get $::scan_arrival [lindex $flops 0]]
    set last [dict get $::scan_arrival [lindex $flops end]]
    puts [format "Scan chain %d: %s, %d flops, head %.1f ps, tail %.1f ps" $index $clock [llength $flops] $first $last]
}
close $report
