# Top placement picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slice_lef]] {
    read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# Draw cells, slices and pins without the grid and wires
set picture [file normalize $::env(TOP_PICTURE)]
gui::show "source [file join [file dirname [file normalize [info script]]] picture_view.tcl]" false
