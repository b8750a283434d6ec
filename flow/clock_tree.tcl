# Clock tree edits around clock_tree_synthesis

# SRAM clock pins
# The tree builder puts macros on the tree of the clock gates, which clocked them well ahead
# of the registers. Their clock pins come off before the tree is built and go back on the
# register tree afterwards.
set ::sram_clock_buffer BUFx8_ASAP7_75t_L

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
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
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

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net that feeds the
# nearest leaf buffer. The pin is 25 fF, and hung straight on a leaf net it arrived up to 220 ps
# after the registers.
proc restore_sram_clocks {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_clock_buffer]
    set microns [$block getDbUnitsPerMicron]
    set count 0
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
        set driver [$best getFirstOutput]
        if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
            set feed [[[$driver getInst] findITerm A] getNet]
        }

        # Buffer outside the halo, on the side that the pins face
        set macro [$iterm getInst]
        set offset [expr {3 * $microns}]
        if {[$macro getOrient] eq "MY"} {
            set x [expr {[$box xMax] + $offset}]
        } else {
            set x [expr {[$box xMin] - $offset - [$master getWidth]}]
        }
        set buffer [odb::dbInst_create $block $master "clkbuf_sram_$count"]
        set net [odb::dbNet_create $block "clknet_sram_$count"]
        $net setSigType CLOCK
        $buffer setSourceType TIMING
        $buffer setLocation $x [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        incr count
    }
    puts "Clock tree: $count SRAM clock pins on buffers of their own"
}
