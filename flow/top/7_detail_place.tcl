# Top detailed placement

source [file dirname [info script]]/load.tcl
load_stage 6_repair

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 7_detail_place
