# Flat timing of the final block at one corner, in the terms of its timing model

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set period(clk_core) 1111
set period(clk_fabric) 2500
set load 4

# The model carries no driver, derate, uncertainty or port budget, and this run carries none
# either. Only the clocks and the functional case analysis stay.
create_clock -name clk_core -period $period(clk_core) [get_ports clk_core]
create_clock -name clk_fabric -period $period(clk_fabric) [get_ports clk_fabric]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_load $load [all_outputs]
read_spef $::env(CHECK_SPEF)

proc port_clock {name} {
    expr {[regexp {^(ahb_|rst_fabric_n|scan_(in|out)\[15\])} $name] ? "clk_fabric" : "clk_core"}
}

# One row for the worst path through a port, or "none". With the port's delay at the clock edge
# and no uncertainty, a setup is the period less the slack, a hold is the negated slack, and
# clock to output is the period less the setup slack or the hold slack itself.
proc row {out word name edge side direction} {
    global period
    set from [expr {$direction eq "input" ? "from" : "to"}]
    set from [expr {$edge eq "either" ? "-$from" : "-${edge}_$from"}]
    set ends [find_timing_paths $from [get_ports $name] -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        puts $out "$word\t$name\t$edge\tnone"
        return
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set launch [get_full_name [get_property $end startpoint_clock]]
    set capture [get_full_name [get_property $end endpoint_clock]]
    set clock [expr {$direction eq "input" ? $capture : $launch}]
    switch $word {
        setup { set figure [expr {$period($clock) - $slack}] }
        hold { set figure [expr {-$slack}] }
        late { set figure [expr {$period($capture) - $slack}] }
        early { set figure $slack }
    }
    puts $out [join [list $word $name $edge [format %.3f $figure] $launch $capture \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
}

set out [open $::env(CHECK_TABLE) w]
puts $out "load\t$load"

# Clock to output of every output bit, from the registers alone
foreach port [all_outputs] {
    set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set edges [expr {$name in $::env(CHECK_OUTPUTS) ? {rise fall} : {either}}]
    foreach edge $edges {
        row $out late $name $edge max output
        row $out early $name $edge min output
    }
}

# Each startpoint's latest and earliest arrival at the gated valid and ready outputs, one row a
# startpoint, edge and side, so that the output flop's leg and the reset leg show apart
foreach name $::env(CHECK_GATED) {
    foreach side {max min} {
        foreach edge {rise fall} {
            set best [dict create]
            foreach end [find_timing_paths -${edge}_to [get_ports $name] -path_delay $side \
                    -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
                set start [get_full_name [get_property $end startpoint]]
                set capture [get_full_name [get_property $end endpoint_clock]]
                set slack [get_property $end slack]
                set figure [expr {$side eq "max" ? $period($capture) - $slack : $slack}]
                if {![dict exists $best $start] || ($side eq "max" ? $figure > [dict get $best $start] \
                        : $figure < [dict get $best $start])} {
                    dict set best $start $figure
                }
            }
            if {![dict size $best]} {
                error "check_timing_model: no path to $name ($edge, $side)"
            }
            dict for {start figure} $best {
                puts $out [join [list leg $name $edge $side [format %.3f $figure] $start] \t]
            }
        }
    }
}

# Setup and hold of every data input bit
foreach port [all_inputs -no_clocks] {
    set_input_delay 0 -clock [port_clock [get_full_name $port]] $port
}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set edges [expr {$name in $::env(CHECK_INPUTS) ? {rise fall} : {either}}]
    foreach edge $edges {
        row $out setup $name $edge max input
        row $out hold $name $edge min input
    }
}
close $out

# Insertion delay of each clock, earliest and latest register
report_clock_latency -digits 3 > $::env(CHECK_TABLE).latency
