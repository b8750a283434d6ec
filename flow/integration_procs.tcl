# Procedures of the integration ECO and of its repair rounds

proc elapsed {} {
    return "[expr {([clock seconds] - $::start) / 60}] min"
}

# The raw wire data (opcodes and operands) stands for every shape and via of the net.
proc wire_digest {wire} {
    set length [$wire length]
    set data {}
    for {set i 0} {$i < $length} {incr i} {
        lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    return "$length:[zlib crc32 $data]"
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Shapes of a wire: segments and vias from the path iterator, and patches (RECT in the wire), which
# the iterator skips, from the raw wire data
proc wire_shapes {wire} {
    set shapes {}
    set walk [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $piece]} {
            set shape [$piece cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [list via [$via getBottomLayer] $box $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list wire [$shape getTechLayer] $box [$shape getDX] [$shape getDY]]
            }
        }
    }
    set patches {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set count 0
    while {[set op [$decoder next]] != 12} {
        switch $op {
            0 - 1 - 2 - 3 { set layer [$decoder getLayer] }
            4 - 5 { lassign [$decoder getPoint] x y }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set top [$via getTopLayer]
                set layer [expr {$layer eq $top ? [$via getBottomLayer] : $top}]
            }
            8 {
                lassign [lindex $patches $count] left bottom right upper
                lappend shapes [list patch $layer [list [expr {$x + $left}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $upper}]]]
                incr count
            }
        }
    }
    if {$count != [llength $patches]} {
        error "integration ECO: [[$wire getNet] getName] has [llength $patches] patches, $count decoded"
    }
    return $shapes
}

# An untouched net is held as a special net for the route, its shapes standing in as special wires.
proc hold_as_special {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
        lassign $shape kind layer box
        switch $kind {
            via {
                lassign $shape - - - via x y
                odb::dbSBox_create $swire $via $x $y COREWIRE
            }
            wire {
                lassign $shape - - - dx dy
                odb::dbSBox_create $swire $layer {*}$box COREWIRE [expr {$dx >= $dy ? 1 : 2}]
            }
            patch {
                odb::dbSBox_create $swire $layer {*}$box COREWIRE
            }
        }
    }
    $wire detach
    $net setSpecial
    return $wire
}

# Guides, the route and the held nets. The router rewrites every signal net that it reads and rips
# up wires next to its own, so every net outside the given set is held for the route. Fillers are
# set aside, as the flow routes before it fills, and go back to the same places under the same
# names. Returns the violations left.
proc route_nets {block route_set} {
    foreach net [dict values $route_set] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }

    # A global route of every net, with the other wires set aside meanwhile, gives the routed nets
    # their guides. The guides kept in the database date from before the repair at global route.
    set detached [dict create]
    foreach net [$block getNets] {
        $net clearGuides
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            dict set detached [$net getName] [list $net $wire]
        }
    }
    global_route -allow_congestion
    foreach {name pair} $detached {
        lassign $pair net wire
        $wire attach $net
    }
    set unguided {}
    foreach net [$block getNets] {
        if {[dict exists $route_set [$net getName]]} {
            if {[llength [net_pins $net]] > 1 && [llength [$net getGuides]] == 0} {
                lappend unguided [$net getName]
            }
        } else {
            $net clearGuides
        }
    }
    if {[llength $unguided] > 0} {
        error "integration ECO: routed nets without guides: $unguided"
    }

    set spacers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lappend spacers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    set held [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set held [$net getName] [list $net [hold_as_special $net]]
    }
    puts "integration ECO: [dict size $route_set] nets to route, [dict size $held] held,\
        [llength $spacers] fillers set aside ([elapsed])"

    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_5_integration_drc.rpt -verbose 1 -no_pin_access \
            -droute_end_iter $::env(INT_ROUTE_ITERATIONS)
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "integration ECO: detailed route failed: $message"
    }
    set left [detailed_route_num_drvs]
    set counts {}
    foreach {- count} [regexp -all -inline {Number of violations = (\d+)} $log] { lappend counts $count }
    puts "integration ECO: router violations per iteration: $counts ([elapsed])"

    foreach {name pair} $held {
        lassign $pair net wire
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        $wire attach $net
    }
    set db [ord::get_db]
    foreach spacer $spacers {
        lassign $spacer name master x y orient
        set filler [odb::dbInst_create $block [$db findMaster $master] $name]
        $filler setOrient $orient
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
    }
    return $left
}

# Untouched nets keep their wires, and the touched ones are routed.
proc check_wires {block digests touched} {
    set changed {}
    dict for {name digest} $digests {
        if {[dict exists $touched $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_digest [$net getWire]] ne $digest} {
            lappend changed $name
        }
    }
    if {[llength $changed] > 0} {
        error "integration ECO: [llength $changed] untouched nets changed: [lrange $changed 0 9]"
    }
    set unrouted {}
    foreach net [dict values $touched] {
        if {[llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    if {[llength $unrouted] > 0} {
        error "integration ECO: touched nets left without wires: $unrouted"
    }
}

# With violations left, the database and the state go to a repair round in a session of its own,
# since a second route in one session stops with DRT-0053.
proc hand_on {block digests touched left} {
    set handle [open $::env(RESULTS_DIR)/integration_digests.txt w]
    dict for {name digest} $digests { puts $handle [list $name $digest] }
    close $handle
    set handle [open $::env(RESULTS_DIR)/integration_nets.txt w]
    foreach name [lsort [dict keys $touched]] { puts $handle $name }
    close $handle
    write_db $::env(RESULTS_DIR)/5_5_integration_partial.odb
    learn_from_violations $block $digests
    error "integration ECO: $left routing violations left after $::env(INT_ROUTE_ITERATIONS) iterations"
}

# The result. A net that was routed again but came out as drawn before is left out of the record
# of routed nets, since sign-off's frozen check sees no change on it.
proc write_result {block digests touched} {
    set handle [open $::env(RESULTS_DIR)/integration_nets.txt w]
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        if {[dict exists $digests $name] && $net ne "NULL" && [$net getWire] ne "NULL" &&
            [wire_digest [$net getWire]] eq [dict get $digests $name]} continue
        puts $handle $name
    }
    close $handle
    set antennas [check_antennas]
    if {$antennas > 0} {
        error "integration ECO: $antennas antenna violations after the route"
    }
    source $::env(DESIGN_DIR)/connect_supplies.tcl
    write_db $::env(RESULTS_DIR)/5_5_integration_unchecked.odb
    check_placement -verbose -report_file $::env(REPORTS_DIR)/5_5_integration_placement.rpt
    file delete $::env(RESULTS_DIR)/5_5_integration_unchecked.odb
    file delete $::env(RESULTS_DIR)/5_5_integration_partial.odb
    write_db $::env(RESULTS_DIR)/5_route.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
    puts "integration ECO: done in [elapsed]"
}

# What the next attempt of the run takes from this route's violations: the sites of the new cells
# named there, which the new cells then keep 3 um away from (INT_AVOID), and the held nets named
# there, which are then routed with the edits (INT_EXTRA_NETS). Both files only grow.
proc learn_from_violations {block digests} {
    if {![env_var_exists_and_non_empty INT_AVOID] || ![env_var_exists_and_non_empty INT_EXTRA_NETS]} return
    set handle [open $::env(REPORTS_DIR)/5_5_integration_drc.rpt]
    set report [read $handle]
    close $handle
    set sites {}
    foreach {- name} [regexp -all -inline {inst:(\S+)} $report] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^(int_|u_lookup_ready_rst|u_release_ready_rst|u_context_valid_rst|gen_axi_rst)} $name]} continue
        lassign [$inst getLocation] x y
        set line [list [string map {\\[ [ \\] ]} $name] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        if {$line ni $sites} { lappend sites $line }
    }
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
        if {[dict exists $digests $name] && $name ni $nets} { lappend nets $name }
    }
    set handle [open $::env(INT_AVOID) a]
    foreach line $sites { puts $handle $line }
    close $handle
    set handle [open $::env(INT_EXTRA_NETS) a]
    foreach name $nets { puts $handle $name }
    close $handle
    puts "integration ECO: for the next attempt, [llength $sites] sites of new cells to avoid and [llength $nets] held nets to route\
        again, from the violations left"
}
