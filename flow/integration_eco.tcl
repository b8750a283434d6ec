# Integration ECO on the routed database of release 1.0
#
# The eight valid and ready outputs of the core domain get a reset synchronizer of their own
# beside the output flop, whose second stage drives the gate through a copy of the flop's own
# buffer chain. A gate that also drives logic inside keeps the domain's reset, and the port gets a
# copy of it. Hold endpoints that the threshold swaps left under the margin get a delay buffer.
# Only nets whose pins changed are routed, and every other wire is held as drawn.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(INT_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
source $::env(DESIGN_DIR)/integration_procs.tcl

# Wires and pins of every signal net before the edits
set digests [dict create]
set connections [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        dict set digests [$net getName] [wire_digest [$net getWire]]
    }
}
puts "integration ECO: [dict size $digests] routed signal nets recorded ([elapsed])"

# The database keeps the brackets of bus-bit names escaped, as the netlist writer needs them.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Threshold swaps
set swapped 0
if {[file exists $::env(INT_SWAPS)]} {
    set handle [open $::env(INT_SWAPS)]
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] ne "keep"} continue
        lassign $line - name from to
        set inst [$block findInst [odb_name $name]]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
            error "integration ECO: swap of $name from $from does not match the database"
        }
        $inst swapMaster [$db findMaster $to]
        incr swapped
    }
    close $handle
}
puts "integration ECO: $swapped threshold swaps"

# Edits
set added {}
proc add_cell {master name x y} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} { error "integration ECO: cannot create $name ($master)" }
    $cell setLocation $x $y
    lappend ::added $cell
    return $cell
}
proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "integration ECO: cannot create net $name" }
    return $net
}
proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "integration ECO: [$inst getName] has no pin $name" }
    return $iterm
}
proc join_pin {inst name net} {
    set iterm [pin $inst $name]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc find_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match "$name\$_*" [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "integration ECO: [llength $found] registers match $name" }
    return [lindex $found 0]
}

# Raw reset and its test-mode set, 10 um below the core synchronizer. In the top rows the global
# route left their output pins out of the guides (DRT-0218 on int_core_reset_n and int_core_set_n).
set sync [find_register u_reset_sync_core.second_stage]
set raw_reset [[pin $sync RESETN] getNet]
lassign [$sync getLocation] sync_x sync_y
set sync_y [expr {$sync_y - 10000}]
set buffer [add_cell BUFx3_ASAP7_75t_L int_core_reset_buf $sync_x $sync_y]
join_pin $buffer A $raw_reset
set core_reset [add_net int_core_reset_n]
join_pin $buffer Y $core_reset
set nand [add_cell NAND2x1_ASAP7_75t_R int_core_set_nand $sync_x $sync_y]
join_pin $nand A [$block findNet test_mode]
join_pin $nand B $raw_reset
set set_raw [add_net int_core_set_raw_n]
join_pin $nand Y $set_raw
set buffer [add_cell BUFx3_ASAP7_75t_L int_core_set_buf $sync_x $sync_y]
join_pin $buffer A $set_raw
set core_set [add_net int_core_set_n]
join_pin $buffer Y $core_set

# One synchronizer for each output: {port, data register, synchronizer instance}
set outputs {
    {lookup_ready  u_lookup_in.ready_q           u_lookup_ready_rst}
    {release_ready u_release_in.ready_q          u_release_ready_rst}
    {context_valid u_context_out.ctx_valid_q     u_context_valid_rst}
    {axi_arvalid   u_fill_engine.arvalid_q       gen_axi_rst[0].u_rst}
    {axi_rready    u_fill_engine.rready_q        gen_axi_rst[1].u_rst}
    {axi_awvalid   u_fill_engine.awvalid_q       gen_axi_rst[2].u_rst}
    {axi_wvalid    u_fill_engine.wvalid_q        gen_axi_rst[3].u_rst}
    {axi_bready    u_fill_engine.bready_q        gen_axi_rst[4].u_rst}
}
set index 0
set rewired {}
set port_gates {}
set leg_ends {}
foreach output $outputs {
    lassign $output port register prefix
    set flop [find_register $register]
    lassign [$flop getLocation] x y

    # The gate: the first cell behind the port's buffers, and the input of the buffer nearest it
    set net [[$block findBTerm $port] getNet]
    set path_load ""
    while {1} {
        set gate [[driver $net] getInst]
        if {![string match BUF* [[$gate getMaster] getName]]} break
        set path_load [pin $gate A]
        set net [$path_load getNet]
    }
    # Release 1.0's synthesis shares some gates with the logic inside (the fill engine's
    # handshakes and events, and the read request's ready, whose flop merged with bready_q). Such a
    # gate keeps the domain's reset, and the port gets a gate of its own.
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ($path_load ne "" && [$iterm getId] == [$path_load getId])} continue
        incr others
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] ne $port} { incr others }
    }

    # The data input of the gate and the chain of inverters and buffers from the flop to it
    set data_pin ""
    set reset_pin ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set chain {}
        set source [driver [$iterm getNet]]
        while {$source ne "" && [regexp {^(INV|BUF)} [[[$source getInst] getMaster] getName]]} {
            set chain [linsert $chain 0 [$source getInst]]
            set source [driver [[pin [$source getInst] A] getNet]]
        }
        if {$source ne "" && [$source getInst] eq $flop} {
            set data_pin $iterm
            set data_chain $chain
        } else {
            set reset_pin $iterm
        }
    }
    if {$data_pin eq "" || $reset_pin eq ""} {
        error "integration ECO: the gate of $port ([$gate getName]) does not join $register and a reset"
    }

    # Two stages beside the flop, on its clock
    set clock [[pin $flop CLK] getNet]
    set first [add_cell DFFASRHQNx1_ASAP7_75t_L "[odb_name $prefix].first_stage\$_DFF_PN0_" $x $y]
    set second [add_cell DFFASRHQNx1_ASAP7_75t_L "[odb_name $prefix].second_stage\$_DFF_PN0_" $x $y]
    set tie [add_cell TIEHIx1_ASAP7_75t_L int_${index}_tie $x $y]
    set high [add_net int_${index}_high]
    join_pin $tie H $high
    join_pin $first D $high
    join_pin $first SETN $high
    foreach stage [list $first $second] {
        join_pin $stage CLK $clock
        join_pin $stage RESETN $core_reset
    }
    join_pin $second SETN $core_set
    set inverter [add_cell INVx1_ASAP7_75t_R int_${index}_first_inv $x $y]
    set first_n [add_net int_${index}_first_n]
    join_pin $first QN $first_n
    join_pin $inverter A $first_n
    set first_q [add_net int_${index}_first]
    join_pin $inverter Y $first_q
    join_pin $second D $first_q

    # The reset leg copies the data leg's chain, cell by cell beside the original.
    set leg [add_net int_${index}_leg0]
    join_pin $second QN $leg
    set step 0
    foreach cell $data_chain {
        lassign [$cell getLocation] cell_x cell_y
        set copy [add_cell [[$cell getMaster] getName] int_${index}_leg_cell$step $cell_x $cell_y]
        join_pin $copy A $leg
        incr step
        set leg [add_net int_${index}_leg$step]
        join_pin $copy Y $leg
    }
    if {$others > 0} {
        lappend port_gates [list $index $port $gate [[$data_pin getMTerm] getName] [[$reset_pin getMTerm] getName] \
            $leg $path_load]
        puts "integration ECO: $port through [$gate getName] ([[$gate getMaster] getName]), which drives $others\
            more pins inside and keeps the domain's reset; the port gets a gate of its own"
    } else {
        $reset_pin disconnect
        $reset_pin connect $leg
        lappend rewired [$gate getName]
        lappend leg_ends [list $index $port $gate [[$reset_pin getMTerm] getName]]
        puts "integration ECO: $port through [$gate getName] ([[$gate getMaster] getName]), [llength $data_chain] cells\
            in the data leg, reset pin [[$reset_pin getMTerm] getName]"
    }
    incr index
}

# ahb_hreadyout: the fabric synchronizer sits beside the output flop, so its mux and the output's
# AND gate become one OA211 gate and both legs pass through one gate.
set removed_spans {}
set net [[$block findBTerm ahb_hreadyout] getNet]
while {1} {
    set gate [[driver $net] getInst]
    if {![string match BUF* [[$gate getMaster] getName]]} break
    set net [[pin $gate A] getNet]
}
set data_pin ""
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set source [driver [$iterm getNet]]
    if {$source ne "" && [string match OA21x* [[[$source getInst] getMaster] getName]]} {
        set mux [$source getInst]
    } else {
        set data_pin $iterm
    }
}
if {![info exists mux] || $data_pin eq "" || ![string match AND2x* [[$gate getMaster] getName]]} {
    error "integration ECO: the gate of ahb_hreadyout ([$gate getName]) is not an AND of its flop and the reset mux"
}
lassign [$gate getLocation] x y
set output [[pin $gate Y] getNet]
set data [$data_pin getNet]
set box [$gate getBBox]
lappend removed_spans [list [$box yMin] [$box xMin] [$box xMax]]
set removed_gate [$gate getName]
set removed_gates [list $removed_gate]
odb::dbInst_destroy $gate
set merged [add_cell OA211x2_ASAP7_75t_R int_hreadyout_gate $x $y]
join_pin $merged A1 [[pin $mux A1] getNet]
join_pin $merged A2 [[pin $mux A2] getNet]
join_pin $merged B [[pin $mux B] getNet]
join_pin $merged C $data
join_pin $merged Y $output
puts "integration ECO: ahb_hreadyout: $removed_gate removed, its mux [$mux getName] merged into int_hreadyout_gate"

# Delay buffers ahead of the hold endpoints that the swaps left under the margin
set delays 0
if {[file exists $::env(INT_HOLD)]} {
    set handle [open $::env(INT_HOLD)]
    foreach line [split [read $handle] \n] {
        if {[llength $line] < 1} continue
        set name [lindex $line 0]
        set slash [string last / $name]
        set inst [$block findInst [odb_name [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} { error "integration ECO: no instance for $name" }
        set iterm [pin $inst [string range $name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        lassign [$inst getLocation] x y
        set buffer [add_cell $::env(INT_DELAY_CELL) int_hold$delays $x $y]
        set delayed [add_net int_hold${delays}_net]
        $iterm disconnect
        $iterm connect $delayed
        join_pin $buffer A $net
        join_pin $buffer Y $delayed
        incr delays
    }
    close $handle
}
puts "integration ECO: [llength $added] cells added, $delays of them delay buffers"
foreach cell $added {
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            error "integration ECO: [$cell getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
source $::env(DESIGN_DIR)/connect_supplies.tcl

# Repeaters on the long reset and set nets. One buffer drove each over about 350 um to its pins at
# 0.80 ns of slew (run int-full). The resizer buffers these two nets alone, on placement
# estimates, and its buffers then go to free sites like the other new cells.
set long_nets {int_core_reset_n int_core_set_n}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
foreach cell $added { $cell setPlacementStatus PLACED }
estimate_parasitics -placement
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $long_nets]
set_dont_touch [get_cells {int_core_reset_buf int_core_set_buf}]
# The set net is constant under the functional case analysis, and sign-off still holds its slew.
# Only BUFx2 (R) is offered: the global route's guides missed the pins of larger buffers, which
# stopped the route with DRT-0218 (int-eco-8).
unset_case_analysis [get_ports test_mode]
set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells */BUFx2_ASAP7_75t_R]
repair_design -max_wire_length $::env(INT_MAX_WIRE_UM) -slew_margin 30
unset_dont_use [get_lib_cells {*/BUF* */HB*}]
set_dont_use $::env(DONT_USE_CELLS)
set_case_analysis 0 [get_ports test_mode]
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells {int_core_reset_buf int_core_set_buf}]
set repeaters 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    $inst rename int_repeater$repeaters
    set output [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {![string match int_* [$output getName]]} { $output rename int_repeater${repeaters}_net }
    lappend added $inst
    incr repeaters
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $connections [$net getName]] && ![string match int_* [$net getName]]} {
        $net rename int_net_[$net getId]
    }
}
puts "integration ECO: $repeaters repeaters on [join $long_nets { and }]"

# The ports' own gates, beside the shared ones, placed after every other new cell so that those
# take the sites that they took before (int-eco-10)
foreach entry $port_gates {
    lassign $entry index port gate data_name reset_name leg path_load
    lassign [$gate getLocation] x y
    set copy [add_cell [[$gate getMaster] getName] int_${index}_gate $x $y]
    join_pin $copy $data_name [[pin $gate $data_name] getNet]
    join_pin $copy $reset_name $leg
    set out [add_net int_${index}_out]
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} { join_pin $copy [[$iterm getMTerm] getName] $out }
    }
    if {$path_load ne ""} {
        $path_load disconnect
        $path_load connect $out
    } else {
        set bterm [$block findBTerm $port]
        $bterm disconnect
        $bterm connect $out
    }
    lappend leg_ends [list $index $port $copy $reset_name]
    puts "integration ECO: $port through int_${index}_gate, a copy of [$gate getName]"
}

# Delay in the reset legs (INT_LEG_DELAYS: a port and a number of delay cells a line), which
# arrive ahead of the output flop's legs since they drive only the gate
if {[env_var_exists_and_non_empty INT_LEG_DELAYS]} {
    set counts [dict create]
    set handle [open $::env(INT_LEG_DELAYS)]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
        if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
            error "integration ECO: cannot read '$line' in $::env(INT_LEG_DELAYS)"
        }
        dict set counts [lindex $line 0] [lindex $line 1]
    }
    close $handle
    foreach entry $leg_ends {
        lassign $entry index port sink pin_name
        if {![dict exists $counts $port]} continue
        set iterm [pin $sink $pin_name]
        set net [$iterm getNet]
        lassign [$sink getLocation] x y
        for {set step 0} {$step < [dict get $counts $port]} {incr step} {
            set buffer [add_cell $::env(INT_DELAY_CELL) int_${index}_leg_delay$step $x $y]
            join_pin $buffer A $net
            set net [add_net int_${index}_leg_delay${step}_net]
            join_pin $buffer Y $net
        }
        $iterm disconnect
        $iterm connect $net
        dict unset counts $port
        puts "integration ECO: $port: [expr {$step}] delay cells in the reset leg"
    }
    if {[dict size $counts]} { error "integration ECO: no reset leg for [dict keys $counts]" }
}

# Port buffers (INT_PORT_BUFFERS: a port a line) beside the output's pin on the die's edge, so
# that a long output net becomes a net inside the block, which the timing model reads as a wire
# and not as a lumped load on the driver (axi_rready: about 100 um from its driver to its pin)
if {[env_var_exists_and_non_empty INT_PORT_BUFFERS]} {
    set handle [open $::env(INT_PORT_BUFFERS)]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
        if {[llength $line] != 1} {
            error "integration ECO: cannot read '$line' in $::env(INT_PORT_BUFFERS)"
        }
        set port [lindex $line 0]
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
            error "integration ECO: $port is not an output port"
        }
        set port_net [$bterm getNet]
        set source [driver $port_net]
        if {$source eq "" || [llength [$port_net getITerms]] != 1} {
            error "integration ECO: the net of $port is not one driver and the port"
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set buffer [add_cell $::env(INT_DELAY_CELL) int_port_${port}_buf $x $y]
        set inner [add_net int_port_${port}_net]
        $source disconnect
        $source connect $inner
        join_pin $buffer A $inner
        join_pin $buffer Y $port_net
        puts "integration ECO: $port driven by int_port_${port}_buf beside its pin"
    }
    close $handle
}
foreach cell $added {
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            error "integration ECO: [$cell getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
source $::env(DESIGN_DIR)/connect_supplies.tcl

# Free sites: filler sites of each row. A site under a held signal wire on M1 or M2, or under a
# via from them, would short a new cell's pins to it, so a new cell goes to a site clear of them
# where one lies near, and otherwise the nets over its site are routed again with the edits.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set orients [dict create]
foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set fillers [dict create]
set pieces [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] $inst
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach span $removed_spans {
    lassign $span y x1 x2
    dict lappend pieces $y [list $x1 $x2]
}
set row_base [tcl::mathfunc::min {*}[dict keys $orients]]
set blocked [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind layer box
        if {[$layer getName] ni {M1 M2}} continue
        lassign $box x1 y1 x2 y2
        set first [expr {$row_base + (($y1 - $row_base) / $row_height) * $row_height}]
        for {set y $first} {$y < $y2} {incr y $row_height} {
            dict lappend blocked $y [list $x1 $x2 [$net getName]]
        }
    }
}
set spans [dict create]
dict for {y row_pieces} $pieces {
    set runs {}
    foreach piece [lsort -integer -index 0 $row_pieces] {
        lassign $piece x1 x2
        if {[llength $runs] > 0 && [lindex $runs end 1] == $x1} {
            lset runs end 1 $x2
        } else {
            lappend runs [list $x1 $x2]
        }
    }
    dict set spans $y $runs
}

# Nets with wires over a stretch of a row
# New cells keep a row or INT_SITE_GAP sites from each other, since each takes the access points
# of a cell with other neighbours (M1 and V1 spacing between abutted new cells).
set gap [expr {$::env(INT_SITE_GAP) * $site}]
set new_boxes [dict create]
proc next_to_new {y x1 x2} {
    foreach row [list [expr {$y - $::row_height}] $y [expr {$y + $::row_height}]] {
        if {![dict exists $::new_boxes $row]} continue
        foreach box [dict get $::new_boxes $row] {
            lassign $box c1 c2
            if {$c2 + $::gap > $x1 && $c1 - $::gap < $x2} { return 1 }
        }
    }
    return 0
}

proc nets_over {y x1 x2} {
    set names {}
    if {[dict exists $::blocked $y]} {
        foreach cut [dict get $::blocked $y] {
            lassign $cut c1 c2 name
            if {$c2 > $x1 && $c1 < $x2 && $name ni $names} { lappend names $name }
        }
    }
    return $names
}

# Access patterns of placed cells. Cells of one master and orientation whose origins agree modulo
# 108 nm in x and 540 nm in y share the router's access pattern on this database, so a new cell
# takes the access points of such a cell. The router's own pin access on held nets crashes.
proc pattern_key {master orient x y} {
    return "$master $orient [expr {$x % 108}] [expr {$y % 540}]"
}
set patterns [dict create]
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[lsearch -exact $added $inst] >= 0 || ![string match CORE* $type] || $type eq "CORE_SPACER"} continue
    set key [pattern_key [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    if {![dict exists $patterns $key]} { dict set patterns $key $inst }
}

# Each new cell takes the nearest site with one free site on either side: clear of held wires
# within 20 um, else any within 8 um, whose wires are then routed again. Only the fillers under it
# are removed, and no placed cell moves.
# Sites where an earlier attempt of this run left a routing violation at a new cell's pins
set avoid [dict create]
if {[env_var_exists_and_non_empty INT_AVOID] && [file exists $::env(INT_AVOID)]} {
    set handle [open $::env(INT_AVOID)]
    foreach line [split [read $handle] \n] {
        if {[llength $line] != 3 || [string index $line 0] eq "#"} continue
        lassign $line name x y
        dict lappend avoid [odb_name $name] [list [expr {round($x * 1000)}] [expr {round($y * 1000)}]]
    }
    close $handle
}
# Held nets that an earlier attempt of this run routed again over its slew bound: no new cell takes
# a site under their wires, so they keep their wires as drawn.
set keep [dict create]
if {[env_var_exists_and_non_empty INT_KEEP_NETS] && [file exists $::env(INT_KEEP_NETS)]} {
    set handle [open $::env(INT_KEEP_NETS)]
    foreach name [split [read $handle] \n] {
        set name [string trim $name]
        if {$name ne "" && [string index $name 0] ne "#"} { dict set keep $name 1 }
    }
    close $handle
}
puts "integration ECO: [dict size $keep] held nets kept clear of new cells, [dict size $avoid] cells with sites to avoid"
proc kept_over {names} {
    foreach name $names {
        if {[dict exists $::keep $name]} { return 1 }
    }
    return 0
}
proc avoided {name x y} {
    if {![dict exists $::avoid $name]} { return 0 }
    foreach spot [dict get $::avoid $name] {
        lassign $spot ax ay
        if {abs($x - $ax) + abs($y - $ay) < 3000} { return 1 }
    }
    return 0
}

set cleared [dict create]
set removed_fillers {}
set cleared_by [open $::env(RESULTS_DIR)/integration_cleared.txt w]
foreach inst $added {
    set width [[$inst getMaster] getWidth]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x0 y0
    set best_clear {}
    set best_any {}
    dict for {y runs} $spans {
        if {abs($y - $y0) > 20000} continue
        set orient [dict get $orients $y]
        set index 0
        foreach run $runs {
            lassign $run x1 x2
            set low [expr {$x1 + $gap}]
            set high [expr {min($x2 - $gap - $width, $x0 + 20000)}]
            if {$low < $x0 - 20000} {
                set low [expr {$low + (($x0 - 20000 - $low) / $site) * $site}]
            }
            for {set x $low} {$x <= $high} {incr x $site} {
                set cost [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$cost > 20000 || ($best_clear ne "" && $cost >= [lindex $best_clear 0])} continue
                if {![dict exists $patterns [pattern_key $master $orient $x $y]]} continue
                if {[next_to_new $y $x [expr {$x + $width}]] || [avoided [$inst getName] $x $y]} continue
                set over {}
                for {set row [expr {-$::env(INT_CLEAR_ROWS)}]} {$row <= $::env(INT_CLEAR_ROWS)} {incr row} {
                    foreach name [nets_over [expr {$y + $row * $row_height}] [expr {$x - $gap}] \
                                      [expr {$x + $width + $gap}]] {
                        if {$name ni $over} { lappend over $name }
                    }
                }
                if {[kept_over $over]} continue
                set near_rows {}
                if {$::env(INT_CLEAR_STRICT) && [llength $over] == 0} {
                    foreach row [list [expr {$y - $row_height}] [expr {$y + $row_height}]] {
                        lappend near_rows {*}[nets_over $row [expr {$x - $gap}] [expr {$x + $width + $gap}]]
                    }
                }
                if {[llength $over] == 0 && [llength $near_rows] == 0} {
                    if {$best_clear eq "" || $cost < [lindex $best_clear 0]} {
                        set best_clear [list $cost $x $y $index {}]
                    }
                } elseif {$cost <= 8000 && ($best_any eq "" || $cost < [lindex $best_any 0])} {
                    set best_any [list $cost $x $y $index $over]
                }
            }
            incr index
        }
    }
    # The second stage, the copied buffer chain and the delay buffers set the timing, so they take
    # a site under wires where it lies 2 um nearer.
    set best [expr {$best_clear ne "" ? $best_clear : $best_any}]
    if {$::env(INT_NEAR_FIRST) && [regexp {second_stage|_leg_cell|_leg_delay|_gate$|int_hold|int_port_} [$inst getName]] && $best_any ne "" &&
        ($best_clear eq "" || [lindex $best_any 0] < [lindex $best_clear 0] - 2000)} {
        set best $best_any
    }
    if {$best eq ""} {
        set rows 0
        set wide 0
        dict for {y runs} $spans {
            if {abs($y - $y0) > 20000} continue
            incr rows
            foreach run $runs {
                lassign $run x1 x2
                if {$x2 - $x1 >= $width + 2 * $site && abs($x1 - $x0) < 20000} { incr wide }
            }
        }
        error "integration ECO: no free sites for [$inst getName] ($master, width $width) near $x0 $y0: $rows rows, $wide runs wide enough"
    }
    lassign $best cost x y index over
    foreach name $over { dict set cleared $name 1 }
    if {[llength $over] > 0} {
        puts $cleared_by [list [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] {*}$over]
    }
    set kept {}
    foreach filler [dict get $fillers $y] {
        set box [$filler getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
            lappend removed_fillers [$filler getName]
            odb::dbInst_destroy $filler
        } else {
            lappend kept $filler
        }
    }
    dict set fillers $y $kept
    dict lappend new_boxes $y [list $x [expr {$x + $width}]]
    # The orientation first: it flips the cell about its origin, and the location then sets the
    # lower-left corner.
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y || [$box xMax] != $x + $width} {
        error "integration ECO: [$inst getName] lies at [$box xMin] [$box yMin], not at $x $y"
    }
    set model [dict get $patterns [pattern_key $master [$inst getOrient] $x $y]]
    $inst setPinAccessIdx [$model getPinAccessIdx]
    foreach iterm [$inst getITerms] {
        foreach point [[$model findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
            $iterm setAccessPoint [$point getMPin] $point
        }
    }
    lassign [lindex [dict get $spans $y] $index] x1 x2
    set split {}
    if {$x > $x1} { lappend split [list $x1 $x] }
    if {$x2 > $x + $width} { lappend split [list [expr {$x + $width}] $x2] }
    dict set spans $y [lreplace [dict get $spans $y] $index $index {*}$split]
    puts "integration ECO: [$inst getName] ($master) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um,\
        [expr {$cost / 1000.0}] um from its target[expr {[llength $over] ? ", under [llength $over] nets" : ""}]"
}

close $cleared_by

# Nets whose pins changed lose their wires and get guides from an incremental global route.
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net] ||
        [dict exists $cleared $name]} {
        dict set touched $name $net
    }
}
puts "integration ECO: [dict size $cleared] nets over new cells routed again"

# Held nets that an earlier attempt of this run named in its routing violations are routed again too.
set extra 0
if {[env_var_exists_and_non_empty INT_EXTRA_NETS] && [file exists $::env(INT_EXTRA_NETS)]} {
    set handle [open $::env(INT_EXTRA_NETS)]
    foreach name [split [read $handle] \n] {
        set name [string trim $name]
        if {$name eq "" || [string index $name 0] eq "#" || [dict exists $touched $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "integration ECO: no net $name to route again" }
        dict set touched $name $net
        incr extra
    }
    close $handle
}
puts "integration ECO: $extra nets named by an earlier attempt routed again"
set file [open $::env(RESULTS_DIR)/integration_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
puts "integration ECO: [dict size $touched] nets touched ([elapsed])"

set left [route_nets $block $touched]
filler_placement -prefix int_fill_ $::env(FILL_CELLS)
set file [open $::env(RESULTS_DIR)/integration_cells.txt w]
foreach cell $added { puts $file "added [$cell getName] [[$cell getMaster] getName]" }
foreach name [concat $removed_gates $removed_fillers] { puts $file "removed $name" }
foreach name $rewired { puts $file "rewired $name" }
foreach inst [$block getInsts] {
    if {[string match int_fill_* [$inst getName]]} { puts $file "added [$inst getName] [[$inst getMaster] getName]" }
}
close $file
check_wires $block $digests $touched
if {$left > 0} {
    hand_on $block $digests $touched $left
}
write_result $block $digests $touched
