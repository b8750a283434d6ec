# Scan flop swap, DFFHQN to SDFH, with synchronizer flops left out
#
# scan_replace fails on ASAP7 and odb cannot swap masters with more pins, so each flop is
# rebuilt under its own name with the scan twin. SI stays open until scan_stitch.tcl.

set block [ord::get_db_block]
set db [ord::get_db]

# Clock of every edge-triggered register
set registers [dict create]
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -edge_triggered] {
        dict lappend registers [[sta::sta_to_db_inst $register] getName] [get_name $clock]
    }
}

# Synchronizer flops
# Every flop of the sac_sync and sac_reset_sync wrappers stays a plain flop, so that no chain
# passes through a synchronizer. Flat names do not tell the module, so the flops are found by
# the source file that the synthesized netlist gives for each cell.
set synchronizer_files {sac_sync.sv sac_reset_sync.sv}
set synchronizers [dict create]
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set source ""
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*\(\*.*src = "([^":]*)} $line -> file]} {
        set source [file tail $file]
    } elseif {[regexp {^\s*\w+\s+\\?(\S+)\s+\($} $line -> name]} {
        # odb keeps the brackets of an escaped Verilog name escaped
        set name [string map {[ \\[ ] \\]} $name]
        if {$source in $synchronizer_files && [dict exists $registers $name]} {
            dict set synchronizers $name $source
        }
        set source ""
    } elseif {![regexp {^\s*\(\*} $line]} {
        set source ""
    }
}
close $netlist
puts "Scan swap: [dict size $synchronizers] synchronizer flops stay plain flops"
foreach name [lsort [dict keys $synchronizers]] {
    puts "  $name ([dict get $synchronizers $name])"
}
if {[dict size $synchronizers] == 0} {
    utl::error FLW 903 "no flop of [join $synchronizer_files { or }] found in the netlist"
}

# Swap
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        if {[dict exists $registers $name] && [[$inst getMaster] getType] eq "CORE"} {
            dict incr kept $master_name
        }
        continue
    }
    if {[dict exists $synchronizers $name]} {
        dict incr kept "$master_name (synchronizer)"
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "no scan twin for $master_name"
    }
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops now SDFH"
dict for {master count} $kept {
    puts "Scan swap: $count $master left out"
}
if {$swapped == 0} {
    utl::error FLW 902 "no flop was swapped to its scan twin"
}
