# Timing ECO by threshold flavour on the routed database, as the 1 GHz grade runs it
#
# The 900 MHz grade runs flow/eco_swap.tcl, which stays as release 1.5 ran it (its digest is one of
# the release's stamps, flow/release15_stamps.json). This script is that one with three changes:
# the parasitics are read before the constraints, a path from an input port is read as sign-off
# reads it at each corner (below), and a hold miss may swap its own register.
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
# The parasitics come before the constraints, as in sign-off's sessions: the port delays count from
# the register nearest the mean clock arrival, which the constraints pick from the arrivals that
# they find when read. Read the other way round, before any wire load, the pick stood some
# picoseconds off the fast corner's mean (rel25: hold on scan_in[7] read 11.6 ps here and 3.7 ps at
# sign-off's fast corner; rel26, parasitics first: 3.9 ps here).
foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}
set ::clock_tree_built 1
source constraints/func.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set max_swaps $::env(ECO_MAX_SWAPS)

# Sign-off times each corner in a session of its own, so its port delays count from the register
# nearest the mean at that corner. This session holds both corners and counts them from one
# register for both, the one nearest the mean at every corner. A path from an input port is read
# here less that register's distance from the fast corner's mean for hold, and plus its distance
# from the slow corner's mean for setup, which is what sign-off reads; the distances go to the log
# (rel26: clk_core +0.18 ps at the fast corner and +0.07 ps at the slow one, clk_fabric +1.10 and
# -1.07 ps).
set port_offset [dict create]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] < 4} continue
    set reference [lindex $words 3]
    set times [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
    foreach {corner min_max sign} {fast min -1 slow max 1} {
        set distance [expr {[dict get $times $name $corner] * 1e12 - [mean_clock_arrival $name $corner]}]
        dict set port_offset $name $min_max [expr {$sign * $distance}]
        puts "ECO swap: ports of $name count from [get_full_name $reference],\
            [format %+.2f $distance] ps from the $corner corner's mean"
    }
}
if {![dict size $port_offset]} {
    error "ECO swap: no clock has a reference register for its ports"
}
set port_reach 0.0
dict for {name sides} $port_offset {
    dict for {min_max offset} $sides { set port_reach [expr {max($port_reach, abs($offset))}] }
}

# What sign-off reads at an endpoint whose path starts where this one does (ps)
proc port_correction {path_end min_max} {
    set start [get_property $path_end startpoint]
    if {![$start is_top_level_port]} { return 0.0 }
    set clock [get_property $path_end startpoint_clock]
    if {$clock eq "NULL" || $clock eq ""} { return 0.0 }
    set name [get_name $clock]
    if {![dict exists $::port_offset $name $min_max]} { return 0.0 }
    return [dict get $::port_offset $name $min_max]
}

proc report_slack {label} {
    puts "ECO swap $label, worst over the corners"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
}

# Endpoints under a margin (ps), each with its worst path and what sign-off reads there:
# {path_end slack correction}, the least slack first
proc endpoints_under {min_max margin} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max [expr {$margin + $::port_reach}] -sort_by_slack] {
        set correction [port_correction $path_end $min_max]
        set slack [expr {[$path_end slack] * 1e12 + $correction}]
        if {$slack < $margin} { lappend found [list $path_end $slack $correction] }
    }
    return [lsort -real -index 1 $found]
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
# or port. Registers count only where with_registers is set: then the endpoint's own register
# comes first, since its twins differ in their hold time and clock pin (rel25: the scan input
# of u_fill_engine.gen_slot[12].slot_sa[8] from scan_in[7], whose only other cell was already of
# the slowest flavour, read 3.7 ps at sign-off's fast corner and 6.7 ps with its flop of
# flavour R in a session of that corner alone).
proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $inst ref_name]]
}
proc data_cells {path_end with_registers} {
    set cells {}
    set end_inst [[$path_end pin] instance]
    if {$with_registers && $end_inst ne "NULL" && [is_register $end_inst]} { lappend cells $end_inst }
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
            lassign $found path_end slack correction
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
            puts "ECO swap: no swap helps [get_full_name $pin] ($min_max [format %.1f [expr {$before + $correction}]] ps)"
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
            $min_max [format %.1f [expr {$before + $correction}]] -> [format %.1f [expr {$after + $correction}]] ps"
    }
    return $given_up
}

report_slack before
set swaps {}
set setup_left [repair max $setup_margin -1 min $hold_margin]
set hold_left [repair min $hold_margin 1 max $setup_margin]
report_slack after
foreach min_max {max min} {
    set worst [lindex [endpoints_under $min_max 50] 0]
    if {[llength $worst]} {
        puts "ECO swap: worst $min_max as sign-off reads it [format %.1f [lindex $worst 1]] ps at\
            [get_full_name [[lindex $worst 0] pin]]"
    }
}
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
