# Top global placement

source [file dirname [info script]]/load.tcl
load_stage 3_power

set_routing_layers -signal $min_layer-$max_layer
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
save_stage 4_global_place
