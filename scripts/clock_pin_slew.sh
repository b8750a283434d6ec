#!/bin/bash
# Worst clock-pin slew at SS, TT and FF, mode func, for the records (sign-off's clock check judges TT only).
# usage: scripts/clock_pin_slew.sh SIGNOFF_RUN_FOLDER
# A session per corner reads the run's own database, Liberty and SPEF (the opening lines of the run's
# timing script name them), the functional SDC, and the slew at every register and gate clock pin.
run=$1
sdc=${SDC_PATH:-constraints/func.sdc}
for corner in SS TT FF; do
    script=$(mktemp)
    sed -n 1,12p "$run/timing/func/$corner/sta.tcl" > "$script"
    cat >> "$script" <<'TCL'
suppress_message STA 1212
foreach ::so::lib $::so::libs { read_liberty $::so::lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
source $::env(SDC_PATH)
set worst 0; set worst_pin ""; set count 0; set over 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    incr count
    if {$slew > 60.0} { incr over }
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
}
if {$count == 0} { error "no clock pin read" }
puts [format "CLKSLEW %s worst %.1f ps at %s, %d of %d clock pins over 60 ps" $::env(CORNER) $worst $worst_pin $over $count]
TCL
    SDC_PATH=$sdc CORNER=$corner openroad -no_init -exit "$script" 2>&1 | grep CLKSLEW || { echo "CLKSLEW $corner: no figure"; exit 1; }
    rm -f "$script"
done
