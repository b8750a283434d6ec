# Spare cells of release 1.4 on the routed database of release 1.3
#
# Spare groups go to free sites (filler sites clear of signal wires on M1 and M2) where
# eco/spare_plan.py puts them, so that every standard cell has a whole group within the bound.
# No placed cell moves, changes or goes; only the fillers under the spare cells are removed, and
# the gaps left beside them are filled again. Every input of a spare cell is tied through its
# group's tie cells and every output is left open. Only the groups' tie nets are routed, and every
# other wire is held as drawn (flow/integration_procs.tcl, the integration ECO's route).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
source $::env(DESIGN_DIR)/integration_procs.tcl

# The group's functions (eco/spare_mix.txt): function, master, count and the tie net of its inputs
set mix {}
set handle [open $::env(SPARE_MIX)]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4 || ![string is integer -strict [lindex $line 2]] || [lindex $line 3] ni {low high -}} {
        error "spare cells: cannot read '$line' in $::env(SPARE_MIX)"
    }
    lappend mix {*}$line
}
close $handle

# Wires and pins of every signal net before the spare cells
set digests [dict create]
set connections [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        dict set digests [$net getName] [wire_digest [$net getWire]]
    }
}
puts "spare cells: [dict size $digests] routed signal nets recorded ([elapsed])"
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "spare cells: the start database already has [$inst getName]" }
}

# Access patterns of placed cells: a spare cell takes those of a placed cell of its master and
# orientation whose origin agrees modulo 108 nm in x and 540 nm in y (the integration ECO's rule),
# since the router's own pin access on held nets crashes.
proc pattern_key {master orient x y} {
    return "$master $orient [expr {$x % 108}] [expr {$y % 540}]"
}

# What the plan reads: sites, rows, masters, standard cells, fillers, keep-outs, the access points
# of each pattern's connected pins, wires and vias on M1 by row, and shapes on M2
set work $::env(SPARE_WORK)
file mkdir $work
set out [open $work/sites.txt w]
set rows [$block getRows]
set site [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
puts $out "site $site $row_height $::env(SPARE_SITE_GAP)"
set orients [dict create]
foreach row $rows {
    set box [$row getBBox]
    lassign [$row getOrigin] - y
    dict set orients $y [$row getOrient]
    puts $out "row $y [$row getOrient] [$box xMin] [$box xMax]"
}
set row_base [tcl::mathfunc::min {*}[dict keys $orients]]
set spare_masters [dict create]
foreach {function master count tie} $mix {
    set object [$db findMaster $master]
    if {$object eq "NULL"} { error "spare cells: no master $master" }
    dict set spare_masters $master $object
    puts $out "master $function $master [$object getWidth] $count"
    # Shapes of the master on M2 (pins and obstructions), in the master's own frame: a held wire on
    # M2 across one of them would short it.
    set boxes [$object getObstructions]
    foreach mterm [$object getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
            puts $out "shape $master [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
set patterns [dict create]
set standard 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set box [$inst getBBox]
    if {$type eq "CORE_SPACER"} {
        puts $out "fill [$box yMin] [$box xMin] [$box xMax]"
        continue
    }
    if {[$master isBlock]} {
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            puts $out "keepout [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}]\
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]"
        } else {
            puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        continue
    }
    if {![string match CORE* $type] || $type eq "CORE_WELLTAP"} continue
    puts $out "cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    incr standard
    if {![dict exists $spare_masters [$master getName]]} continue
    set key [pattern_key [$master getName] [$inst getOrient] {*}[$inst getLocation]]
    if {[dict exists $patterns $key]} continue
    dict set patterns $key $inst
    # The pins that a spare cell connects: the inputs, and a tie cell's output
    set tie_cell [string match TIE* [$master getName]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {!$tie_cell && [$mterm getIoType] ne "INPUT"} continue
        set points [$iterm getPrefAccessPoints]
        if {[llength $points] == 0} { error "spare cells: [$inst getName]/[$mterm getName] has no access point" }
        foreach point $points {
            puts $out "access $key [$mterm getName] [join [$point getPoint]]"
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind layer box
        set name [$layer getName]
        if {$name ni {M1 M2}} continue
        lassign $box x1 y1 x2 y2
        # A via from M1 reaches M2 too.
        if {$name eq "M2" || $kind eq "via"} {
            puts $out "m2 $x1 $y1 $x2 $y2 [$net getName] [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]"
        }
        if {$name eq "M1"} {
            set first [expr {$row_base + (($y1 - $row_base) / $row_height) * $row_height}]
            for {set y $first} {$y < $y2} {incr y $row_height} {
                puts $out "blocked $y $x1 $x2"
            }
        }
        incr shapes
    }
}
close $out
puts "spare cells: $standard standard cells, $shapes wire shapes on M1 and M2 ([elapsed])"

# The plan
exec $::env(SPARE_PYTHON) $::env(SPARE_PLANNER) $work/sites.txt $work/plan.txt \
    --bound-um $::env(SPARE_BOUND_UM) --lattice-um $::env(SPARE_LATTICE_UM) --reach-um $::env(SPARE_REACH_UM) \
    --first-reach-um $::env(SPARE_FIRST_REACH_UM) >@ stdout

# Fillers by row, to remove those under each spare cell
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    dict lappend fillers [[$inst getBBox] yMin] $inst
}

set ties [dict create]
foreach {function master count tie} $mix { dict set ties $function $tie }
set added {}
set removed_fillers {}
set groups [dict create]
set cleared [dict create]
set cleared_by [open $::env(RESULTS_DIR)/spare_cleared.txt w]
set handle [open $work/plan.txt]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
    lassign $line group function index master x y
    set name spare_${group}_${function}_$index
    # Held nets with a shape on M2 in the cell's way, which the plan sends back to the router only
    # where no clear site lay within reach
    foreach held [lrange [split [string trim $line] " "] 6 end] {
        if {[$block findNet $held] eq "NULL"} { error "spare cells: the plan names no net $held" }
        dict set cleared $held 1
        puts $cleared_by "$name $held"
    }
    set inst [odb::dbInst_create $block [dict get $spare_masters $master] $name]
    if {$inst eq "NULL"} { error "spare cells: cannot create $name" }
    set width [[$inst getMaster] getWidth]
    set kept {}
    foreach filler [dict get $fillers $y] {
        set box [$filler getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
            lappend removed_fillers [$filler getName]
            odb::dbInst_destroy $filler
        } else {
            lappend kept $filler
        }
    }
    dict set fillers $y $kept
    # The orientation first: it flips the cell about its origin, and the location then sets the
    # lower-left corner.
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y || [$box xMax] != $x + $width} {
        error "spare cells: $name lies at [$box xMin] [$box yMin], not at $x $y"
    }
    set key [pattern_key $master [$inst getOrient] $x $y]
    if {![dict exists $patterns $key]} { error "spare cells: no placed cell gives $name the access pattern $key" }
    set model [dict get $patterns $key]
    $inst setPinAccessIdx [$model getPinAccessIdx]
    foreach iterm [$inst getITerms] {
        foreach point [[$model findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
            $iterm setAccessPoint [$point getMPin] $point
        }
    }
    lappend added $inst
    dict lappend groups $group [list $function $inst]
}
close $handle
close $cleared_by
puts "spare cells: [llength $added] cells in [dict size $groups] groups, [llength $removed_fillers] fillers removed,\
    [dict size $cleared] held nets to route again ([elapsed])"

# Ties: each group's tie-low and tie-high cells drive the inputs of its cells; outputs stay open.
dict for {group cells} $groups {
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    foreach cell $cells {
        lassign $cell function inst
        set tie [dict get $ties $function]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$function eq "tielo"} {
                $iterm connect $low
            } elseif {$function eq "tiehi"} {
                $iterm connect $high
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {$tie eq "high" ? $high : $low}]
            }
        }
    }
    foreach net [list $low $high] {
        if {[llength [$net getITerms]] < 2} { error "spare cells: [$net getName] has no load" }
    }
}
source $::env(DESIGN_DIR)/connect_supplies.tcl

# Only the tie nets and the held nets that the plan sent back are routed; every other net keeps its
# wires.
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        if {![string match spare_* $name]} { error "spare cells: the pins of $name changed" }
        dict set touched $name $net
    } elseif {[dict exists $cleared $name]} {
        dict set touched $name $net
    }
}
puts "spare cells: [dict size $touched] nets to route, [dict size $cleared] of them held nets ([elapsed])"
set left [route_nets $block $touched]
file rename -force $::env(REPORTS_DIR)/5_5_integration_drc.rpt $::env(REPORTS_DIR)/5_5_spare_drc.rpt
filler_placement -prefix spare_fill_ $::env(FILL_CELLS)
set file [open $::env(RESULTS_DIR)/spare_cells.txt w]
foreach cell $added { puts $file "added [$cell getName] [[$cell getMaster] getName]" }
foreach name $removed_fillers { puts $file "removed $name" }
foreach inst [$block getInsts] {
    if {[string match spare_fill_* [$inst getName]]} { puts $file "added [$inst getName] [[$inst getMaster] getName]" }
}
close $file
check_wires $block $digests $touched
if {$left > 0} {
    write_db $::env(RESULTS_DIR)/5_5_spare_partial.odb
    error "spare cells: $left routing violations left after $::env(INT_ROUTE_ITERATIONS) iterations"
}

# The result: the nets routed, antennas, placement and the routed database
set handle [open $::env(RESULTS_DIR)/spare_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $handle $name }
close $handle
set antennas [check_antennas]
if {$antennas > 0} { error "spare cells: $antennas antenna violations after the route" }
source $::env(DESIGN_DIR)/connect_supplies.tcl
check_placement -verbose -report_file $::env(REPORTS_DIR)/5_5_spare_placement.rpt
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "spare cells: done in [elapsed]"
