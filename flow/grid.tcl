# Power grid geometry in um, shared by pins.tcl and pdn.tcl

# Distance from a core edge to the first track centre at least this far inside
proc grid_on_track {core_edge distance track_offset track_pitch} {
    set track [expr {ceil(($core_edge + $distance - $track_offset) / $track_pitch - 1e-6)}]
    return [expr {$track_offset + $track * $track_pitch - $core_edge}]
}

# M5 straps: 10% metal a net, about a quarter of the M5 tracks with spacing.
# Half the pitch is a whole number of tracks, so every strap sits on a track.
set grid_m5_width 0.504
set grid_m5_pitch 5.088
set grid_m5_first 1.26

# M6 straps: 7 blocked tracks each, 11% of the M6 tracks for the pair
set grid_m6_width 0.288
set grid_m6_pitch 8.064
set grid_m6_first 1.0

# M7 straps: 11 blocked tracks each. The pitch is stretched from this minimum to reach both
# edges, which keeps the straps under 19% of the M7 tracks.
set grid_m7_width 0.544
set grid_m7_min_pitch 7.424

# Spacing from a wide strap to a signal wire on M5, M6 and M7
set grid_wide_spacing 0.072
