# Top routing

source [file dirname [info script]]/load.tcl
load_corner_stage 9_clock_tree 1

set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# Route globally
global_route -verbose -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
puts "route: global routes"
report_worst_slack -max
report_worst_slack -min

# Repair setup on the global routes, then route the cells that moved again. Hold waits for the
# extracted wires of the ECO stage, because this estimate clocks the north cluster up to 60 ps later
# at FF than extraction does.
repair_timing -setup -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
connect_supplies

estimate_parasitics -global_routing
puts "route: repaired on global routes"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# The kit states no antenna rules, so a repair runs only if the check finds something
set antennas [check_antennas -report_file $report_dir/antenna_global.rpt]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -verbose 1
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"
save_stage 10_route
