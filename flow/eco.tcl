# Timing ECO on the routed database
#
# Reads the routed and filled database, times it on extracted parasitics (sign-off's SPEF from
# ECO_SPEF_DIR where given, else our own extraction), repairs the remaining hold and setup misses
# with buffers and resizing, and routes only the nets that the edits touched. The result is
# 5_route.odb, which the finishing stage takes from there.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set block [ord::get_db_block]

proc read_parasitics {} {
    if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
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

read_parasitics
report_slack before

# Cells before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair with unchanged cells held in place
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Wires of every net whose cells were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets rerouted"
# The routed wires fill most of the global grid, so the new guides may overflow in places. The
# detailed router settles those.
global_route -end_incremental -allow_congestion

# A detailed route with nothing to do still walks every net, so it runs only after edits.
if {[dict size $touched] > 0} {
    set_thread_count $::env(NUM_CORES)
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

# Fill, supplies and the result
filler_placement $::env(FILL_CELLS)
source $::env(DESIGN_DIR)/connect_supplies.tcl
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# The SPEF from before the edits no longer fits, so the result is judged on our own extraction.
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack after
