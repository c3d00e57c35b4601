# SMALL LAYOUT PICTURE FOR THE README
read_db $::env(IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Layers/*" visible true
save_image -area $area -width 560 $::env(IMAGE_PNG)
