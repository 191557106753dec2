read_db $::env(TOP_ODB)

# At a whole-die scale single cells are below one pixel, so the cells show as a placement density map over
# the macro outlines.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10
gui::set_display_controls "Heat Maps/Placement Density" visible true

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1000.0}] $::env(TOP_IMAGE)
exit
