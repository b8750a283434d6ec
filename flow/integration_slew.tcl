# Slew repair of the integration ECO on its routed database, at the slow corner in the functional
# mode, in a session of its own
#
# Every net that the ECO routed, new or held, is read from the ECO's own extraction of the routed
# wires (the kit's extraction rules and the platform's via resistances). A net whose slew at a load
# pin reaches the ECO's bound (INT_SLEW_BOUND_PS, under the library's limit) gets a faster
# threshold twin of its driver, which keeps the outline, the pins and so every wire. Where the
# fastest twin leaves a net over, the run stops; a held net among them that went back to the router
# only because a new cell took a site under its wires is written to INT_KEEP_NETS, and the next
# attempt of the run keeps it as drawn. Run int-eco-15 routed net13285 again that way, 210.8 um of
# wire against 140.4 um as drawn, and it reached 393.7 ps of slew at SS, over the 320 ps limit
# (int-nohints-full); its driver's fastest twin brings it only to 380.0 ps.

suppress_message STA 1212
foreach lib $::env(INT_LIBS) {
    read_liberty $lib
}
read_db $::env(INT_ROUTED_DB)
set block [ord::get_db_block]

# Cut resistances from the platform's layer parasitics (kilohms there, ohms in the database)
set handle [open $::env(INT_LAYER_RC)]
set cuts 0
foreach {- layer kilohms} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $handle]] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} continue
    $tech_layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
}
close $handle
if {$cuts == 0} { error "integration slew: no via resistance in $::env(INT_LAYER_RC)" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(INT_RCX_RULES)
write_spef $::env(INT_SLEW_SPEF)
read_spef $::env(INT_SLEW_SPEF)
set ::clock_tree_built 1
source $::env(INT_SDC)

# The nets that the ECO routed
set routed [dict create]
set handle [open $::env(INT_NETS)]
foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} { error "integration slew: no net $name in the routed database" }
    dict set routed $name 1
}
close $handle
if {[dict size $routed] == 0} { error "integration slew: $::env(INT_NETS) names no net" }

# The ECO's bound: INT_SLEW_BOUND_PS, under the library's 320 ps limit at SS by a margin for the
# difference between this extraction and sign-off's. The design-wide limit takes the lower of it
# and each pin's own.
set_cmd_units -time ps -capacitance fF
set_max_transition $::env(INT_SLEW_BOUND_PS) [current_design]

set flavours {R L SL}
proc faster {master} {
    if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master - stem flavour]} { return "" }
    set index [expr {[lsearch -exact $::flavours $flavour] + 1}]
    if {$index >= [llength $::flavours]} { return "" }
    set name $stem[lindex $::flavours $index]
    if {[get_lib_cells -quiet */$name] eq ""} { return "" }
    return $name
}

# Pins over a limit, from report_check_types: {pin limit figure}. Every line between the header and
# the next blank line must read as a violation.
proc violations {kind} {
    utl::teeStringBegin
    report_check_types -$kind -violators -digits 3
    set text [utl::teeStringEnd]
    set found {}
    set inside 0
    foreach line [split $text \n] {
        if {[regexp {^-{20,}$} [string trim $line]]} { set inside 1; continue }
        if {!$inside} continue
        if {[string trim $line] eq ""} { set inside 0; continue }
        if {![regexp {^\s*(\S+)\s+(-?[\d.eE+-]+)\s+(-?[\d.eE+-]+)\s+(-?[\d.eE+-]+)\s+\(VIOLATED\)\s*$} $line - pin limit figure]} {
            error "integration slew: cannot read '$line' in the $kind report"
        }
        lappend found [list $pin $limit $figure]
    }
    return $found
}

# The routed net of a pin, or "" for a net that the ECO did not route
proc routed_net {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { error "integration slew: STA finds no pin $pin_name" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { error "integration slew: $pin_name has no net" }
    set name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $::routed [$db_net getName]]} { return $db_net }
    return ""
}

set record [open $::env(INT_SLEW_RECORD) w]
set swaps 0
for {set round 1} {1} {incr round} {
    set over [dict create]
    set held_over {}
    foreach entry [violations max_slew] {
        lassign $entry pin limit figure
        set net [routed_net $pin]
        if {$net eq ""} {
            lappend held_over [list $pin $figure]
            continue
        }
        dict lappend over [$net getName] [list $pin $figure]
    }
    if {$round == 1 && [llength $held_over] > 0} {
        set worst [lindex [lsort -real -index 1 -decreasing $held_over] 0]
        puts "integration slew: [llength $held_over] pins of nets as released over the ECO's bound, which sign-off's\
            limit judges, the worst [lindex $worst 0] at [format %.1f [lindex $worst 1]] ps"
    }
    if {[dict size $over] == 0} break
    set stuck {}
    set stuck_nets {}
    dict for {name pins} $over {
        set worst [lindex [lsort -real -index 1 -decreasing $pins] 0]
        set at "[lindex $worst 0] at [format %.1f [lindex $worst 1]] ps"
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [lindex $worst 0]]] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            lappend stuck "$name ([llength $drivers] driving cells, $at)"
            lappend stuck_nets $name
            continue
        }
        set driver [get_cells -of_objects $drivers]
        set from [get_property $driver ref_name]
        set to [faster $from]
        if {$to eq ""} {
            lappend stuck "$name ([get_full_name $driver] is $from, with no faster twin; $at)"
            lappend stuck_nets $name
            continue
        }
        replace_cell $driver $to
        puts $record [list swap [get_full_name $driver] $from $to $name {*}$worst]
        puts "integration slew: round $round: $name reaches $at; [get_full_name $driver] from $from to $to"
        incr swaps
    }
    if {[llength $stuck] > 0} {
        close $record
        # A held net that went back to the router only because a new cell took a site under its
        # wires keeps its wires in the next attempt of the run: no new cell goes under it.
        set kept {}
        set handle [open $::env(INT_CLEARED)]
        foreach line [split [read $handle] \n] {
            foreach name [lrange $line 3 end] {
                if {[lsearch -exact $stuck_nets $name] >= 0 && $name ni $kept} { lappend kept $name }
            }
        }
        close $handle
        if {[llength $kept] > 0} {
            set handle [open $::env(INT_KEEP_NETS) a]
            foreach name $kept { puts $handle $name }
            close $handle
            puts "integration slew: for the next attempt, held nets kept clear of new cells: $kept"
        }
        error "integration slew: over the ECO's bound of $::env(INT_SLEW_BOUND_PS) ps with no twin left: [join $stuck {; }]"
    }
}

# A routed net over its load limit has no repair here, and stops the ECO.
set loaded {}
foreach entry [violations max_capacitance] {
    lassign $entry pin limit figure
    if {[routed_net $pin] ne ""} { lappend loaded $pin }
}
if {[llength $loaded] > 0} {
    close $record
    error "integration slew: routed nets over the capacitance limit at $loaded"
}

close $record
puts "integration slew: $swaps drivers swapped to a faster twin; every routed net within $::env(INT_SLEW_BOUND_PS) ps at SS"
if {$swaps > 0} {
    write_db $::env(INT_ROUTED_DB)
}
