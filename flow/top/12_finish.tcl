# Top finish

source [file dirname [info script]]/load.tcl
load_corner_stage 11_eco 1

set report_dir $build_dir/reports
file mkdir $report_dir

# Fill the rows
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# Write the final views before extraction, which drops the router's patches
set physical_cells [concat $filler_cells [list $tap_cell]]
save_stage 12_finish
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_sdc $build_dir/final.sdc

# Extract once with the platform's rules and time both corners on it
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# Final reports at both corners
set taps_file $report_dir/clock_taps.rpt
report_clock_taps $taps_file "routed and extracted"

set summary $report_dir/final.rpt
file delete $summary
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1 >> $summary
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1 >> $summary
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {fanout cap slew} -digits 1 \
        > $report_dir/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {fanout cap slew} -digits 1 \
        > $report_dir/final_hold_$corner.rpt
}
report_worst_slack -max >> $summary
report_worst_slack -min >> $summary
report_tns -max >> $summary
report_tns -min >> $summary
report_clock_skew >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
report_check_types -min_pulse_width -violators >> $report_dir/final_limits.rpt
report_power -corner slow > $report_dir/final_power.rpt

# Capture links between stacked slices, which the slice must drive
set links_file $report_dir/final_links.rpt
set channel [open $links_file w]
set slews 0
foreach line [split [read [open $report_dir/final_limits.rpt]] \n] {
    if {[regexp {^u_slice_\d+/cap_(in|out)\[} $line] && [string match *VIOLATED* $line]} {
        puts $channel $line
        incr slews
    }
}
close $channel
puts "finish: $slews slew or load misses at the slices' capture pins"

set violations 0
foreach line [split [read [open $report_dir/route_drc.rpt]] \n] {
    if {[string match "*violation type*" $line]} {
        incr violations
    }
}
puts "finish: $violations violations in the router's report"
puts [read [open $summary]]
puts [read [open $taps_file]]
