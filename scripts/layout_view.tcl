# Display settings of the layout picture
# VIEW=routing draws the signal wires, otherwise the placement density heat map is drawn.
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
} else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -resolution 0.3 $::env(PNG)
