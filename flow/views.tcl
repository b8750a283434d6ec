# Hand-off views of the final block, one session for each corner's model and each mode's SDC
#
# With several corners loaded, write_timing_model gave the fast view the slow clock-to-output,
# which hides hold at the top, so make runs this once for each corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
file mkdir $views

# The SPEF goes in before the SDC, since the port budgets count from the propagated clock arrival.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1

# Constraints of one mode, resolved so that they need neither our Tcl nor the sign-off helper
if {[env_var_exists_and_non_empty VIEWS_MODE]} {
    source constraints/$::env(VIEWS_MODE).sdc
    write_sdc -no_timestamp $views/tamarack_sac_$::env(VIEWS_MODE).sdc
    exit
}

# Timing model
# The model must not carry the SDC's port driver in every arc, so the driver is left out here.
set ::timing_model_view 1
source constraints/func.sdc
# The chip adds its own load to the output arcs, so the SDC's 4 fF comes off. The SPEF is read
# again because the timer keeps the net models that it reduced with the old load.
set_load 0 [all_outputs]
read_spef $::env(VIEWS_SPEF)
set corner $::env(VIEWS_CORNER)
write_timing_model -scene $::env(CORNERS) -library_name tamarack_sac_$corner \
    $views/tamarack_sac_$corner.lib

if {$corner ne "SS"} {
    exit
}

# Abstract
# Only the routing layers stay in the obstructions. The implant layers that the cells bring
# along mean nothing to the chip's router.
set lef $views/tamarack_sac.lef
write_abstract_lef -bloat_occupied_layers $lef
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set obstruction 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
        set obstruction 0
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set dropped [expr {$layer ni $routing}]
    }
    if {!($obstruction && $dropped)} {
        lappend kept $line
    }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file

# Netlists, without and with the physical-only cells (fill, tap, decap) and supplies
write_verilog -remove_cells [find_physical_only_masters] $views/tamarack_sac.v
write_verilog -include_pwr_gnd $views/tamarack_sac_physical.v
