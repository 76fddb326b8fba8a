# Slice routing

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 7_clock_tree $clock(corners)

set reports [file join $build_dir reports]
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
set_global_routing_layer_adjustment $floorplan(signal_layers) $route(layer_adjustment)

# Route globally and time on the routes
global_route -congestion_report_file [file join $reports 8_route.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage 8_route.global

# Repair on the global routes and route the moved cells again
global_route -start_incremental
with_scan_enable_free {
    repair_design -slew_margin $repair(slew_margin) -max_utilization $repair(max_utilization)
}
repair_timing -setup -setup_margin $repair(route_setup_margin) -max_utilization $repair(max_utilization)
repair_hold_with_delay_cells [list -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffer_percent) \
    -max_utilization $repair(max_utilization) {*}[run_hook hold_repair_options]]
# Pad the hold ends that repair left on branches with setup slack to spare,
# first with a plain buffer, then with a faster one where slack is shorter
foreach {cell floor rounds} $repair(hold_pads) {
    puts "Hold: [pad_hold_ends $cell $repair(hold_margin) $floor $rounds] $cell pads"
}
puts "Capture: [group_capture_cells] new cells join the band"
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
check_port_buffers
estimate_parasitics -global_routing
report_stage 8_route.repaired
foreach scene $clock(corners) {
    puts [format "8_route: global routes at %s, setup %.1f ps, hold %.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# Stop ahead of detailed routing while timing is far from met
write_db [file join $build_dir 8_global_route.odb]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $route(setup_limit) || $hold < $route(hold_limit)} {
    error "route: setup $setup ps and hold $hold ps on global routes, detailed routing not started"
}

# The kit gives no antenna rules, so this check and the router's cure are for completeness
set antennas [check_antennas -report_file [file join $reports 8_route.antenna_global.rpt]]
puts "8_route: $antennas antenna violations on global routes"

detailed_route \
    -output_drc [file join $reports 8_route.drc.rpt] \
    -bottom_routing_layer [lindex [split $floorplan(signal_layers) -] 0] \
    -top_routing_layer [lindex [split $floorplan(signal_layers) -] 1] \
    -droute_time_limit $route(time_limit) \
    -verbose 1
run_hook after_detailed_route [file join $platform(dir) $platform(rc_rules)]
check_port_buffers
puts "8_route: [slew_violations] pins over their slew limit on extracted wires, the scan enable tree included"
set antennas [check_antennas -report_file [file join $reports 8_route.antenna.rpt]]
puts "8_route: $antennas antenna violations after detailed routing"
save_stage 8_route
