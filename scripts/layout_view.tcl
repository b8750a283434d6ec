# Display settings of the layout picture
# VIEW=routing draws the signal wires, VIEW=spare the spare cells (release 1.4) in highlight over the
# macros, VIEW=fix the new nets of a metal-only fix (fix_*, release 1.5) in highlight, and otherwise the
# placement density heat map is drawn.
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/Pins" visible true
if {[info exists ::env(VIEW)] && $::env(VIEW) eq "routing"} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible false
} elseif {[info exists ::env(VIEW)] && $::env(VIEW) eq "spare"} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    set spares 0
    foreach function {sdff inv buf nand2 nor2 xor2 aoi22 oai22 tielo tiehi} {
        incr spares [select -type Inst -name "spare_*_${function}_*" -highlight 4]
    }
    if {$spares == 0} { error "layout_view: no spare cells to draw" }
} elseif {[info exists ::env(VIEW)] && $::env(VIEW) eq "fix"} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    if {[select -type Net -name "fix_*" -highlight 0] == 0} { error "layout_view: no fix_* nets to draw" }
} else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -resolution 0.3 $::env(PNG)
