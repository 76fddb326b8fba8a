# Slice register clock latency

# Read the slice's finished database at the session's corner, as its views were written
source [file join [file dirname [info script]] .. slice load.tcl]
set ::clock_tree_built 1
read_timing_views
read_db [file join $build_dir 9_finish.odb]
read_constraints [file join $build_dir mdf_slice.views.$corner.sdc]
read_spef [file join $build_dir final.spef]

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
