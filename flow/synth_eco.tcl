# The RTL change of release 1.1 applied to release 1.0's synthesized netlist, as the reference of
# sign-off's equivalence check
#
# A fresh synthesis of the patched RTL pairs the SEC-DED XOR trees differently from release 1.0's
# netlist, and the equivalence check cannot decide six of those registers between the two (run
# int-full3). This netlist keeps release 1.0's synthesis and makes the patch's change in it, written
# apart from the layout ECO: each of the eight core-domain outputs gets a two-flop synchronizer of
# sac_reset_sync's form (a test_mode mux after the second stage, as the RTL has it), and its gate
# takes that synchronizer's reset. A gate that also drives logic inside keeps the domain's reset,
# and the port gets a copy of it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(SYNTH_ECO_IN)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {text} { error "synthesis ECO: $text" }
proc cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { fail "cannot create $name ($master)" }
    return $inst
}
proc net {name} {
    set made [odb::dbNet_create $::block $name]
    if {$made eq "NULL"} { fail "cannot create net $name" }
    return $made
}
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
proc source_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
# Inverters and buffers between a net and the register that drives it: {register inversions}
proc back_to_register {net} {
    set inversions 0
    while {1} {
        set driver [source_of $net]
        if {$driver eq ""} { return [list "" 0] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return [list $inst $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
}

set rst [$block findNet rst_core_n]
set test_mode [$block findNet test_mode]
if {$rst eq "NULL" || $test_mode eq "NULL"} { fail "no rst_core_n or test_mode net" }
set test_mode_n [net int_synth_test_mode_n]
hook [cell INVx1_ASAP7_75t_R int_synth_test_mode_inv] A $test_mode
hook [$block findInst int_synth_test_mode_inv] Y $test_mode_n

set outputs {
    {lookup_ready  u_lookup_in.ready_q$_SDFF_PN0_          u_lookup_ready_rst}
    {release_ready u_release_in.ready_q$_SDFF_PN0_         u_release_ready_rst}
    {context_valid u_context_out.ctx_valid_q$_SDFF_PN0_    u_context_valid_rst}
    {axi_arvalid   u_fill_engine.arvalid_q$_SDFFE_PN0P_    gen_axi_rst\[0\].u_rst}
    {axi_rready    u_fill_engine.rready_q$_SDFF_PN0_       gen_axi_rst\[1\].u_rst}
    {axi_awvalid   u_fill_engine.awvalid_q$_SDFFE_PN0P_    gen_axi_rst\[2\].u_rst}
    {axi_wvalid    u_fill_engine.wvalid_q$_SDFFE_PN0P_     gen_axi_rst\[3\].u_rst}
    {axi_bready    u_fill_engine.bready_q$_DFF_P_          gen_axi_rst\[4\].u_rst}
}
set index 0
foreach output $outputs {
    lassign $output port register prefix
    set flop [$block findInst $register]
    if {$flop eq "NULL"} { fail "no register $register" }
    set clock [[$flop findITerm CLK] getNet]

    # The gate that drives the port, past buffers
    set port_net [[$block findBTerm $port] getNet]
    set gate_net $port_net
    set path_buffer ""
    while {1} {
        set gate [[source_of $gate_net] getInst]
        if {![string match BUF* [[$gate getMaster] getName]]} break
        set path_buffer [$gate getName]
        set gate_net [[$gate findITerm A] getNet]
    }
    set data_pin ""
    set reset_pin ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [back_to_register [$iterm getNet]] from inversions
        if {$from eq $flop} {
            set data_pin [[$iterm getMTerm] getName]
            set data_inversions $inversions
        } else {
            set reset_pin [[$iterm getMTerm] getName]
        }
    }
    if {$data_pin eq "" || $reset_pin eq ""} { fail "the gate of $port does not join $register and a reset" }

    # The synchronizer: flops with a clear from rst_core_n, the first one's data tied high, and
    # after the second stage the mux of test mode, released = test_mode ? rst_core_n : stage 2
    set high [net int_synth_${index}_high]
    hook [cell TIEHIx1_ASAP7_75t_L int_synth_${index}_tie] H $high
    set first [cell DFFASRHQNx1_ASAP7_75t_L "$prefix.first_stage\$_DFF_PN0_"]
    set second [cell DFFASRHQNx1_ASAP7_75t_L "$prefix.second_stage\$_DFF_PN0_"]
    foreach stage [list $first $second] {
        hook $stage CLK $clock
        hook $stage RESETN $rst
        hook $stage SETN $high
    }
    hook $first D $high
    set first_n [net int_synth_${index}_first_n]
    hook $first QN $first_n
    set first_q [net int_synth_${index}_first]
    set inverter [cell INVx1_ASAP7_75t_R int_synth_${index}_first_inv]
    hook $inverter A $first_n
    hook $inverter Y $first_q
    hook $second D $first_q
    set second_n [net int_synth_${index}_second_n]
    hook $second QN $second_n
    set second_q [net int_synth_${index}_second]
    set inverter [cell INVx1_ASAP7_75t_R int_synth_${index}_second_inv]
    hook $inverter A $second_n
    hook $inverter Y $second_q
    set released [net int_synth_${index}_released]
    set mux [cell AO22x1_ASAP7_75t_R int_synth_${index}_mux]
    hook $mux A1 $test_mode
    hook $mux A2 $rst
    hook $mux B1 $test_mode_n
    hook $mux B2 $second_q
    hook $mux Y $released
    # The reset input takes the same polarity as the data input
    if {$data_inversions % 2 == 1} {
        set leg $released
    } else {
        set leg [net int_synth_${index}_released_n]
        set inverter [cell INVx1_ASAP7_75t_R int_synth_${index}_released_inv]
        hook $inverter A $released
        hook $inverter Y $leg
    }

    # A gate shared with logic inside keeps the domain's reset for that logic
    set inside {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq $path_buffer} continue
        lappend inside $iterm
    }
    if {[llength $inside] == 0} {
        hook $gate $reset_pin $leg
        puts "synthesis ECO: $port: [$gate getName] takes the reset of $prefix"
    } else {
        set copy [cell [[$gate getMaster] getName] int_synth_${index}_gate]
        hook $copy $data_pin [[$gate findITerm $data_pin] getNet]
        hook $copy $reset_pin $leg
        if {$path_buffer eq ""} {
            set kept [net int_synth_${index}_inside]
            foreach iterm $inside { hook [$iterm getInst] [[$iterm getMTerm] getName] $kept }
            foreach iterm [$gate getITerms] {
                if {[$iterm isOutputSignal]} { hook $gate [[$iterm getMTerm] getName] $kept }
            }
            foreach iterm [$copy getITerms] {
                if {[$iterm isOutputSignal]} { hook $copy [[$iterm getMTerm] getName] $port_net }
            }
        } else {
            fail "$port: a buffered gate with loads inside is not handled"
        }
        puts "synthesis ECO: $port: [$gate getName] keeps the domain's reset for [llength $inside] pins inside,\
            and int_synth_${index}_gate drives the port with the reset of $prefix"
    }
    incr index
}
write_verilog $::env(SYNTH_ECO_OUT)
puts "synthesis ECO: $index outputs, written to $::env(SYNTH_ECO_OUT)"
