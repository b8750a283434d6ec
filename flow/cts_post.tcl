# SRAM clock pins onto the register tree, then timing repair against the built tree

set block [ord::get_db_block]

# Nets of the tree below a root that drive register clock pins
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
            if {[string match BUF* [[$inst getMaster] getName]]} {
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

# Each SRAM clock pin joins the nearest leaf net of the tree that its clock net now roots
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
    $iterm connect $best
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins on the register tree"

# Port budgets now count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
source $::env(DESIGN_DIR)/connect_supplies.tcl
