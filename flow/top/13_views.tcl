# Top views for the chip

source [file dirname [info script]]/load.tcl
set corner $::env(TOP_CORNER)

# Read the cells and the slices at the session's corner
set typical_libs [lmap file $slow_libs {string map {_SS_ _TT_} $file}]
set corner_libs [dict create \
    slow [concat $slow_libs $slice_libs] \
    typical [concat $typical_libs $::env(SLICE_LIBS_TYPICAL)] \
    fast [concat $fast_libs $slice_libs_fast]]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/12_finish.odb

# Read the sign-off's parasitics of the corner instead of extracting again.
# The router's extraction clocks the top's registers about 11 ps earlier than
# the sign-off's, and views written from it read input hold and output setup
# up to 23 ps better than sign-off.
set spef $::env(TOP_SPEF)
read_spef $spef

# Time the views without the driving cell, which would count into every arc
set source [open $func_sdc]
set text [read $source]
close $source
set views_sdc $build_dir/mdf_top.views.$corner.sdc
set copy [open $views_sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $copy $line
    }
}
close $copy

# Read the parasitics again after the constraints, so that the reference
# register is picked on the annotated tree and the port loads count
set ::clock_tree_built 1
read_sdc $views_sdc
read_spef $spef

write_timing_model -library_name mdf_top_$corner $build_dir/mdf_top.$corner.lib
report_clock_latency > $build_dir/13_views.$corner.latency.rpt
puts "views: mdf_top.$corner.lib written"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/mdf_top.lef
    puts "views: mdf_top.lef written"
}
