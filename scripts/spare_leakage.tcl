# Leakage at TT of the spare set and of the whole block, from the routed netlist, in OpenSTA
# (sta -no_init -exit scripts/spare_leakage.tcl). The tie cells hold the spare inputs, so OpenSTA
# takes each spare cell's leakage in its tied state. Macros have no leakage in their Liberty views
# (scripts/macro_liberty.py leaves the power groups out). Fails without spare cells.
#   LEAK_LIBS     Liberty files at TT
#   LEAK_NETLIST  the routed netlist
#   LEAK_SDC      the functional constraints
#   LEAK_OUT      the figures, one "name value_uW" a line

foreach lib $::env(LEAK_LIBS) { read_liberty $lib }
read_verilog $::env(LEAK_NETLIST)
link_design tamarack_sac
read_sdc $::env(LEAK_SDC)

proc leakage_uw {cells file} {
    report_power -instances $cells -digits 9 > $file
    set handle [open $file]
    set total 0.0
    set count 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)$} $line - - - leakage - name]} {
            set total [expr {$total + $leakage}]
            incr count
        }
    }
    close $handle
    if {$count != [llength $cells]} {
        error "spare_leakage: read $count of [llength $cells] instances in $file"
    }
    return [expr {$total * 1e6}]
}

set spares [get_cells -quiet -regexp {spare_[0-9]+_[a-z0-9]+_[0-9]+}]
if {[llength $spares] == 0} { error "spare_leakage: no spare cells in $::env(LEAK_NETLIST)" }
set all [get_cells *]
set spare_uw [leakage_uw $spares $::env(LEAK_OUT).spares.rpt]
set all_uw [leakage_uw $all $::env(LEAK_OUT).all.rpt]
set handle [open $::env(LEAK_OUT) w]
puts $handle "spare_cells [llength $spares]"
puts $handle "spare_leakage_uW [format %.3f $spare_uw]"
puts $handle "block_leakage_uW [format %.3f $all_uw]"
puts $handle "spare_share_pct [format %.2f [expr {100 * $spare_uw / $all_uw}]]"
close $handle
puts "spare_leakage: [llength $spares] spare cells leak [format %.3f $spare_uw] uW of the block's [format %.3f $all_uw] uW at TT"
