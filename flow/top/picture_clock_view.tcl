# Top clock picture view

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution [expr {$height / 1600}] $::picture
