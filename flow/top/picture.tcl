# Top placement picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slice_lef]] {
    read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# Draw cells, slices and pins, or the routed wires for a routed top
set picture [file normalize $::env(TOP_PICTURE)]
set view picture_view.tcl
if {[info exists ::env(TOP_PICTURE_VIEW)]} {
    set view $::env(TOP_PICTURE_VIEW)
}
gui::show "source [file join [file dirname [file normalize [info script]]] $view]" false
