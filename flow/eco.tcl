# Timing ECO on the routed database
#
# Reads the routed and filled database, times it on extracted parasitics (sign-off's SPEF from
# ECO_SPEF_DIR where given, else our own extraction), repairs the remaining hold and setup misses
# with buffers and resizing, and routes only the nets that the edits touched. The result is
# 5_route.odb, which the finishing stage takes from there.
#
# The resizer builds the trees of the nets it changes from a global route, and the guides kept in
# the routed database date from before the last placement repair (RSZ-0074 on a stale net, and a
# crash in GlobalRouter::addDirtyNet without any). So every signal wire is detached, a fresh global
# route is made, and the wires are attached again before the edits. The detailed router routes
# every net that has guides, so the guides of the nets that the edits left alone are cleared before
# it runs; those nets keep their wires as they are.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

proc read_parasitics {} {
    if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
        # Sign-off writes one SPEF per corner, named SS, TT and FF.
        foreach {corner name} {slow SS fast FF} {
            read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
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

# A fresh global route of every signal net, with the routed wires set aside meanwhile
remove_fillers
set held [dict create]
foreach net [$block getNets] {
    $net clearGuides
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set held [$net getName] [list $net $wire]
    }
}
global_route -allow_congestion
foreach {name pair} $held {
    lassign $pair net wire
    $wire attach $net
}
puts "ECO: [dict size $held] routed nets set aside during the global route"

# Parasitics after the global route, so that the extracted ones stand on every unchanged net
read_parasitics
report_slack before

# Cells before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair with unchanged cells held in place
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
global_route -end_incremental -allow_congestion

set cleared 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} continue
    if {[llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
    }
}
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} { incr guided }
}
puts "ECO: guides cleared on $cleared untouched nets, $guided nets left to route"

# A detailed route with nothing to do still walks every net, so it runs only after edits. It can
# stop with DRT-1231 on pins of untouched nets next to the edits, which the router ripped up but
# has no access point for. Those nets then lose their wires too and get guides, and the route runs
# again, up to four times. On passbr each round met other such pins (three scan pins in three
# rounds of 12 minutes, run eco-5). Routing the whole design again on fresh guides instead left
# long nets two to five times longer and setup at -187 ps (run full-base), so it is not done; if
# the rounds run out the ECO fails, and make eco goes on with the routed database unchanged.
# The route of the touched nets on base (run eco2-base) stood at 3,399, 3,361 and 3,356
# violations in its iterations 2 to 4, mostly M2 spacing, so it stops after ten iterations and
# fails if any violation is left.
set ::eco_route_iterations 10
proc clear_guides_of_routed {block} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} { $net clearGuides }
    }
}
proc route_touched {block} {
    for {set round 1} {$round <= 4} {incr round} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
                -droute_end_iter $::eco_route_iterations
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            set left [detailed_route_num_drvs]
            if {$left > 0} {
                error "ECO: $left routing violations left after $::eco_route_iterations iterations"
            }
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {[llength $pins] == 0} {
            error "ECO: detailed route failed: $message"
        }
        foreach {- pin} $pins {
            # The log names the pin as the database does, brackets escaped.
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { error "ECO: no instance for $pin" }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            puts "ECO: round $round, $pin has no access point; net [$net getName] is routed afresh"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -allow_congestion
        clear_guides_of_routed $block
    }
    error "ECO: the detailed route still stopped on pins without access after four rounds"
}
if {$guided > 0} {
    route_touched $block
    # Rerouted nets can break the antenna rules again.
    # The diodes' nets lose their wires and get fresh guides.
    if {[check_antennas] > 0} {
        set cells [dict create]
        foreach inst [$block getInsts] { dict set cells [$inst getName] 1 }
        repair_antennas
        foreach inst [$block getInsts] {
            if {[dict exists $cells [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        global_route -allow_congestion
        clear_guides_of_routed $block
        route_touched $block
    }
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
