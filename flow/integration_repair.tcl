# Repair round of the integration ECO: the nets that the last route left in violations are routed
# again, every other wire held, in a session of its own

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_integration_partial.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
source $::env(DESIGN_DIR)/integration_procs.tcl

set digests [dict create]
set handle [open $::env(RESULTS_DIR)/integration_digests.txt]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} { dict set digests [lindex $line 0] [lindex $line 1] }
}
close $handle
set touched [dict create]
set handle [open $::env(RESULTS_DIR)/integration_nets.txt]
foreach name [split [read $handle] \n] {
    if {$name ne ""} { dict set touched $name [$block findNet $name] }
}
close $handle

# Nets named in the last route's violations, and the signal nets of new cells named there
set again [dict create]
set handle [open $::env(REPORTS_DIR)/5_5_integration_drc.rpt]
set report [read $handle]
close $handle
foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "integration ECO: no net $name from the violation report" }
    if {![$net isSpecial]} { dict set again $name $net }
}
foreach {- name} [regexp -all -inline {inst:(\S+)} $report] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match int_* $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} { dict set again [$net getName] $net }
    }
}
if {[dict size $again] == 0} { error "integration ECO: the violation report names no net" }
puts "integration ECO: repair round on [dict size $again] nets: [lsort [dict keys $again]]"
set touched [dict merge $touched $again]

set left [route_nets $block $again]
check_wires $block $digests $touched
if {$left > 0} {
    hand_on $block $digests $touched $left
}
write_result $block $digests $touched
