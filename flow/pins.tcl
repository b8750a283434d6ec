# Signal pins: the engine side along the south edge in the crypto cluster's order, the rest north

source $::env(DESIGN_DIR)/grid.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Ports by name, buses from bit 0 up
proc pin_names {block bases} {
    set names {}
    foreach base $bases {
        if {[$block findBTerm $base] ne "NULL"} {
            lappend names $base
            continue
        }
        set bit 0
        while {[$block findBTerm "$base\[$bit\]"] ne "NULL"} {
            lappend names "$base\[$bit\]"
            incr bit
        }
        if {$bit == 0} {
            utl::error FLW 910 "port $base not found"
        }
    }
    return $names
}

set south_order {
    axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arlock axi_arcache
    axi_arprot axi_arqos
    axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast
    lookup_valid lookup_ready lookup_data
    context_valid context_ready context_data
    release_valid release_ready release_data
    axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awlock axi_awcache
    axi_awprot axi_awqos
    axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast
    axi_bvalid axi_bready axi_bid axi_bresp
}
# Clocks sit in the middle of the north group, above the centre of the core.
set north_order {
    scan_in test_mode scan_en
    ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
    rst_fabric_n clk_fabric clk_core rst_core_n
    ahb_hrdata ahb_hreadyout ahb_hresp
    scan_out
}
set south_pins [pin_names $block $south_order]
set north_pins [pin_names $block $north_order]

set placed [concat $south_pins $north_pins]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        utl::error FLW 911 "port [$bterm getName] has no place on an edge"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    utl::error FLW 912 "a port is listed twice"
}

# Free M5 tracks: none under an M5 strap or within its spacing
set track_offset 0.012
set track_pitch 0.048
set first_strap [expr {$core_x0 + [grid_on_track $core_x0 $grid_m5_first $track_offset $track_pitch]}]
set strap_step [expr {$grid_m5_pitch / 2}]
set keep_out [expr {$grid_m5_width / 2 + $grid_wide_spacing + $track_pitch / 2}]
set free_tracks {}
for {set x [expr {$die_x0 + $track_offset}]} {$x < $die_x1} {set x [expr {$x + $track_pitch}]} {
    if {$x < $core_x0 + 0.5 || $x > $core_x1 - 0.5} continue
    set phase [expr {fmod($x - $first_strap + 100 * $strap_step, $strap_step)}]
    if {min($phase, $strap_step - $phase) < $keep_out} continue
    lappend free_tracks $x
}

# South pins spread evenly over the free tracks of the whole edge
set pin_length 0.5
set step [expr {double([llength $free_tracks]) / [llength $south_pins]}]
if {$step < 2} {
    utl::error FLW 913 "[llength $south_pins] south pins need more than [llength $free_tracks] free M5 tracks"
}
set index 0
foreach name $south_pins {
    set x [lindex $free_tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length]
    incr index
}

# North pins on every fourth free track, centred on the edge
set north_step 4
set middle [expr {($core_x0 + $core_x1) / 2}]
set first 0
while {[lindex $free_tracks $first] < $middle} { incr first }
set first [expr {$first - $north_step * [llength $north_pins] / 2}]
set index 0
foreach name $north_pins {
    set x [lindex $free_tracks [expr {$first + $north_step * $index}]]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_y1 - $pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length]
    incr index
}
puts "Pins: [llength $south_pins] south, [llength $north_pins] north, [llength $free_tracks] free M5 tracks"
