# Top placement reports

source [file dirname [info script]]/load.tcl
load_stage 7_detail_place

set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

# Summary at the slow corner, clocks still ideal
report_worst_slack -max > $report_dir/summary.rpt
report_tns >> $report_dir/summary.rpt
report_worst_slack -min >> $report_dir/summary.rpt
report_design_area >> $report_dir/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/summary.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/worst_paths.rpt

# Answers from rows 0 and 3 into their return registers, and on to the north cluster
proc report_group {file title args} {
    set channel [open $file a]
    puts $channel "== $title"
    close $channel
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 {*}$args >> $file
}

set rows_file $report_dir/rows.rpt
file delete $rows_file
foreach row {0 3} {
    set west u_slice_$row
    set east u_slice_[expr {$row + 4}]
    report_group $rows_file "row $row: slice answers to the return register" \
        -through [get_pins [list $west/rsp_* $east/rsp_*]]
    report_group $rows_file "row $row: return register to the north cluster" \
        -from [get_cells u_broadcast.u_row_$row.return_*]
    report_group $rows_file "row $row: stage A to stage B" \
        -to [get_cells [list u_broadcast.u_row_$row.bc_* u_broadcast.u_row_$row.slice_cfg_*]]
    report_group $rows_file "row $row: stage B to the slices" \
        -through [get_pins [list $west/bc_* $east/bc_* $west/cfg_* $east/cfg_*]]
    report_group $rows_file "row $row: reset to the slices" \
        -through [get_pins [list $west/rst_n $east/rst_n]]
}

# Route globally for the congestion of the spine. Leave the clock out, which has no tree yet.
global_route -verbose -skip_large_fanout_nets 500 -allow_congestion \
    -congestion_report_file $report_dir/congestion.rpt
