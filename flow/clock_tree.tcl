# Clock tree edits around clock_tree_synthesis

# SRAM clock pins
# The tree builder puts macros on the tree of the clock gates, which clocked them well ahead
# of the registers. Their clock pins come off before the tree is built and go back on the
# register tree afterwards.
set ::sram_clock_buffer BUFx8_ASAP7_75t_L
set ::sram_feed_buffer BUFx12f_ASAP7_75t_L

proc set_aside_sram_clocks {} {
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
}

proc is_clock_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match CKINV* $name]}]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Nets below a root that drive register clock pins
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL"} continue
        set is_leaf 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} { lappend pending [$pin getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]} {
                set is_leaf 1
            }
        }
        if {$is_leaf} { lappend leaves $current }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

# The net that feeds the clock buffer driving a net, or NULL at the root
proc net_above {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} { return NULL }
    return [[[$driver getInst] findITerm A] getNet]
}

# Late arrival at the slow corner, in ps
proc pin_arrival {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    return [get_property $pin arrival_max_rise]
}

# Mean late arrival at the register clock pins of a clock, macros and gates left out
proc register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Each SRAM clock pin gets a pair of buffers of its own. The pin is 25 fF, and hung on a leaf net
# it arrived up to 220 ps after the registers. The first buffer stands beside the driver of its
# feed net, so the tree above sees only one more input pin, and drives the long wire to the second,
# which stands beside the macro and drives the pin. The pair starts on the net above the nearest
# leaf buffer and moves up the tree one level at a time while that brings the pin nearer the
# register mean. A single buffer beside the pin left it 45 to 100 ps late, and a single one beside
# the feed driver gave 400 ps of slew at the pin.
proc place_beside_driver {buffer net} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc restore_sram_clocks {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_clock_buffer]
    set microns [$block getDbUnitsPerMicron]
    set reach [expr {250 * $microns}]
    set count 0
    set buffers {}
    foreach entry $::sram_clock_pins {
        lassign $entry iterm root_name
        set leaves [clock_leaves [$block findNet $root_name]]
        if {![llength $leaves]} {
            utl::error FLW 950 "no register tree below $root_name for [[$iterm getInst] getName]"
        }
        set box [$iterm getBBox]
        set best ""
        foreach leaf $leaves {
            lassign [driver_location $leaf] x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set feed $best
        if {[net_above $best] ne "NULL"} { set feed [net_above $best] }

        # Pin buffer outside the halo, on the side that the pins face
        set macro [$iterm getInst]
        set offset [expr {3 * $microns}]
        if {[$macro getOrient] eq "MY"} {
            set x [expr {[$box xMax] + $offset}]
        } else {
            set x [expr {[$box xMin] - $offset - [$master getWidth]}]
        }
        set near [odb::dbInst_create $block $master "clkbuf_sram_${count}_pin"]
        $near setSourceType TIMING
        $near setLocation $x [$box yMin]
        $near setPlacementStatus PLACED
        set far [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_feed_buffer] "clkbuf_sram_${count}_feed"]
        $far setSourceType TIMING
        place_beside_driver $far $feed
        set link [odb::dbNet_create $block "clknet_sram_${count}_feed"]
        set net [odb::dbNet_create $block "clknet_sram_${count}_pin"]
        $link setSigType CLOCK
        $net setSigType CLOCK
        [$far findITerm A] connect $feed
        [$far findITerm Y] connect $link
        [$near findITerm A] connect $link
        [$near findITerm Y] connect $net
        $iterm connect $net
        lappend buffers [list $far $iterm $root_name $near]
        incr count
    }
    puts "Clock tree: $count SRAM clock pins on buffer pairs of their own"

    # Feed level by arrival
    if {![llength $buffers]} return
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set mean [register_mean [lindex $buffers 0 2]]
    for {set round 0} {$round < 5} {incr round} {
        set moved 0
        foreach entry $buffers {
            lassign $entry buffer iterm
            set input [$buffer findITerm A]
            set feed [$input getNet]
            set above [net_above $feed]
            if {$above eq "NULL" || [$above getFirstOutput] eq "NULL"} continue
            lassign [driver_location $above] x y
            set box [$iterm getBBox]
            if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > $reach} continue
            set late [expr {[pin_arrival $iterm] - $mean}]
            set step [expr {[pin_arrival [$feed getFirstOutput]] - [pin_arrival [$above getFirstOutput]]}]
            if {$late < $step / 2} continue
            $input disconnect
            $input connect $above
            place_beside_driver $buffer $above
            incr moved
        }
        if {!$moved} break
        estimate_parasitics -placement
    }
    foreach entry $buffers {
        lassign $entry buffer iterm root_name near
        puts [format "Clock tree: %s/%s %+.1f ps from the register mean, fed from %s, %.1f ps slew at %s" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {[pin_arrival $iterm] - $mean}] \
            [[[$buffer findITerm A] getNet] getName] [get_property [sta::find_pin [[$near findITerm A] getName]] slew_max_rise] \
            [$near getName]]
    }
}

# Far sinks
# Flops of the slot registers sit beside their data in the pipeline, up to 94 um from the other
# flops of their gated leaf, and those pins saw 65 ps of clock slew at TT against the 60 ps limit
# (run full-base2). Sinks further than the limit from the median of their leaf move to a copy of the
# leaf buffer, fed from the same net and placed at their centre.
proc split_far_sinks {limit_um} {
    set block [ord::get_db_block]
    set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
    set leaves 0
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_clock_buffer $inst] || [string match clkbuf_sram_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[string match clkload* [$sink getName]]} continue
            if {[is_clock_buffer $sink] || [is_clock_gate $sink] || [[$sink getMaster] isBlock]} { set leaf 0; break }
            lappend sinks [list $iterm {*}[$sink getLocation]]
        }
        if {!$leaf || [llength $sinks] < 2} continue
        set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
        set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
        set middle [expr {[llength $sinks] / 2}]
        set median_x [lindex $xs $middle]
        set median_y [lindex $ys $middle]
        set far {}
        foreach sink $sinks {
            lassign $sink iterm x y
            if {abs($x - $median_x) + abs($y - $median_y) > $limit} { lappend far $sink }
        }

        # Groups of far sinks within the limit of their first member
        while {[llength $far]} {
            set group [list [lindex $far 0]]
            set rest {}
            lassign [lindex $far 0] first first_x first_y
            foreach sink [lrange $far 1 end] {
                lassign $sink iterm x y
                if {abs($x - $first_x) + abs($y - $first_y) <= $limit} { lappend group $sink } else { lappend rest $sink }
            }
            set far $rest
            set copy [odb::dbInst_create $block [$inst getMaster] "clkbuf_far_${leaves}"]
            set copy_net [odb::dbNet_create $block "clknet_far_${leaves}"]
            $copy setSourceType TIMING
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$inst findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink iterm x y
                $iterm disconnect
                $iterm connect $copy_net
                incr sum_x $x
                incr sum_y $y
                incr moved
            }
            $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr leaves
        }
    }
    puts "Clock tree: $moved far sinks moved to $leaves leaf buffers of their own"
}

# Leaf buffers
# Some leaf buffers of the gated trees end up 35 to 45 um from their registers, which gave clock
# pin slews above the 60 ps limit. Each leaf buffer that stands more than 15 um from the centre of
# its sinks moves onto that centre, and detailed placement then legalizes it.
proc centre_leaf_buffers {} {
    set block [ord::get_db_block]
    set limit [expr {15 * [$block getDbUnitsPerMicron]}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_clock_buffer $inst] || [string match clkbuf_sram_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set xs {}
        set ys {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[string match clkload* [$sink getName]]} continue
            if {[is_clock_buffer $sink] || [is_clock_gate $sink] || [[$sink getMaster] isBlock]} { set leaf 0; break }
            lassign [$sink getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {!$leaf || ![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lassign [$inst getLocation] old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) <= $limit} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "Clock tree: $moved leaf buffers moved onto their registers"
}

# Port registers
# Sign-off holds each register on a port path within 55.5 ps of the mean register latency at every
# corner, and the slow corner spreads the most. A port register further than the limit from the
# mean at that corner moves to the nearest leaf net of its own branch (the same clock gate, or the
# free tree) whose registers sit within the target, and one with no such leaf is reported.

# Scan enable and test mode are held by case analysis in the functional mode and reach every flop.
# The scan pins are left to the chain reorder, which picks chain ends within the window.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {clk_core clk_fabric scan_en test_mode} && ![string match scan_in* [get_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_name $port]]} { lappend outputs $port }
    }
    set cells {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} { lappend cells [get_cells -of_objects $pin] }
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} { lappend cells [get_cells -of_objects $pin] }
    }
    set names [dict create]
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]} { dict set names [$inst getName] $inst }
    }
    return [dict values $names]
}

# The clock gate above a net, or the clock root for the free tree
proc clock_branch {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} { return [$inst getName] }
        if {![is_clock_buffer $inst]} { return [$net getName] }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc centre_port_registers {limit target reach} {
    set block [ord::get_db_block]
    set registers [port_registers]

    # Leaf nets by branch, with their mean arrival and centre
    set leaves [dict create]
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [is_clock_gate $inst]} continue
        set net [$clock_pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        dict lappend leaves [$net getName] [list [pin_arrival $clock_pin] {*}[$inst getLocation]]
    }
    set branches [dict create]
    dict for {name sinks} $leaves {
        set count [llength $sinks]
        set arrival 0.0
        set x 0
        set y 0
        foreach sink $sinks {
            set arrival [expr {$arrival + [lindex $sink 0]}]
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set net [$block findNet $name]
        dict lappend branches [clock_branch $net] [list $net [expr {$arrival / $count}] [expr {$x / $count}] [expr {$y / $count}]]
    }

    set means [dict create]
    set moved 0
    set stuck 0
    foreach inst $registers {
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        set clock [get_name [lindex [get_property [sta::find_pin [$clock_pin getName]] clocks] 0]]
        if {![dict exists $means $clock]} { dict set means $clock [register_mean $clock] }
        set offset [expr {[pin_arrival $clock_pin] - [dict get $means $clock]}]
        if {abs($offset) <= $limit} continue
        lassign [$inst getLocation] x y
        set best NULL
        foreach candidate [dict get $branches [clock_branch $net]] {
            lassign $candidate leaf arrival leaf_x leaf_y
            if {abs($arrival - [dict get $means $clock]) > $target} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance > $reach * [$block getDbUnitsPerMicron]} continue
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            utl::warn FLW 951 [format "port register %s is %+.1f ps from the mean and its branch has no leaf within %.0f ps and %.0f um" [$inst getName] $offset $target $reach]
            incr stuck
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best
        puts [format "Clock tree: port register %s at %+.1f ps moves to %s, %.1f um away" [$inst getName] $offset \
            [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        incr moved
    }
    puts "Clock tree: [llength $registers] port registers, $moved moved to another leaf, $stuck left"
}
