# Release 2.0's outline: the scan swap and the size report of release 1.5's floorplan script, then
# release 1.5's die and core in place of the size that the new netlist would give, so that the
# outline and every signal pin stay where the chip has them (Tamarack-SAC design plan, section Speed
# grades). The report then gives the utilization of the fixed core.

source $::env(DESIGN_DIR)/floorplan.tcl

set ::env(DIE_AREA) $::env(GRADE_DIE_AREA)
set ::env(CORE_AREA) $::env(GRADE_CORE_AREA)
lassign $::env(GRADE_DIE_AREA) - - die_width die_height
lassign $::env(GRADE_CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set report [open $::env(REPORTS_DIR)/2_floorplan_size.txt w]
foreach {label value} [list \
    cell_area_um2 $cell_area macro_area_um2 $macro_area \
    utilization_pct [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    core_width_um $core_width core_height_um $core_height \
    die_width_um $die_width die_height_um $die_height] {
    puts $report [format "%-16s %.2f" $label $value]
    puts [format "Floorplan, fixed outline: %-16s %.2f" $label $value]
}
close $report
