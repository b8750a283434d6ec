# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The database of the threshold swaps, or in the self-test the routed one
if {[env_var_exists_and_non_empty ECO_INPUT_DB]} {
    read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT_DB)
} else {
    read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
}
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

proc elapsed {} {
    return "[expr {([clock seconds] - $::start) / 60}] min"
}

proc read_parasitics {} {
    if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
        foreach {corner name} {slow SS fast FF} {
            read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
        }
    } else {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
}

proc report_slack {label} {
    puts "ECO $label, worst over the corners"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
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

proc changed_nets {block digests skipped} {
    set changed {}
    dict for {name digest} $digests {
        if {[dict exists $skipped $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_digest [$net getWire]] ne $digest} {
            lappend changed $name
        }
    }
    return $changed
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
        error "ECO: [[$wire getNet] getName] has [llength $patches] patches, $count decoded"
    }
    return $shapes
}

# Wires of every signal net before the edits
set digests [dict create]
set connections [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        dict set digests [$net getName] [wire_digest [$net getWire]]
    }
}
puts "ECO: [dict size $digests] routed signal nets recorded ([elapsed])"

# The self-test shifts one net's wire by a track and expects the check to fail.
if {[env_var_exists_and_non_empty ECO_SELFTEST_NET]} {
    set net [$block findNet $::env(ECO_SELFTEST_NET)]
    set shapes [wire_shapes [$net getWire]]
    set pitch [[[$block getTech] findLayer M2] getPitch]
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach shape $shapes {
        lassign $shape kind layer box
        lassign $box x1 y1 x2 y2
        if {$kind eq "via"} {
            lassign $shape - - - via x y
            $encoder newPath $layer ROUTED
            $encoder addPoint $x [expr {$y + $pitch}]
            $encoder addTechVia $via
        } elseif {$kind eq "wire"} {
            set y [expr {($y1 + $y2) / 2 + $pitch}]
            set x [expr {($x1 + $x2) / 2}]
            $encoder newPath $layer ROUTED
            if {$x2 - $x1 >= $y2 - $y1} {
                $encoder addPoint $x1 $y 0
                $encoder addPoint $x2 $y 0
            } else {
                $encoder addPoint $x [expr {$y1 + $pitch}] 0
                $encoder addPoint $x [expr {$y2 + $pitch}] 0
            }
        }
    }
    $encoder end
    set changed [changed_nets $block $digests {}]
    error "ECO: [llength $changed] untouched nets changed: [lrange $changed 0 9]"
}

# A fresh global route of every signal net, with the routed wires set aside meanwhile. The guides
# kept in the routed database date from before the last repair at global route, and the resizer
# builds the trees of the nets it changes from them.
set held [dict create]
foreach net [$block getNets] {
    $net clearGuides
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set held [$net getName] [list $net $wire]
    }
}
global_route -allow_congestion
foreach {name pair} $held {
    lassign $pair net wire
    $wire attach $net
}
puts "ECO: [dict size $held] routed nets set aside during the global route ([elapsed])"

# Sign-off's parasitics for the unchanged nets
read_parasitics
report_slack before

# Cells before the edits
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
# The flow's hold margin of 10 ps buffers some 320 endpoints here, and every buffer adds two nets to
# route, so the ECO takes a margin of its own.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_slack repaired

# Free and filler sites of each row
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set orients [dict create]
foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set fillers [dict create]
set pieces [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] $inst
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
}

# Cells that the repair added, resized or moved, and the sites that it emptied
set edited {}
set added 0
set resized 0
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend edited $inst
        incr added
    } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend edited $inst
        incr resized
    }
}
dict for {name cell} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lsearch -exact $edited $inst] < 0} continue
    lassign $cell master x y
    if {$inst eq "NULL"} { incr removed }
    set width [[[ord::get_db] findMaster $master] getWidth]
    dict lappend pieces $y [list $x [expr {$x + $width}]]
}
puts "ECO: $added cells added, $resized resized or moved, $removed removed"

# Access patterns of placed cells. Cells of one master and orientation whose origins agree modulo
# 108 nm in x (two sites, three M1 tracks) and 540 nm in y (two rows) share the router's access
# pattern index on this database, so a new cell takes the index and access points of such a cell.
# Pin access computed afresh (pin_access, or the router's own) gave two scan flops of base access
# points that the route could not use (DRT-1231), where the stored ones routed clean.
proc pattern_key {master orient x y} {
    return "$master $orient [expr {$x % 108}] [expr {$y % 540}]"
}
set patterns [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $edited $inst] >= 0 || [[$inst getMaster] getType] ne "CORE"} continue
    set key [pattern_key [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    if {![dict exists $patterns $key]} { dict set patterns $key $inst }
}

# Filler sites under signal wires on M1 and M2, or under vias from M1 and M2, stay free: a cell
# there would short its pins to wires that the route holds fixed (68 violations left on base-eco-3,
# shorts on M1, V1 and M2). Wires on M1 keep one site of spacing.
set row_base [tcl::mathfunc::min {*}[dict keys $orients]]
set blocked [dict create]
set low_shapes {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind layer box
        set name [$layer getName]
        if {$name ni {M1 M2 M3}} continue
        lappend low_shapes [list [$net getName] {*}$box]
        if {$name eq "M3"} continue
        lassign $box x1 y1 x2 y2
        if {$name eq "M1"} {
            set x1 [expr {$x1 - $site}]
            set x2 [expr {$x2 + $site}]
        }
        set first [expr {$row_base + (($y1 - $row_base) / $row_height) * $row_height}]
        for {set y $first} {$y < $y2} {incr y $row_height} {
            dict lappend blocked $y [list $x1 $x2 [$net getName]]
        }
    }
}

# Runs of abutting free sites per row, less the blocked ones
set spans [dict create]
dict for {y row_pieces} $pieces {
    set runs {}
    foreach piece [lsort -integer -index 0 $row_pieces] {
        lassign $piece x1 x2
        if {[llength $runs] > 0 && [lindex $runs end 1] == $x1} {
            lset runs end 1 $x2
        } else {
            lappend runs [list $x1 $x2]
        }
    }
    if {[dict exists $blocked $y]} {
        set open {}
        set cuts [lsort -integer -index 0 [dict get $blocked $y]]
        foreach run $runs {
            lassign $run x1 x2
            foreach cut $cuts {
                lassign $cut c1 c2
                if {$c2 <= $x1} continue
                if {$c1 >= $x2} break
                if {$c1 > $x1} { lappend open [list $x1 [expr {$x1 + (($c1 - $x1) / $site) * $site}]] }
                set x1 [expr {max($x1, $x1 + (($c2 - $x1 + $site - 1) / $site) * $site)}]
            }
            if {$x2 > $x1} { lappend open [list $x1 $x2] }
        }
        set runs $open
    }
    dict set spans $y $runs
}

# Each edited cell goes to the nearest run that it fits, and only the fillers under it are removed.
# Other cells never move. A new cell keeps one free site on either side, because its access points
# come from a cell with other neighbours: abutted, hold18145 and place12578 left two M1 spacing
# violations between their pins (base-eco-7).
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $edited] {
    set width [[$inst getMaster] getWidth]
    if {[[$inst getMaster] getHeight] != $row_height} {
        error "ECO: [$inst getName] is not one row high"
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x0 y0
    set best {}
    dict for {y runs} $spans {
        set orient [dict get $orients $y]
        set index 0
        foreach run $runs {
            lassign $run x1 x2
            set low [expr {$x1 + $site}]
            set high [expr {$x2 - $site - $width}]
            if {$high >= $low} {
                set near [expr {$x1 + round(double($x0 - $x1) / $site) * $site}]
                set near [expr {min(max($near, $low), $high)}]
                foreach x [list $near [expr {$near + $site}] [expr {$near - $site}]] {
                    if {$x < $low || $x > $high} continue
                    if {![dict exists $patterns [pattern_key $master $orient $x $y]]} continue
                    set cost [expr {abs($x - $x0) + abs($y - $y0)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y $index]
                    }
                    break
                }
            }
            incr index
        }
    }
    if {$best eq ""} { error "ECO: no free sites for [$inst getName]" }
    lassign $best cost x y index
    set kept {}
    foreach filler [dict get $fillers $y] {
        set box [$filler getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
            odb::dbInst_destroy $filler
        } else {
            lappend kept $filler
        }
    }
    dict set fillers $y $kept
    $inst setLocation $x $y
    $inst setOrient [dict get $orients $y]
    $inst setPlacementStatus PLACED
    set model [dict get $patterns [pattern_key $master [$inst getOrient] $x $y]]
    $inst setPinAccessIdx [$model getPinAccessIdx]
    foreach iterm [$inst getITerms] {
        foreach point [[$model findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
            $iterm setAccessPoint [$point getMPin] $point
        }
    }
    lassign [lindex [dict get $spans $y] $index] x1 x2
    set split {}
    if {$x > $x1} { lappend split [list $x1 $x] }
    if {$x2 > $x + $width} { lappend split [list [expr {$x + $width}] $x2] }
    dict set spans $y [lreplace [dict get $spans $y] $index $index {*}$split]
    puts "ECO: [$inst getName] ([[$inst getMaster] getName]) placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, [expr {$cost / 1000.0}] um from where the repair put it"
}

# Touched nets lose their wires: new nets, nets whose pins changed, and nets of edited cells
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst $edited {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
# Signal nets with wires on M1 to M3 within 1.08 um (four rows) of the standard cells of touched
# nets are routed again with them, so that the router may move them. Held in place, the nets over
# those cells alone left 41 violations (base-eco-4), and a second route in the same session stops
# with DRT-0053 (base-eco-5). With M1 and M2 over the cells only (base-eco-6 and 7), 21 were left,
# half of them against held wires next to the cells, two against clock nets. Clock nets are routed
# again only near the new cells, to keep the clock tree as built, and macros open no window, since
# with them 4,982 nets came in, 216 of them clock nets (base-eco-8).
set halo 1080
proc add_window {windows_name box halo row_base row_height} {
    upvar $windows_name windows
    set bottom [expr {[$box yMin] - $halo}]
    set first [expr {$row_base + (($bottom - $row_base) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax] + $halo} {incr y $row_height} {
        dict lappend windows $y [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
}
set windows [dict create]
foreach net [dict values $touched] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        add_window windows [$inst getBBox] $halo $row_base $row_height
    }
}
set clock_windows [dict create]
foreach inst $edited {
    add_window clock_windows [$inst getBBox] $halo $row_base $row_height
}
set neighbours [dict create]
foreach shape $low_shapes {
    lassign $shape name x1 y1 x2 y2
    if {[dict exists $touched $name] || [dict exists $neighbours $name]} continue
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
        set near $clock_windows
    } else {
        set near $windows
    }
    set first [expr {$row_base + (($y1 - $row_base) / $row_height) * $row_height}]
    for {set y $first} {$y < $y2} {incr y $row_height} {
        if {![dict exists $near $y]} continue
        foreach window [dict get $near $y] {
            lassign $window w1 w2
            if {$x2 > $w1 && $x1 < $w2} {
                dict set neighbours $name [$block findNet $name]
                break
            }
        }
        if {[dict exists $neighbours $name]} break
    }
}
set clocks 0
foreach net [dict values $neighbours] {
    if {[$net getSigType] eq "CLOCK"} { incr clocks }
}
puts "ECO: [dict size $neighbours] nets near the cells of touched nets are routed again, $clocks of them clock nets"
set touched [dict merge $touched $neighbours]
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
puts "ECO: [dict size $touched] touched nets ([elapsed])"

# Guides only on touched nets, and every touched net with two pins or more has some
set unguided {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} {
        if {[llength [net_pins $net]] > 1 && [llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    } else {
        $net clearGuides
    }
}
if {[llength $unguided] > 0} {
    error "ECO: touched nets without guides: $unguided"
}

# Fillers and decaps are removed for the route and placed again after it, as in the flow. Their M1
# shapes stood against two of the 21 violations of base-eco-7.
set spacers 0
foreach row_fillers [dict values $fillers] {
    foreach filler $row_fillers {
        odb::dbInst_destroy $filler
        incr spacers
    }
}
puts "ECO: $spacers fillers removed for the route"

# The detailed router rewrites every signal net that it reads and rips up wires next to its own,
# so every untouched net is held as a special net for the route. Its wire is set aside, and its
# shapes stand in as special wires, which the router never moves.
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
                # Direction 1 is horizontal, 2 vertical; COREWIRE keeps the ends as drawn.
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
set held [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set held [$net getName] [list $net [hold_as_special $net]]
}
puts "ECO: [dict size $held] untouched nets held as special nets ([elapsed])"

# Route of the touched nets. The router takes the access points from the database, since its own
# pin access on held nets ends in a crash in dbITerm::setAccessPoint.
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -no_pin_access \
        -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
} message]
set log [utl::teeStringEnd]
if {$failed} {
    error "ECO: detailed route failed: $message"
}
set left [detailed_route_num_drvs]
set counts {}
foreach {- count} [regexp -all -inline {Number of violations = (\d+)} $log] { lappend counts $count }
puts "ECO: router violations per iteration: $counts ([elapsed])"

# Untouched nets back to signal nets with their own wires
foreach {name pair} $held {
    lassign $pair net wire
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
}

# Checks
set changed [changed_nets $block $digests $touched]
set compared 0
foreach name [dict keys $digests] {
    if {![dict exists $touched $name]} { incr compared }
}
if {[llength $changed] > 0} {
    error "ECO: [llength $changed] untouched nets changed: [lrange $changed 0 9]"
}
puts "ECO: $compared untouched nets compared, none changed"
if {$left > 0} {
    error "ECO: $left routing violations left after $::env(ECO_ROUTE_ITERATIONS) iterations"
}
set unrouted {}
foreach net [dict values $touched] {
    if {[llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} {
    error "ECO: touched nets left without wires: $unrouted"
}
set antennas [check_antennas]
if {$antennas > 0} {
    error "ECO: $antennas antenna violations after the route"
}

# Fill, supplies and the result
filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
source $::env(DESIGN_DIR)/connect_supplies.tcl
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "ECO: done in [elapsed]"

# The SPEF from before the edits no longer fits the touched nets, so this is our own extraction.
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack after
