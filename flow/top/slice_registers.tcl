# Slice register clock latency

# Read the slice's finished database at the session's corner, as its views were written
source [file join [file dirname [info script]] .. slice load.tcl]
set ::clock_tree_built 1
read_timing_views
read_db [file join $build_dir 9_finish.odb]
read_constraints [file join $build_dir mdf_slice.views.$corner.sdc]

# Extract the slice as sign-off does, since the layout tool's own extraction
# clocks the flops a few ps early
set ::env(EXTRACT_LEFS) [lmap lef [concat [list $platform(tech_lef)] $platform(cell_lefs) $platform(macro_lefs)] {
    file join $platform(dir) $lef
}]
set ::env(EXTRACT_DEF) [file join $build_dir final.def]
set ::env(EXTRACT_SPEF) [file rootname $::env(SLICE_REGISTERS)].spef
exec openroad -no_splash -no_init -exit [file join [file dirname [info script]] .. extract.tcl] \
    > [file rootname $::env(SLICE_REGISTERS)].extract.log 2>@1
read_spef $::env(EXTRACT_SPEF)

# Tabulate the mean late and early clock arrival at the flops behind the clk pin
# against the pin's slew. The slice's SRAMs are its earliest clock sinks, so the
# midpoint of the views' earliest and latest clock path is not where the flops
# are clocked.
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[regexp {^S?DFF|^SDF} [get_property [$pin instance] ref_name]]} {
        lappend flops $pin
    }
}

# Leave out flops that no clock reaches, such as spare flops with their clock tied
set clocked {}
foreach pin $flops {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        lappend clocked $pin
    }
}
set flops $clocked
set count [llength $flops]
set out $::env(SLICE_REGISTERS)
set channel [open $out w]
puts $channel "# mdf_slice $corner: mean clock latency of $count flops behind the clk pin (ps)"
puts $channel "slew late early"
foreach slew {10 20 30 40 50 60 80} {
    set_input_transition $slew [get_ports clk]
    set source_late [get_property [get_ports clk] arrival_max_rise]
    set source_early [get_property [get_ports clk] arrival_min_rise]
    set late 0.0
    set early 0.0
    foreach pin $flops {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    set late [expr {$late / $count - $source_late}]
    set early [expr {$early / $count - $source_early}]
    puts $channel [format "%g %.2f %.2f" $slew $late $early]
    puts [format "registers: %s, clk slew %g ps, flops at %.1f ps late and %.1f ps early" $corner $slew $late $early]
}
close $channel
puts "registers: $count flops, written to $out"
