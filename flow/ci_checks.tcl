# Checks on the placed database for CI: every name in the mode's SDC matches, no endpoint is
# unconstrained, the macros are legal, and every supply pin is connected.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_DATABASE)
set block [ord::get_db_block]
set failures {}

# Object queries fail on an empty match while the SDC is read
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ci_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [ci_COMMAND {*}$args]
        if {[llength $found] == 0} { error "COMMAND $args matches nothing" }
        return $found
    }]
}
if {[catch {read_sdc $::env(CI_SDC)} message]} {
    lappend failures "$::env(CI_SDC): $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ci_$command $command
}

# Constraints
# The asynchronous inputs have no input delay, only a set_max_delay. OpenSTA leaves registers
# behind a clock gate with SE held at 1 unclocked, so the shift mode skips this part and
# leaves it to the sign-off run, which times them.
if {$::env(CI_SETUP_CHECK)} {
    set report $::env(REPORTS_DIR)/ci_check_setup_[file rootname [file tail $::env(CI_SDC)]].txt
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
        -multiple_clock -loops -generated_clocks > $report
    set handle [open $report]
    set heading ""
    set findings {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^Warning: (.*)} $line -> heading]} continue
        set name [string trim $line]
        if {$name eq "" || ([string match "*missing set_input_delay*" $heading] && $name in $::env(CI_ASYNC_INPUTS))} continue
        lappend findings "$heading $name"
    }
    close $handle
    if {[llength $findings]} {
        lappend failures "check_setup with $::env(CI_SDC): [llength $findings] findings in $report, first [lindex $findings 0]"
    }
}

if {[info exists ::env(CI_PHYSICAL)] && $::env(CI_PHYSICAL)} {
    # Macros
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend failures "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "[$inst getName] lies outside the core"
        }
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend failures "[$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getId] < [$inst getId]} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
                [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend failures "[$inst getName] overlaps [$other getName]"
            }
        }
    }

    # Supplies
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
        }
    }
    if {$open_pins} {
        lappend failures "$open_pins supply pins are not connected"
    }
    # Cells are not yet on their rows after global placement, so only placed macros, taps and the
    # grid itself are held to connectivity.
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            lappend failures "check_power_grid -net $net: $message"
        }
    }
}

foreach failure $failures {
    puts "CI FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CI PASS: $::env(CI_SDC) on $::env(CI_DATABASE)"
