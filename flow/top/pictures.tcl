# ==========================================================================
# pictures.tcl  Placement and congestion pictures of frw_top
# ==========================================================================

gui::clear_highlights -1
gui::clear_selections
gui::fit

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false

# One pixel for every quarter micron leaves the die about 3,700 pixels wide
save_image -resolution 0.25 $::env(REPORTS_DIR)/3_top_placement.png

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 0.25 $::env(REPORTS_DIR)/3_top_congestion.png
