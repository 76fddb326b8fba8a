# Slice layout picture

set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] settings.tcl]
read_lef [file join $platform_dir $platform(tech_lef)]
foreach file [concat $platform(cell_lefs) $platform(macro_lefs)] {
    read_lef [file join $platform_dir $file]
}
read_def $::env(SLICE_DEF)

# Draw cells, macros, halos and pins, with the signal wires of a routed slice
set picture [file normalize $::env(SLICE_PICTURE)]
gui::show "source [file join [file dirname [file normalize [info script]]] picture_view.tcl]" false
