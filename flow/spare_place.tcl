# Spare cells of release 2.0, placed before global and detailed routing
#
# The groups of eco/spare_mix.txt go where eco/spare_plan.py puts them, on the free sites of the
# placed database with its clock tree, so that every standard cell has a whole group within the
# bound. Nothing is routed yet, so a site needs no clearance from wires: the planner gets every
# free run of every row, and the same access entry for each master, orientation and offset. Each
# spare cell is FIRM and dont_touch, so that repair and legalization after it leave it where it is
# and as it is, and the router then sees it like any other cell. Inputs are tied through the
# group's tie cells; outputs stay open. Sourced from the global route stage's first hook, inside a
# procedure.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_work $::env(SPARE_WORK)
file mkdir $spare_work
foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "spare cells: the database already has [$inst getName]" }
}

# The group's functions: function, master, count and the tie net of its inputs
set spare_mix {}
set handle [open $::env(SPARE_MIX)]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4 || ![string is integer -strict [lindex $line 2]] || [lindex $line 3] ni {low high -}} {
        error "spare cells: cannot read '$line' in $::env(SPARE_MIX)"
    }
    lappend spare_mix {*}$line
}
close $handle

# What the planner reads: sites, rows, masters, standard cells, free runs and keep-outs
set out [open $spare_work/sites.txt w]
set rows [$spare_block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
puts $out "site $site_width $row_height $::env(SPARE_SITE_GAP)"
# Rows stop at the macros, so a height can hold several rows.
set orients [dict create]
set row_spans {}
foreach row $rows {
    set box [$row getBBox]
    lassign [$row getOrigin] - y
    dict set orients $y [$row getOrient]
    lappend row_spans [list $y [$box xMin] [$box xMax]]
    puts $out "row $y [$row getOrient] [$box xMin] [$box xMax]"
}
set spare_masters [dict create]
foreach {function master count tie} $spare_mix {
    set object [$spare_db findMaster $master]
    if {$object eq "NULL"} { error "spare cells: no master $master" }
    dict set spare_masters $master $object
    puts $out "master $function $master [$object getWidth] $count"
}
# One access entry for each master, row orientation and offset that a site can have: with no wire
# in the database, every site's access is the router's to choose.
set offsets_x [lsort -unique [lmap row $rows { expr {[lindex [$row getOrigin] 0] % 108} }]]
set offsets_x [lsort -unique [concat $offsets_x [lmap x $offsets_x { expr {($x + $site_width) % 108} }]]]
dict for {y orient} $orients {
    foreach master [dict keys $spare_masters] {
        foreach x $offsets_x {
            set key "$master $orient $x [expr {$y % 540}]"
            if {![info exists seen($key)]} {
                set seen($key) 1
                puts $out "access $key - 0 0"
            }
        }
    }
}
# Occupied stretches of each row, then the free runs between them
set taken [dict create]
set standard 0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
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
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
    set type [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_WELLTAP" || $type eq "CORE_SPACER"} continue
    puts $out "cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    incr standard
}
# Free stretches of the rows count as cells for the bound too, every 2.16 um: the repairs after the
# spare set put buffers where no cell stood, and in ghz4 the long-wire buffers of the global route's
# repair at the west edge ended 49.4 um from a whole group (34 cells over 25 um, check_spares.py).
proc free_points {out y low high height} {
    set step 2160
    for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
        puts $out "cell $x [expr {$y + $height / 2}]"
    }
}
set free_sites 0
foreach span $row_spans {
    lassign $span y low high
    set edge $low
    set stretches [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach stretch $stretches {
        lassign $stretch from to
        if {$to <= $low || $from >= $high} continue
        set from [expr {max($from, $low)}]
        set to [expr {min($to, $high)}]
        if {$from > $edge} {
            puts $out "fill $y $edge $from"
            incr free_sites [expr {($from - $edge) / $site_width}]
            free_points $out $y $edge $from $row_height
        }
        set edge [expr {max($edge, $to)}]
    }
    if {$high > $edge} {
        puts $out "fill $y $edge $high"
        incr free_sites [expr {($high - $edge) / $site_width}]
        free_points $out $y $edge $high $row_height
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "spare cells: $standard standard cells, $free_sites free sites"

# The plan
exec $::env(SPARE_PYTHON) $::env(SPARE_PLANNER) $spare_work/sites.txt $spare_work/plan.txt \
    --bound-um $::env(SPARE_BOUND_UM) --lattice-um $::env(SPARE_LATTICE_UM) --reach-um $::env(SPARE_REACH_UM) \
    --first-reach-um $::env(SPARE_FIRST_REACH_UM) >@ stdout
file copy -force $spare_work/plan.txt $::env(RESULTS_DIR)/spare_plan.txt

set spare_ties [dict create]
foreach {function master count tie} $spare_mix { dict set spare_ties $function $tie }
set spare_added {}
set spare_groups [dict create]
set handle [open $spare_work/plan.txt]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
    lassign $line group function index master x y
    if {[llength $line] > 6} { error "spare cells: the plan sends held nets back to the router in '$line'" }
    set name spare_${group}_${function}_$index
    set inst [odb::dbInst_create $spare_block [dict get $spare_masters $master] $name]
    if {$inst eq "NULL"} { error "spare cells: cannot create $name" }
    set width [[$inst getMaster] getWidth]
    # The orientation first: it flips the cell about its origin, and the location then sets the
    # lower-left corner.
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y || [$box xMax] != $x + $width} {
        error "spare cells: $name lies at [$box xMin] [$box yMin], not at $x $y"
    }
    lappend spare_added $inst
    dict lappend spare_groups $group [list $function $inst]
}
close $handle

# Ties: each group's tie-low and tie-high cells drive the inputs of its cells; outputs stay open.
dict for {group cells} $spare_groups {
    set low [odb::dbNet_create $spare_block spare_${group}_low]
    set high [odb::dbNet_create $spare_block spare_${group}_high]
    foreach cell $cells {
        lassign $cell function inst
        set tie [dict get $spare_ties $function]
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

# Connected first, supplies too: odb refuses a new connection to a dont_touch cell, and
# global_connect skips one.
source $::env(DESIGN_DIR)/connect_supplies.tcl
foreach inst $spare_added { $inst setDoNotTouch 1 }
foreach net [$spare_block getNets] {
    if {[string match spare_*_low [$net getName]] || [string match spare_*_high [$net getName]]} { $net setDoNotTouch 1 }
}
check_placement -verbose
set handle [open $::env(RESULTS_DIR)/spare_cells.txt w]
foreach cell $spare_added { puts $handle "added [$cell getName] [[$cell getMaster] getName]" }
close $handle
puts "spare cells: [llength $spare_added] cells in [dict size $spare_groups] groups, FIRM and dont_touch"
