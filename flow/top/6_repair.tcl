# Top placement repair

source [file dirname [info script]]/load.tcl
load_stage 5_1_spares

# Lift the fences once global placement has put their cells in place. The legalizer
# keeps other cells out of a fence's whole bounding box, clock corridor included, and
# moved buffers up to 420 um away while the fences stood.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns
report_design_area
save_stage 6_repair
