# Slice global placement

source [file join [file dirname [info script]] load.tcl]
open_stage 3_scan_swap
check_macros

global_placement -timing_driven -density $place(density) -random_seed $place(seed)

check_macros
estimate_parasitics -placement
report_stage 4_global_place
save_stage 4_global_place
