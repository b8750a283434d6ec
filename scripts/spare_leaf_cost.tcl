# What joining a spare flop's clock to its nearest leaf net of a clock costs in clock arrival, at TT,
# with the placement estimates of the wires (openroad -exit scripts/spare_leaf_cost.tcl). For each
# spare flop in turn, its clock pin leaves the tie net for the leaf net whose nearest clock pin is
# closest, the wires are estimated again, and the arrivals at the leaf's own clock pins and at the
# spare flop are read; then the pin goes back to its tie net. A figure for the records, no check.
#   COST_DB     release 1.4's routed database
#   COST_LIBS   Liberty files at TT
#   COST_SDC    the functional constraints
#   COST_RC     the platform's layer RC script
#   COST_LEAVES the leaf nets to join, a glob (clknet_leaf_*_clk_core_regs: clk_core's register tree)
#   COST_OUT    one line a spare flop, then the largest figures

read_db $::env(COST_DB)
foreach lib $::env(COST_LIBS) { read_liberty $lib }
read_sdc $::env(COST_SDC)
set_propagated_clock [all_clocks]
source $::env(COST_RC)
set block [ord::get_db_block]

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# The leaf nets and their clock pins
set leaves {}
foreach net [$block getNets] {
    if {![string match $::env(COST_LEAVES) [$net getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {![$iterm isOutputSignal]} { lappend sinks $iterm }
        }
    }
    lappend leaves [list $net $sinks]
}
if {[llength $leaves] == 0} { error "spare_leaf_cost: no leaf nets match $::env(COST_LEAVES)" }

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_sdff_\d+$} [$inst getName]]} { lappend flops $inst }
}
if {[llength $flops] == 0} { error "spare_leaf_cost: no spare flops" }

estimate_parasitics -placement
set out [open $::env(COST_OUT) w]
puts $out "# spare flop, leaf net, its clock pins, distance to its nearest clock pin (um), change of the latest and\
    earliest arrival at those pins (ps), the spare flop's arrival less their mean (ps)"
set worst_shift 0.0
set worst_offset 0.0
foreach flop $flops {
    set clock [$flop findITerm CLK]
    set tie [$clock getNet]
    lassign [centre $clock] fx fy
    set best ""
    foreach leaf $leaves {
        lassign $leaf net sinks
        foreach iterm $sinks {
            lassign [centre $iterm] x y
            set d [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net $sinks] }
        }
    }
    lassign $best distance net sinks
    set before {}
    foreach iterm $sinks { lappend before [arrival [pin_name $iterm]] }
    $clock disconnect
    $clock connect $net
    estimate_parasitics -placement
    set after {}
    foreach iterm $sinks { lappend after [arrival [pin_name $iterm]] }
    set own [arrival [pin_name $clock]]
    set shifts [lmap a $after b $before { expr {$a - $b} }]
    set shift_max [tcl::mathfunc::max {*}$shifts]
    set shift_min [tcl::mathfunc::min {*}$shifts]
    set mean [expr {[tcl::mathop::+ {*}$after] / [llength $after]}]
    set offset [expr {$own - $mean}]
    puts $out [format "%s %s %d %.2f %+.2f %+.2f %+.2f" [$flop getName] [$net getName] [llength $sinks] \
        [expr {$distance / 1000.0}] $shift_max $shift_min $offset]
    if {abs($shift_max) > abs($worst_shift)} { set worst_shift $shift_max }
    if {abs($offset) > abs($worst_offset)} { set worst_offset $offset }
    $clock disconnect
    $clock connect $tie
    estimate_parasitics -placement
}
puts $out [format "largest change at a leaf's own clock pins %+.2f ps; largest offset of a spare flop from its leaf's mean %+.2f ps" \
    $worst_shift $worst_offset]
close $out
puts "spare_leaf_cost: [llength $flops] spare flops, [format "largest change %+.2f ps, largest offset %+.2f ps" $worst_shift $worst_offset]"
