# Scan swap, then the outline sized from the netlist that will be placed

source $::env(DESIGN_DIR)/scan_swap.tcl

# Cell and macro area after the swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the starting utilization and aspect, in whole rows
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {$aspect * $core_height}]

# The die keeps the same aspect: 1.08 um (4 rows) above and below the core, 2.16 um beside it.
set margin_y 1.08
set margin_x [expr {$aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_floorplan_size.txt w]
foreach {label value} [list \
    cell_area_um2 $cell_area macro_area_um2 $macro_area \
    utilization_pct [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    core_width_um $core_width core_height_um $core_height \
    die_width_um $die_width die_height_um $die_height] {
    puts $report [format "%-16s %.2f" $label $value]
    puts [format "Floorplan: %-16s %.2f" $label $value]
}
close $report
