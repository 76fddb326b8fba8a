# Slice port slack, slice alone

set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set record $::env(FLAT_SLICE_TIMING)/$mode/$corner/sta.tsv
set_thread_count $::env(LAYOUT_THREADS)
file mkdir $out_dir

# Stop at once on a missing input
foreach file [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) constraints/mdf_slice.$mode.sdc $record] {
    if {![file readable $file]} {
        error "slice: $file is missing"
    }
}
puts "slice: $mode at $corner, alone"

source scripts/flat_libraries.tcl
source scripts/flat_reference.tcl

# Read the cell and macro outlines, which this timer needs before a netlist
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
    read_lef $platform/lef/$lef
}

# Link the slice and annotate it
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design mdf_slice
read_spef $::env(FLAT_SLICE_SPEF)

# Apply the slice constraints of the mode with the built tree, as the sign-off does
set ::clock_tree_built 1
hold_reference_register $record
source constraints/mdf_slice.$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, because loads set after the first timing are not seen until then
read_spef $::env(FLAT_SLICE_SPEF)
report_worst_slack -max
report_worst_slack -min

# Write the worst slack of every port, empty where no path starts or ends there. A port held by case
# analysis is left empty too, because this timer gives it a slack of minus its arrival.
set part $out_dir/port_slack.tsv.part
set table [open $part w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
set count 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {[get_full_name $port] eq "clk" || $direction ni {input output}} {
        continue
    }
    set held [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
    set slacks {}
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        lappend slacks [expr {!$held && [string is double -strict $slack] && abs($slack) < 1e20 ? $slack : ""}]
    }
    puts $table [join [concat [list [get_full_name $port] $direction] $slacks] \t]
    incr count
}
close $table
file rename -force $part $out_dir/port_slack.tsv
puts "slice: $count ports of $mode $corner written to $out_dir"
