# Port buffers beside the pins of the outputs listed in PORT_BUFFERS (a port a line), so that a long
# output net becomes a net inside the block: the timing model reads a port's net as a lumped load on
# its driver, and the flat timing as a wire. The buffer (PORT_BUFFER_CELL) is dont_touch, so that
# the repairs keep it; the net behind it stays open to them, and the stage's legalization moves the
# buffer to the nearest free sites.

set port_block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$port_master eq "NULL"} { error "port buffers: no master $::env(PORT_BUFFER_CELL)" }

set handle [open $::env(PORT_BUFFERS)]
set port_added 0
set port_cells {}
foreach line [split [read $handle] \n] {
    if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
    if {[llength $line] != 1} { error "port buffers: cannot read '$line'" }
    set port [lindex $line 0]
    set bterm [$port_block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} { error "port buffers: $port is not an output port" }
    set port_net [$bterm getNet]
    set drivers {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { error "port buffers: the net of $port has a load inside" }
    }
    if {[llength $drivers] != 1} { error "port buffers: the net of $port has [llength $drivers] drivers" }
    set source [lindex $drivers 0]

    # Beside the pin, on the core's nearest row; legalization takes it to free sites
    set box [$bterm getBBox]
    set core [$port_block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    set buffer [odb::dbInst_create $port_block $port_master port_${port}_buf]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $port_block port_${port}_net]
    $source disconnect
    $source connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_net
    lappend port_cells $buffer
    incr port_added
    set driver_box [[$source getInst] getBBox]
    puts "port buffers: $port driven by port_${port}_buf beside its pin, [format %.1f [expr {(abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)) / 1000.0}]] um from [[$source getInst] getName]"
}
close $handle
# Supplies first: odb refuses a new connection to a dont_touch cell, and global_connect skips one.
source $::env(DESIGN_DIR)/connect_supplies.tcl
foreach cell $port_cells { $cell setDoNotTouch 1 }
puts "port buffers: $port_added buffers"
