# Macro placement: four key and tag way columns in two mirrored pairs along the north edge,
# the sequence and replay memories in the centre. Every macro has its pins on its west edge
# in R0, so MY turns them east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set halo 2.0

# Macros by master, and by the way number in the instance name
proc find_macros_of {block master_name} {
    set found [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp {gen_way\\?\[(\d+)\\?\]} [$inst getName] -> way]} {
            dict set found $way $inst
        } else {
            dict set found single $inst
        }
    }
    return $found
}
set keys [find_macros_of $block fakeram7_64x256]
set tags [find_macros_of $block fakeram7_128x64]
set sequences [find_macros_of $block fakeregfile_128x64]
set replays [find_macros_of $block fakeregfile_64x64]
foreach {kind found expected} [list key $keys {0 1 2 3} tag $tags {0 1 2 3} \
                                    sequence $sequences {0 1 2 3} replay $replays single] {
    if {[lsort [dict keys $found]] ne $expected} {
        utl::error FLW 920 "$kind memories found as [dict keys $found], expected $expected"
    }
}
set replay [dict get $replays single]

proc macro_size {inst dbu} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro puts the pins on the M4 tracks and may round up by part of a track. A memory
# that would then stick out of the core is moved down by one track.
proc place_memory {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set block [$inst getBlock]
    if {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
        set track [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
        lassign [$inst getLocation] location_x location_y
        $inst setPlacementStatus PLACED
        $inst setLocation $location_x [expr {$location_y - $track}]
    }
}

# Way columns
# Ways 0 and 1 sit at the west edge and ways 2 and 3 at the east edge. In each pair the west
# column is mirrored, so both key memories and both tag memories face the channel between them.
lassign [macro_size [dict get $keys 0] $dbu] key_width key_height
lassign [macro_size [dict get $tags 0] $dbu] tag_width tag_height
set channel 14.0
set key_y [expr {$y1 - $key_height}]
set tag_y [expr {$key_y - $halo - $tag_height}]
set column_bottom [expr {$tag_y - $halo}]
set pair_width [expr {2 * $key_width + $channel}]
set pair_left [dict create 0 $x0 2 [expr {$x1 - $pair_width}]]
set channels {}
foreach west_way {0 2} {
    set east_way [expr {$west_way + 1}]
    set left [dict get $pair_left $west_way]
    set channel_x0 [expr {$left + $key_width}]
    set channel_x1 [expr {$channel_x0 + $channel}]
    place_memory [dict get $keys $west_way] $left $key_y MY
    place_memory [dict get $tags $west_way] [expr {$channel_x0 - $tag_width}] $tag_y MY
    place_memory [dict get $keys $east_way] $channel_x1 $key_y R0
    place_memory [dict get $tags $east_way] $channel_x1 $tag_y R0
    lappend channels [list $channel_x0 $channel_x1 $column_bottom]
}

# Centre
# West to east: a facing pair of sequence memories (ways 0 and 1), the replay memory with its
# pins towards the first pair, then the second facing pair (ways 2 and 3). The outer memories
# share their halos with the way columns, so no sliver of rows is left between them. The north
# end of the centre stays free for the AHB slave and the crossing under the AHB pins.
lassign [macro_size [dict get $sequences 0] $dbu] sequence_width sequence_height
lassign [macro_size $replay $dbu] replay_width replay_height
set centre_x0 [expr {$x0 + $pair_width + $halo}]
set centre_x1 [expr {$x1 - $pair_width - $halo}]
set sequence_channel 10.0
set replay_channel [expr {$centre_x1 - $centre_x0 - 5 * $sequence_width - 2 * $sequence_channel - $halo}]
if {$replay_channel < 6.0} {
    utl::error FLW 921 "the centre is [format %.1f [expr {$centre_x1 - $centre_x0}]] um wide,\
        too narrow for the sequence and replay memories"
}
set ahb_reserve 16.0
set group_top [expr {$y1 - $ahb_reserve}]
set sequence_y [expr {$group_top - $sequence_height}]
set replay_y [expr {$group_top - $replay_height}]
if {$sequence_y - $halo < $column_bottom} {
    utl::error FLW 922 "the core is too low for the sequence memories above the south band"
}
set x $centre_x0
place_memory [dict get $sequences 0] $x $sequence_y MY
set x [expr {$x + $sequence_width + $sequence_channel}]
place_memory [dict get $sequences 1] $x $sequence_y R0
lappend channels [list [expr {$x - $sequence_channel}] $x $sequence_y [expr {$sequence_y + $sequence_height}]]
set x [expr {$x + $sequence_width + $replay_channel}]
place_memory $replay $x $replay_y R0
lappend channels [list [expr {$x - $replay_channel}] $x $replay_y [expr {$replay_y + $replay_height}]]
set x [expr {$x + $replay_width + $halo}]
place_memory [dict get $sequences 2] $x $sequence_y MY
set x [expr {$x + $sequence_width + $sequence_channel}]
place_memory [dict get $sequences 3] $x $sequence_y R0
lappend channels [list [expr {$x - $sequence_channel}] $x $sequence_y [expr {$sequence_y + $sequence_height}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Soft blockages at the mouths of the narrow channels
# The global placer would otherwise fill the mouths, where every route into a channel passes.
set mouth 5.0
foreach channel $channels {
    lassign $channel left right bottom top
    if {$right - $left > 16.0} continue
    set boxes [list [list $left [expr {$bottom - $mouth}] $right [expr {$bottom + $mouth}]]]
    if {$top ne ""} {
        lappend boxes [list $left [expr {$top - $mouth}] $right [expr {$top + $mouth}]]
    }
    foreach box $boxes {
        set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $dbu)} }]]
        $blockage setSoft
    }
}
puts "Macros: [llength [find_macros]] placed, [llength $channels] channels"
