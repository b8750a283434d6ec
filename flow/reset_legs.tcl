# Delay cells in the reset legs of the gated outputs
#
# Each gated output's synchronizer drives only its gate, so its leg reaches the gate ahead of the
# output flop's. Release 1.2 sized the delay cells of each leg at SS (eco/leg_delays.txt); the
# 1 GHz grade sizes them from its own layout (LEG_DELAYS, eco/leg_delays_ghz.txt) and puts them in
# before global routing, beside the gate, so that routing and repair see them. They are dont_touch,
# since setup repair would remove them.

set leg_block [ord::get_db_block]
set leg_master [[ord::get_db] findMaster $::env(LEG_DELAY_CELL)]
if {$leg_master eq "NULL"} { error "reset legs: no master $::env(LEG_DELAY_CELL)" }

proc leg_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc leg_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    return $inputs
}

# Levels from an input pin back to the nearest synchronizer's second stage, or -1
proc leg_depth {iterm limit} {
    set front [list [$iterm getNet]]
    for {set level 0} {$level < $limit} {incr level} {
        set next {}
        foreach net $front {
            set driver [leg_driver $net]
            if {$driver eq ""} continue
            if {[string match "*rst.second_stage*" [$driver getName]]} { return $level }
            foreach input [leg_inputs $driver] { lappend next [$input getNet] }
        }
        set front $next
    }
    return -1
}

set handle [open $::env(LEG_DELAYS)]
set added 0
set leg_cells {}
foreach line [split [read $handle] \n] {
    if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
    lassign $line port count
    set bterm [$leg_block findBTerm $port]
    if {$bterm eq "NULL" || ![string is integer -strict $count]} { error "reset legs: cannot read '$line'" }

    # The gate: the port's driver, past buffers
    set gate [leg_driver [$bterm getNet]]
    while {$gate ne "" && [string match BUF* [[$gate getMaster] getName]]} {
        set gate [leg_driver [[lindex [leg_inputs $gate] 0] getNet]]
    }
    if {$gate eq ""} { error "reset legs: no gate drives $port" }

    # The gate's input from the synchronizer
    set reset_pin ""
    set best 99
    foreach iterm [leg_inputs $gate] {
        set depth [leg_depth $iterm 3]
        if {$depth >= 0 && $depth < $best} {
            set best $depth
            set reset_pin $iterm
        }
    }
    if {$reset_pin eq ""} { error "reset legs: no input of [$gate getName] comes from a synchronizer" }

    # The chain of delay cells, beside the gate
    lassign [$gate getLocation] x y
    set net [$reset_pin getNet]
    $reset_pin disconnect
    for {set step 1} {$step <= $count} {incr step} {
        set cell [odb::dbInst_create $leg_block $leg_master leg_${port}_delay$step]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $leg_block leg_${port}_delay${step}_net]
        [$cell findITerm Y] connect $net
        lappend leg_cells $cell
        incr added
    }
    $reset_pin connect $net
    puts "reset legs: $port, [$gate getName]/[[$reset_pin getMTerm] getName] after $count delay cells"
}
close $handle

# Connected first, supplies too: odb refuses a new connection to a dont_touch cell, and
# global_connect skips one.
source $::env(DESIGN_DIR)/connect_supplies.tcl
foreach cell $leg_cells {
    $cell setDoNotTouch 1
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match leg_* [[$iterm getNet] getName]]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
puts "reset legs: $added delay cells"
