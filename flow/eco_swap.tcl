# Timing ECO by threshold flavour on the routed database
#
# A cell takes its twin of another threshold flavour (SL, L or R). The twins share the cell's
# outline and pin shapes and differ only in the implant layers, so no wire moves and the routed
# database needs only a new GDS. Setup misses take faster twins on their worst path, hold misses
# slower ones, and a swap stands only where it leaves the other check no worse. The session
# times sign-off's functional constraints on sign-off's parasitics of the routed database, at the
# slow and the fast corner. Endpoints still under zero afterwards are written to eco_misses.txt
# for the ECO that inserts cells (flow/eco.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source constraints/func.sdc
foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set max_swaps $::env(ECO_MAX_SWAPS)

proc report_slack {label} {
    puts "ECO swap $label, worst over the corners"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
}

# Endpoints under a margin (ps), each with its worst path: {path_end slack}
proc endpoints_under {min_max margin} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        lappend found [list $path_end [expr {[$path_end slack] * 1e12}]]
    }
    return $found
}

# Sum of what the endpoints under the margin lack (ps)
proc shortfall {min_max margin} {
    set sum 0.0
    foreach found [endpoints_under $min_max $margin] {
        set sum [expr {$sum + $margin - [lindex $found 1]}]
    }
    return $sum
}

proc endpoint_slack {pin min_max} {
    return [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
}

# The twin one flavour faster (step -1) or slower (step 1), or "" where the kit has none with the
# same outline and pins
set flavours {SL L R}
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}
proc twin {master_name step} {
    if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master_name - stem flavour]} { return "" }
    set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} { return "" }
    set name $stem[lindex $::flavours $index]
    set db [ord::get_db]
    set master [$db findMaster $master_name]
    set other [$db findMaster $name]
    if {$other eq "NULL" || [get_lib_cells -quiet */$name] eq ""} { return "" }
    if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight] ||
        [pin_shapes $other] ne [pin_shapes $master]} {
        puts "ECO swap: $name differs from $master_name in outline or pins, not used"
        return ""
    }
    return $name
}

# Standard cells on the data part of a path, from the endpoint back to the startpoint's register
# or port. Registers count only where with_registers is set.
proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $inst ref_name]]
}
proc data_cells {path_end with_registers} {
    set cells {}
    set end_inst [[$path_end pin] instance]
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq $end_inst} continue
        if {[get_property $pin direction] ne "output"} continue
        if {[is_register $inst]} {
            if {$with_registers} { lappend cells $inst }
            break
        }
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    return $cells
}

# One check's misses: on the worst endpoint's path, each cell with a twin in the given direction
# is tried, and the swap that helps that endpoint most stands if the other check's shortfall
# does not grow. An endpoint that no swap helps is set aside.
proc repair {min_max margin step other other_margin} {
    global swaps
    set given_up {}
    while {[llength $swaps] < $::max_swaps} {
        set target ""
        foreach found [endpoints_under $min_max $margin] {
            lassign $found path_end slack
            set name [get_full_name [$path_end pin]]
            if {[lsearch -exact $given_up $name] < 0} {
                set target $path_end
                break
            }
        }
        if {$target eq ""} break
        # Path objects last only until the next timing update, so the path is read first.
        set pin [$target pin]
        set cells [data_cells $target [expr {$min_max eq "min"}]]
        set before [endpoint_slack $pin $min_max]
        set other_before [shortfall $other $other_margin]
        set best {}
        foreach inst $cells {
            set master [get_property $inst ref_name]
            set twin [twin $master $step]
            if {$twin eq ""} continue
            replace_cell $inst $twin
            set after [endpoint_slack $pin $min_max]
            replace_cell $inst $master
            if {$after > $before + 0.05 && ($best eq "" || $after > [lindex $best 0])} {
                set best [list $after $inst $master $twin]
            }
        }
        if {$best eq ""} {
            puts "ECO swap: no swap helps [get_full_name $pin] ($min_max [format %.1f $before] ps)"
            lappend given_up [get_full_name $pin]
            continue
        }
        lassign $best after inst master twin
        replace_cell $inst $twin
        set other_after [shortfall $other $other_margin]
        if {$other_after > $other_before + 0.05} {
            replace_cell $inst $master
            puts "ECO swap: [get_full_name $inst] to $twin would take the $other shortfall from\
                [format %.1f $other_before] to [format %.1f $other_after] ps, not done"
            lappend given_up [get_full_name $pin]
            continue
        }
        lappend swaps [list [get_full_name $inst] $master $twin]
        puts "ECO swap: [get_full_name $inst] $master -> $twin, [get_full_name $pin]\
            $min_max [format %.1f $before] -> [format %.1f $after] ps"
    }
    return $given_up
}

report_slack before
set swaps {}
set setup_left [repair max $setup_margin -1 min $hold_margin]
set hold_left [repair min $hold_margin 1 max $setup_margin]
report_slack after
puts "ECO swap: [llength $swaps] cells swapped"

# Sign-off's frozen check compares the result with the routed database: placement, clock tree
# and the wires on every layer.

# What is left under zero goes to the ECO that inserts cells.
set misses {}
foreach min_max {max min} {
    foreach found [endpoints_under $min_max 0] {
        lassign $found path_end slack
        lappend misses "$min_max [get_full_name [$path_end pin]] [format %.1f $slack]"
    }
}
set file [open $::env(RESULTS_DIR)/eco_misses.txt w]
foreach miss $misses { puts $file $miss }
close $file
puts "ECO swap: [llength $misses] endpoints under zero left: [lrange $misses 0 9]"

set file [open $::env(RESULTS_DIR)/eco_swaps.txt w]
foreach swap $swaps { puts $file [join $swap " "] }
close $file
write_db $::env(RESULTS_DIR)/5_4_eco_swap.odb
