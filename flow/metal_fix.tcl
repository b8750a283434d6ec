# Metal-only fix of release 1.5 on the routed database of release 1.4
#
# Each gate of the fix's gate file takes a free spare cell of its function, the one nearest to the
# pins that it joins. Its inputs leave the group's tie nets for the design's nets, its output drives
# a new net, and the design pins named after "to" move onto that net. No cell is added, removed,
# moved or resized. Only the nets whose pins changed are routed, and every other wire is held as
# drawn (flow/integration_procs.tcl, the integration ECO's route).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
source $::env(DESIGN_DIR)/integration_procs.tcl

# Spare functions and their pins
set functions [dict create]
set handle [open $::env(FIX_MIX)]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
    dict set functions [lindex $line 0] [lindex $line 1]
}
close $handle
set input_pins {inv {A} buf {A} nand2 {A B} nor2 {A B} xor2 {A B} aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2}}

# Wires and pins of every signal net before the fix
set digests [dict create]
set connections [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        dict set digests [$net getName] [wire_digest [$net getWire]]
    }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "metal fix: no instance $name" }
    return $inst
}

proc find_iterm {reference} {
    set split [string last / $reference]
    set inst [find_inst [string range $reference 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "metal fix: no pin $reference" }
    return $iterm
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The gate file: inputs resolve on release 1.4's netlist, before any pin moves. A line "avoid" names
# spare cells that no gate may take.
set gates {}
set avoided [dict create]
set handle [open $::env(FIX_GATES)]
foreach line [split [read $handle] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "avoid"} {
        foreach reference [lrange $fields 1 end] { dict set avoided [[find_inst $reference] getName] 1 }
        continue
    }
    set name [lindex $fields 0]
    set function [lindex $fields 1]
    set rest [lrange $fields 2 end]
    set moved {}
    set to [lsearch -exact $rest to]
    if {$to >= 0} {
        set moved [lrange $rest [expr {$to + 1}] end]
        set rest [lrange $rest 0 [expr {$to - 1}]]
    }
    if {![dict exists $input_pins $function] || ![dict exists $functions $function]} {
        error "metal fix: gate $name has no spare function $function"
    }
    if {[llength $rest] != [llength [dict get $input_pins $function]]} {
        error "metal fix: gate $name gives [llength $rest] inputs to $function"
    }
    set inputs {}
    foreach input $rest {
        if {[dict exists $gates $input]} {
            lappend inputs [list gate $input]
        } elseif {[string first / $input] >= 0} {
            set net [[find_iterm $input] getNet]
            if {$net eq "NULL"} { error "metal fix: $input is on no net" }
            lappend inputs [list net $net]
        } else {
            set net [$block findNet $input]
            if {$net eq "NULL"} { error "metal fix: no net $input" }
            lappend inputs [list net $net]
        }
    }
    set loads [lmap reference $moved { find_iterm $reference }]
    dict set gates $name [list $function $inputs $loads]
}
close $handle
puts "metal fix: [dict size $gates] gates ([elapsed])"

# Free spare cells by function: every input still on its group's tie nets, every output open
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] - group function]} continue
    if {![dict exists $input_pins $function]} continue
    if {[dict exists $avoided [$inst getName]]} {
        puts "metal fix: [$inst getName] avoided"
        continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || ![regexp "^spare_${group}_(low|high)\$" [$net getName]]} { set unused 0 }
        } elseif {$net ne "NULL"} {
            set unused 0
        }
    }
    if {$unused} { dict lappend free $function $inst }
}

# Points that a gate joins: the nearest pin of each design net, the moved pins, and the spare cells
# taken so far for the gates on either side
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] { lappend points [center [$iterm getInst]] }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc cost {name place} {
    global gates taken
    lassign $place x y
    set total 0
    lassign [dict get $gates $name] function inputs loads
    set joined {}
    foreach input $inputs {
        lassign $input kind object
        if {$kind eq "net"} {
            set best {}
            foreach point [net_points $object] {
                lassign $point px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best} { set best $distance }
            }
            incr total $best
        } elseif {[dict exists $taken $object]} {
            lappend joined [dict get $taken $object]
        }
    }
    foreach iterm $loads { lappend joined [$iterm getInst] }
    dict for {other entry} $gates {
        if {[lsearch -exact -index 1 [lindex $entry 1] $name] >= 0 && [dict exists $taken $other]} {
            lappend joined [dict get $taken $other]
        }
    }
    foreach inst $joined {
        lassign [center $inst] px py
        incr total [expr {abs($px - $x) + abs($py - $y)}]
    }
    return $total
}

# Picks in file order, then passes that pick each gate again with both sides known
set taken [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name entry} $gates {
        set function [lindex $entry 0]
        if {[dict exists $taken $name]} {
            dict lappend free $function [dict get $taken $name]
            dict unset taken $name
        }
        set best {}
        foreach inst [dict get $free $function] {
            set value [cost $name [center $inst]]
            if {$best eq "" || $value < [lindex $best 0]} { set best [list $value $inst] }
        }
        if {$best eq ""} { error "metal fix: no free spare $function left for $name" }
        set inst [lindex $best 1]
        dict set taken $name $inst
        set rest [dict get $free $function]
        dict set free $function [lreplace $rest [lsearch -exact $rest $inst] [lsearch -exact $rest $inst]]
    }
}

# The connections
set record [open $::env(RESULTS_DIR)/fix_record.txt w]
puts $record "# Connections of the metal-only fix, written by flow/metal_fix.tcl from $::env(FIX_GATES_NAME) (generated)"
set outputs [dict create]
dict for {name inst} $taken {
    set function [lindex [dict get $gates $name] 0]
    lassign [center $inst] x y
    puts $record "take [$inst getName] [[$inst getMaster] getName] $name [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]]"
    set net [odb::dbNet_create $block fix_$name]
    if {$net eq "NULL"} { error "metal fix: cannot create net fix_$name" }
    dict set outputs $name $net
}
dict for {name inst} $taken {
    lassign [dict get $gates $name] function inputs loads
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} {
            puts $record "cut [$inst getName] [$mterm getName] [[$iterm getNet] getName]"
            $iterm disconnect
        }
    }
    foreach pin [dict get $input_pins $function] input $inputs {
        lassign $input kind object
        set net [expr {$kind eq "net" ? $object : [dict get $outputs $object]}]
        [$inst findITerm $pin] connect $net
        puts $record "connect [$inst getName] $pin [$net getName]"
    }
    set output [dict get $outputs $name]
    [$inst findITerm Y] connect $output
    puts $record "connect [$inst getName] Y [$output getName]"
    foreach iterm $loads {
        set pin "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
        puts $record "cut $pin [[$iterm getNet] getName]"
        $iterm disconnect
        $iterm connect $output
        puts $record "connect $pin [$output getName]"
    }
}
dict for {name net} $outputs {
    if {[llength [$net getITerms]] < 2} { error "metal fix: the output of $name drives nothing" }
}
source $::env(DESIGN_DIR)/connect_supplies.tcl

# Only the nets whose pins changed are routed; every other net keeps its wires.
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
puts "metal fix: [dict size $taken] spare cells taken, [dict size $touched] nets to route ([elapsed])"
set left [route_nets $block $touched]
file rename -force $::env(REPORTS_DIR)/5_5_integration_drc.rpt $::env(REPORTS_DIR)/5_5_fix_drc.rpt
check_wires $block $digests $touched
foreach name [lsort [dict keys $touched]] { puts $record "route $name" }
close $record
if {$left > 0} {
    write_db $::env(RESULTS_DIR)/5_5_fix_partial.odb
    error "metal fix: $left routing violations left after $::env(INT_ROUTE_ITERATIONS) iterations"
}

# The result: antennas, placement and the routed database
set antennas [check_antennas]
if {$antennas > 0} { error "metal fix: $antennas antenna violations after the route" }
source $::env(DESIGN_DIR)/connect_supplies.tcl
check_placement -verbose -report_file $::env(REPORTS_DIR)/5_5_fix_placement.rpt
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "metal fix: done in [elapsed]"
