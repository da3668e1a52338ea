# ==========================================================================
# picture_view.tcl  View of the slice picture: cells, wires, scale
# ==========================================================================

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# One pixel for every 0.15 um keeps the slice under 1,300 pixels high
save_image -resolution 0.15 $::env(PICTURE_PNG)
