# Slice picture view

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(SLICE_PICTURE_WIRES)] && $::env(SLICE_PICTURE_WIRES) eq "1"} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}
if {[info exists ::env(SLICE_PICTURE_WIRES)] && $::env(SLICE_PICTURE_WIRES) eq "clock"} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/*" visible true
}
save_image -resolution [expr {$height / 1200}] $::picture
