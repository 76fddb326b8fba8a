# Top picture view

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Shade the cell density, since single cells are below a pixel at this scale
gui::set_heatmap Placement GridX 2.0
gui::set_heatmap Placement GridY 2.0
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution [expr {$height / 1600}] $::picture
