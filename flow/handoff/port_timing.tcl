# Port slack of a level timed from its Liberty view

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_WRAPPER_TOP)

# Read the level's own constraints and propagate the clock, as the level above
# does. With no registers outside the model, every budget counts from the clock port.
set ::clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the worst setup and hold slack at each port
set part $::env(HANDOFF_OUT).part
set table [open $part w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set row [list [get_full_name $port] [get_property $port direction]]
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        lappend row [expr {[string is double -strict $slack] ? [format %.3f $slack] : ""}]
    }
    puts $table [join $row \t]
}
close $table
file rename -force $part $::env(HANDOFF_OUT)

set stem [file rootname $::env(HANDOFF_OUT)]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stem.hold.rpt
puts "ports: [file tail $::env(HANDOFF_OUT)] written"
