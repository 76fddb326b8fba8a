# Placement repair and detailed placement

source [file join [file dirname [info script]] load.tcl]
open_stage 5_1_spares

set block [ord::get_db_block]
estimate_parasitics -placement

# Buffer the scan enable and other wide nets by place
set_max_fanout $repair(max_fanout) [current_design]
repair_design -case_ports -max_utilization $repair(max_utilization)

# Repair setup on legal places, in rounds, because buffers that land over a
# macro move far when they are legalized
for {set round 1} {$round <= $repair(rounds)} {incr round} {
    puts "Capture: [group_capture_cells] new cells join the band"
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $repair(setup_margin) -max_utilization $repair(max_utilization)
}
puts "Capture: [group_capture_cells] new cells join the band"
detailed_placement
improve_placement
check_placement -verbose
check_macros

# Join the new cells to the grid and check it again
global_connect
check_power_grid -net VDD -error_file [file join $build_dir reports 6_detail_place.VDD.rpt]
check_power_grid -net VSS -error_file [file join $build_dir reports 6_detail_place.VSS.rpt]

# Count the buffers that the scan enable now passes through
set scan_enable [$block findNet $scan(enable_port)]
set tree_cells 0
set flop_loads 0
set nets [list $scan_enable]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[[$inst getMaster] isSequential]} {
                incr flop_loads
            } elseif {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
                incr tree_cells
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
    }
    set nets $next
}
puts "Scan: $scan(enable_port) reaches $flop_loads registers and clock gates through $tree_cells buffers"

estimate_parasitics -placement
report_stage 6_detail_place
save_stage 6_detail_place

# Estimate the routes for the congestion map
global_route -congestion_report_file [file join $build_dir reports 6_detail_place.congestion.rpt] -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 6_detail_place.routed
