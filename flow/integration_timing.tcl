# Timing of the integration ECO at one corner and in one mode
#
# Each session loads one corner's libraries, as sign-off does, so that its hold figures agree with
# sign-off's. With the slow and the fast corner in one session, paths from input ports read up to
# 8.6 ps of hold below sign-off at the fast corner.

suppress_message STA 1212
foreach lib $::env(INT_LIBS) {
    read_liberty $lib
}
read_db $::env(INT_DB)
read_spef $::env(INT_SPEF)
set ::clock_tree_built 1
source $::env(INT_SDC)
set task $::env(INT_TASK)
set margin $::env(INT_HOLD_MARGIN)
set setup_margin $::env(INT_SETUP_MARGIN)
set out [open $::env(INT_OUT) w]

proc ps {value} {
    return [format %.2f $value]
}

# Threshold twins share outline and pins (checked by the release ECO's swap step), so a swap needs
# no new wires.
set flavours {SL L R}
proc slower {master} {
    if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master - stem flavour]} { return "" }
    set index [expr {[lsearch -exact $::flavours $flavour] + 1}]
    if {$index >= [llength $::flavours]} { return "" }
    set name $stem[lindex $::flavours $index]
    if {[get_lib_cells -quiet */$name] eq ""} { return "" }
    return $name
}

proc hold_ends {limit} {
    return [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack]
}

# Registers and gates on the data part of a hold path, the launching register included. The
# clock network ahead of the startpoint is left alone.
proc path_cells {path_end} {
    set cells {}
    set end_inst [[$path_end pin] instance]
    set startpoint [get_property $path_end startpoint]
    set launched 0
    foreach pin [[$path_end path] pins] {
        if {$pin eq $startpoint} { set launched 1 }
        if {!$launched} continue
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq $end_inst} continue
        if {[get_property $pin direction] ne "output" || [llength [get_property $pin clocks]] > 0} continue
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    if {!$launched} { error "integration timing: the startpoint of [get_full_name [$path_end pin]] is not on its path" }
    return $cells
}

proc apply_swaps {file} {
    set swaps {}
    if {[file exists $file]} {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[lindex $line 0] eq "drop" || [llength $line] < 3} continue
            if {[lindex $line 0] eq "keep"} { set line [lrange $line 1 end] }
            lassign $line name from to
            set inst [get_cells $name]
            if {[get_property $inst ref_name] ne $from} {
                error "integration timing: $name is [get_property $inst ref_name], not $from"
            }
            replace_cell $inst $to
            lappend swaps $line
        }
        close $handle
    }
    return $swaps
}

switch $task {
    swap {
        # Hold endpoints under the margin take the slower twin of the path cell that raises them
        # most, one swap at a time. The setup sessions judge the swaps afterwards.
        set given_up {}
        set swaps {}
        while {1} {
            set target ""
            foreach path_end [hold_ends $margin] {
                if {[get_full_name [$path_end pin]] ni $given_up} {
                    set target $path_end
                    break
                }
            }
            if {$target eq ""} break
            # Path objects last only until the next timing update, so the path is read first.
            set pin [$target pin]
            set cells [path_cells $target]
            set name [get_full_name $pin]
            set before [get_property $pin slack_min]
            set best {}
            foreach inst $cells {
                set master [get_property $inst ref_name]
                set twin [slower $master]
                if {$twin eq ""} continue
                replace_cell $inst $twin
                set after [get_property $pin slack_min]
                replace_cell $inst $master
                if {$after > $before + 0.05 && ($best eq "" || $after > [lindex $best 0])} {
                    set best [list $after $inst $master $twin]
                }
            }
            if {$best eq ""} {
                puts "integration timing: no swap raises $name ([ps $before] ps)"
                lappend given_up $name
                continue
            }
            lassign $best after inst master twin
            replace_cell $inst $twin
            lappend swaps [list [get_full_name $inst] $master $twin]
            puts "integration timing: [get_full_name $inst] $master -> $twin, $name [ps $before] -> [ps $after] ps"
        }
        foreach swap $swaps { puts $out [join $swap " "] }
    }
    judge {
        # A swap stands where every path through the swapped cell keeps the setup margin.
        foreach swap [apply_swaps $::env(INT_SWAPS)] {
            lassign $swap name from to
            set worst 1e9
            foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $worst} { set worst $slack }
            }
            set verdict [expr {$worst >= $setup_margin ? "keep" : "drop"}]
            puts $out "$verdict $name $from $to [ps $worst]"
            puts "integration timing: $verdict $name $from -> $to, setup through it [ps $worst] ps"
        }
    }
    report {
        # Endpoints under the hold margin after the swaps, for the delay cells, and the worst slacks
        apply_swaps $::env(INT_SWAPS)
        foreach path_end [hold_ends $margin] {
            puts $out "[get_full_name [$path_end pin]] [ps [expr {[$path_end slack] * 1e12}]]"
        }
        puts "integration timing: setup [ps [sta::worst_slack -max]] ps, hold [ps [sta::worst_slack -min]] ps,\
            [llength [hold_ends $margin]] endpoints under the hold margin"
    }
    default {
        error "integration timing: unknown task $task"
    }
}
close $out
