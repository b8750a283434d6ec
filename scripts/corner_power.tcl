# Power of the routed block at one corner, in OpenROAD (openroad -no_init -exit scripts/corner_power.tcl),
# with the switching activity that a sign-off run of the same database recorded from the workload
# (its activity/activity.tcl) and that corner's parasitics from the same run. A figure for the records
# and no check: the sign-off command's own power and IR figures stay the ones that sign the block off.
# The macros' Liberty views carry no power groups (scripts/macro_liberty.py), so the figures are the
# standard cells' alone. Fails when a figure is missing or fewer than 90% of the pins are annotated.
#   POWER_LIBS      Liberty files of the corner, the macros' among them
#   POWER_ODB       the routed database that the sign-off run read (its layout/final.odb)
#   POWER_SDC       the functional constraints (read at the grade's CORE_PERIOD_PS)
#   POWER_SPEF      the corner's parasitics from the sign-off run
#   POWER_ACTIVITY  the sign-off run's activity file
#   POWER_CORNER    the corner's name, for the output line
#   POWER_OUT       the figures, one "name value" a line

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Pins whose activity came from the workload and pins left to the tool's default
set annotated 0
set counted 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd]} continue
    incr counted
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}
if {$counted == 0 || $annotated < 0.9 * $counted} {
    error "corner_power: only $annotated of $counted pins carry the workload's activity"
}

set report [open $::env(POWER_OUT).rpt w]
close $report
report_power -digits 6 > $::env(POWER_OUT).rpt
set handle [open $::env(POWER_OUT).rpt]
set total ""
foreach line [split [read $handle] \n] {
    if {[regexp {^Total\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)} $line - internal switching leakage sum]} {
        set total [list $internal $switching $leakage $sum]
    }
}
close $handle
if {$total eq ""} { error "corner_power: no Total row in $::env(POWER_OUT).rpt" }
lassign $total internal switching leakage sum
set handle [open $::env(POWER_OUT) w]
puts $handle "corner $::env(POWER_CORNER)"
puts $handle "pins_annotated $annotated of $counted"
puts $handle "internal_mW [format %.3f [expr {$internal * 1e3}]]"
puts $handle "switching_mW [format %.3f [expr {$switching * 1e3}]]"
puts $handle "leakage_mW [format %.4f [expr {$leakage * 1e3}]]"
puts $handle "total_mW [format %.3f [expr {$sum * 1e3}]]"
close $handle
puts "corner_power: $::env(POWER_CORNER) total [format %.3f [expr {$sum * 1e3}]] mW, leakage [format %.4f [expr {$leakage * 1e3}]] mW, $annotated of $counted pins annotated"
