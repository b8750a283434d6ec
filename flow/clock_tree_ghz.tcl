# Clock tree procedures of the 1 GHz grade's tree stage (flow/cts_post_ghz.tcl), beside those of
# flow/clock_tree.tcl, which stays as release 1.5's tree stage read it (its digest is part of that
# stage's stamp, flow/release15_stamps.json)

# Port registers of an early branch
# A gated branch can come out shallower than the rest of the tree, so that every leaf of it is early and
# centre_port_registers finds no leaf to move its port registers to. Each leaf's port registers still
# earlier than the limit get buffers of their own, fed from that leaf, which delay them by one stage.
# A leaf's early registers are split in halves across their longer side until each part has at most
# max_loads registers within max_span_um, and each part gets one buffer at its centre: one BUFx2 for up
# to 26 registers over 20 um gave 75.6 ps of clock slew at TT against the 60 ps limit (rel22). Moving
# registers behind buffers raises the mean, and a lighter leaf is faster, so the pass repeats, up to
# passes times, until no register left on a tree leaf is earlier than the limit.
proc split_registers {registers max_loads max_span} {
    set xs {}
    set ys {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
    set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $registers] <= $max_loads && max($span_x, $span_y) <= $max_span} { return [list $registers] }
    if {[llength $registers] == 1} { return [list $registers] }
    set index [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{index a b} {
        expr {[lindex [$a getLocation] $index] - [lindex [$b getLocation] $index]}
    }} $index] $registers]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_registers [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
        [split_registers [lrange $sorted $half end] $max_loads $max_span]]
}

proc delay_early_port_registers {limit master_name max_loads max_span_um passes} {
    set block [ord::get_db_block]
    set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "port registers: no master $master_name" }

    set added 0
    set delayed 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set means [dict create]
        set groups [dict create]
        foreach inst [port_registers] {
            set clock_pin [$inst findITerm CLK]
            set net [$clock_pin getNet]
            if {$net eq "NULL" || [string match port_delay_* [$net getName]]} continue
            set clock [get_name [lindex [get_property [sta::find_pin [$clock_pin getName]] clocks] 0]]
            if {![dict exists $means $clock]} { dict set means $clock [register_mean $clock] }
            set offset [expr {[pin_arrival $clock_pin] - [dict get $means $clock]}]
            if {$offset >= -$limit} continue
            dict lappend groups [$net getName] $inst
        }
        if {[dict size $groups] == 0} break
        set count_before $delayed
        dict for {name registers} $groups {
            foreach part [split_registers $registers $max_loads $max_span] {
                set x 0
                set y 0
                foreach inst $part {
                    lassign [$inst getLocation] inst_x inst_y
                    incr x $inst_x
                    incr y $inst_y
                }
                set count [llength $part]
                set buffer [odb::dbInst_create $block $master port_delay_$added]
                $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect [$block findNet $name]
                set net [odb::dbNet_create $block port_delay_${added}_net]
                $net setSigType CLOCK
                [$buffer findITerm Y] connect $net
                foreach inst $part {
                    set clock_pin [$inst findITerm CLK]
                    $clock_pin disconnect
                    $clock_pin connect $net
                }
                incr added
                incr delayed $count
            }
        }
        puts "Clock tree: pass $pass, [expr {$delayed - $count_before}] port registers earlier than -$limit ps behind buffers of their own"
    }
    estimate_parasitics -placement
    set worst 0.0
    set worst_pin ""
    foreach inst [$block getInsts] {
        if {![string match port_delay_* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set slew [get_property [sta::find_pin [$iterm getName]] slew_max_rise]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [$iterm getName]
            }
        }
    }
    puts [format "Clock tree: %d port registers behind %d delay buffers of at most %d loads within %.0f um, worst slew %.1f ps at %s" \
        $delayed $added $max_loads $max_span_um $worst $worst_pin]
}

# Port registers furthest from the mean, for the log
proc report_port_registers {count} {
    set means [dict create]
    set offsets {}
    foreach inst [port_registers] {
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} continue
        set clock [get_name [lindex [get_property [sta::find_pin [$clock_pin getName]] clocks] 0]]
        if {![dict exists $means $clock]} { dict set means $clock [register_mean $clock] }
        lappend offsets [list [expr {[pin_arrival $clock_pin] - [dict get $means $clock]}] [$inst getName]]
    }
    set sorted [lsort -real -decreasing -index 0 [lmap item $offsets {list [expr {abs([lindex $item 0])}] {*}$item}]]
    foreach item [lrange $sorted 0 [expr {$count - 1}]] {
        puts [format "Clock tree: port register %s at %+.1f ps from the mean" [lindex $item 2] [lindex $item 1]]
    }
}
