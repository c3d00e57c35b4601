# PLACEMENT PICTURE
read_db [file join $::env(RESULTS_DIR) 3_place.odb]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1600 [file join $::env(REPORTS_DIR) placement.png]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area $area -width 1600 [file join $::env(REPORTS_DIR) placement_cells.png]
