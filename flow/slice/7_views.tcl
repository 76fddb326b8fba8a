# Slice views for the top

source [file join [file dirname [info script]] load.tcl]
read_timing_views
read_db [file join $build_dir 6_detail_place.odb]

# Time the views without the driving cell, which would count into every arc
set source [open $::env(SLICE_SDC)]
set text [read $source]
close $source
set views_sdc [file join $build_dir mdf_slice.views.$corner.sdc]
set copy [open $views_sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $copy $line
    }
}
close $copy
read_constraints $views_sdc
estimate_parasitics -placement

write_timing_model -library_name mdf_slice_$corner [file join $build_dir mdf_slice.$corner.lib]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $build_dir mdf_slice.lef]
}
