# Power grid: M1 and M2 rails, M5 straps over rows and macros, M6 east-west, M7 north-south

source $::env(DESIGN_DIR)/grid.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -pitch $grid_m5_pitch \
    -spacing [expr {$grid_m5_pitch / 2 - $grid_m5_width}] \
    -offset [grid_on_track $core_x0 $grid_m5_first 0.012 0.048]
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -pitch $grid_m6_pitch \
    -spacing [expr {$grid_m6_pitch / 2 - $grid_m6_width}] \
    -offset [grid_on_track $core_y0 $grid_m6_first 0.016 0.064]

# M7, one strap at a time
# The first VDD strap lies on the west core edge and the last VSS strap on the east edge, and the
# straps between are spread evenly, each centred on a track. pdngen wants every strap to end
# a full width inside the core.
set first [grid_on_track $core_x0 [expr {$grid_m7_width / 2}] 0.016 0.064]
set last [expr {$core_x1 - $grid_m7_width - $core_x0}]
set last [expr {$last - fmod($last - $first, 0.064)}]
set pairs [expr {int(floor(($last - $first) / $grid_m7_min_pitch + 0.5))}]
set step [expr {($last - $first) / (2 * $pairs - 1)}]
for {set strap 0} {$strap < 2 * $pairs} {incr strap} {
    set offset [expr {$first + 0.064 * round($strap * $step / 0.064)}]
    add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -pitch [expr {2 * $step}] \
        -offset $offset -nets [expr {$strap % 2 ? "VSS" : "VDD"}] -number_of_straps 1 -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
# Four cuts a crossing keep the M3 and M4 landings narrow. With a cut under the whole 0.504 um
# strap, the landings closed about a fifth of the M3 tracks, and detailed routing was left with
# M3 spacing errors against them that it could not clear.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 4
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces its M6 to M7 cuts 34 nm apart, and the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grid
# The macros' supply pins are M4 stripes across their full width, met by the M5 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} \
    -orient {R0 MY MX R180}
add_pdn_connect -grid macros -layers {M4 M5}
