# Worst setup and hold slack through each spare cell that the metal-only fix took, at one corner and
# mode, from sign-off's layout and parasitics (openroad -exit scripts/fix_paths.tcl)
#   PATHS_STA     sign-off's timing script of the corner and mode, whose Liberty list is read: its
#                 copies of the flops' Liberty keep their D checks with scan enable high
#   PATHS_ODB     sign-off's copy of the routed database
#   PATHS_SPEF    sign-off's parasitics of the corner
#   PATHS_SDC     the mode's constraints
#   PATHS_RECORD  the stage's fix_record.txt
#   PATHS_OUT     one line a cell: cell, gate, setup slack and hold slack in ps, and the endpoints

suppress_message STA 1212
set handle [open $::env(PATHS_STA)]
set libs {}
foreach line [split [read $handle] \n] {
    if {[string match {set ::so::libs *} $line]} { set libs [string range $line 16 end-1] }
}
close $handle
if {![regexp {^list } $libs]} { error "fix paths: no Liberty list in $::env(PATHS_STA)" }
foreach lib [lrange $libs 1 end] { read_liberty $lib }
read_db $::env(PATHS_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) { read_sdc $sdc }

set cells {}
set handle [open $::env(PATHS_RECORD)]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "take"} { lappend cells [list [lindex $line 1] [lindex $line 3]] }
}
close $handle
if {[llength $cells] == 0} { error "fix paths: no taken cell in $::env(PATHS_RECORD)" }

# The worst path of every path group through the pin (clocks, and the crossings' max and min
# delays), and of those the one with the least slack
proc worst {side pin} {
    set best {}
    foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
        if {$best eq "" || [$path slack] < [$best slack]} { set best $path }
    }
    if {$best eq ""} { return [list - -] }
    return [list [format %.1f [expr {[$best slack] * 1e12}]] [get_full_name [$best pin]]]
}

set out [open $::env(PATHS_OUT) w]
foreach cell $cells {
    lassign $cell name gate
    set pin [get_pins $name/Y]
    lassign [worst max $pin] setup setup_end
    lassign [worst min $pin] hold hold_end
    puts $out "$name $gate $setup $hold $setup_end $hold_end"
}
close $out
