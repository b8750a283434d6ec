# Supply pins on M7 only: both ends of every strap, and the outermost straps along the
# east and west edges. The chip grid feeds the block there and nowhere else.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set m7 [[ord::get_db_tech] findLayer M7]
set end_depth [expr {[$core yMin] - [$die yMin]}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial

    # pdngen leaves thin pins where the straps meet the die edge. They give way to the shapes below.
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }

    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m7 && ![$box isVia]} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $straps] < 2} {
        utl::error FLW 930 "$net_name has [llength $straps] M7 straps"
    }
    set straps [lsort -integer -index 0 $straps]

    set pins {}
    foreach strap $straps {
        lassign $strap x_min y_min x_max y_max
        if {$y_min != [$die yMin] || $y_max != [$die yMax]} {
            utl::error FLW 931 "$net_name M7 strap at x=[expr {$x_min / double($dbu)}] does not reach both edges"
        }
        lappend pins [list $x_min $y_min $x_max [expr {$y_min + $end_depth}]]
        lappend pins [list $x_min [expr {$y_max - $end_depth}] $x_max $y_max]
    }
    lappend pins [lindex $straps 0] [lindex $straps end]

    foreach box $pins {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m7 {*}$box
        $pin setPlacementStatus FIRM
    }
    puts "Power pins: $net_name on [llength $straps] M7 straps, [llength $pins] pin shapes"
}
