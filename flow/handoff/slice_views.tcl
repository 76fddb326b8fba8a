# Slice views for hand-off

source [file join [file dirname [info script]] .. slice load.tcl]
set ::clock_tree_built 1
read_timing_views
read_db [file join $build_dir 9_finish.odb]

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

# Read the parasitics that sign-off timed at this corner, after the constraints,
# so that the budgets' reference register is picked on the annotated tree. Time
# them as the tables give them, without the placer's aim at sign-off, which
# would count crosstalk on top of the sign-off's own wires.
read_spef $::env(SLICE_SPEF)
run_hook plain_timing

write_timing_model -library_name mdf_slice_$corner [file join $build_dir mdf_slice.$corner.lib]

# Measure the slew at the clock pins of registers and clock gates, which
# sign-off holds to its limit at the typical corner
set worst 0.0
set over 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $clock(max_slew)} {
        incr over
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "Clock: worst clock pin slew %.1f ps at %s, %d pins over %s ps at the %s corner" \
    $worst $worst_pin $over $clock(max_slew) $corner]
report_clock_latency > [file join $build_dir reports 10_views.$corner.latency.rpt]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $build_dir mdf_slice.lef]
}
