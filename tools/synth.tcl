# Synthesis of one level

lassign $argv top out_dir
if {$top eq "" || $out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl TOP OUT_DIR"
}
file mkdir $out_dir
proc environment {name {default ""}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
puts "synthesis: $top into $out_dir"

# Read the slow corner, LVT and SLVT, the macro last
set platform [environment FLOW_HOME]/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib*]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib*]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib*]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib*]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib*]
}

# Read RVT sequential cells only for the clock gate that mdf_clock_gate instantiates
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]
read_liberty $lib_dir/fakeram_256x128.lib

# Bar the platform's cells, scan and gate cells, DFFHQx4, RVT, and flops other than LVT
# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Read the layers and cell outlines for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# Name the sources
set options [list -top $top]
foreach parameter [environment SYNTH_PARAMETERS] {
    lappend options -parameter $parameter
}
foreach box [environment SYNTH_BLACKBOXES] {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}[environment SYNTH_SOURCES]

# Keep every register of the RTL, in its own polarity, for the RTL comparison at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [environment THREADS 8]

# Read the functional constraints
read_sdc -read_dir /opt/signoff [environment SYNTH_SDC]

# Take no clock tree depth at the ports, because the port budgets count from the
# mean clock arrival at the registers and not from the clock pin
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synthesis: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
puts "synthesis: netlist $out_dir/$top.v"

# Report
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -group_path_count 5 -format end > $out_dir/timing_end.rpt
report_checks -group_path_count 5 > $out_dir/timing.rpt

# Count cells by kind and threshold voltage
set count [dict create all 0 buffers 0 inverters 0 ties 0 flops 0 latches 0 gates 0 macros 0 slvt 0 lvt 0 rvt 0]
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr count all
    if {[get_property $cell is_macro]} {
        dict incr count macros
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} { dict incr count buffers }
    if {[get_property $cell is_inverter]} { dict incr count inverters }
    if {[string match TIE* $name]} { dict incr count ties }
    if {[string match *DFF* $name] || [string match SDF* $name]} { dict incr count flops }
    if {[string match DHL* $name] || [string match DLL* $name]} { dict incr count latches }
    if {[string match ICG* $name]} { dict incr count gates }
    switch -glob $name {
        *_ASAP7_75t_SL { dict incr count slvt }
        *_ASAP7_75t_L { dict incr count lvt }
        *_ASAP7_75t_R { dict incr count rvt }
    }
}
set standard [expr {[dict get $count all] - [dict get $count macros]}]
set logic [expr {$standard - [dict get $count buffers] - [dict get $count ties]}]
set share [expr {$standard ? 100.0 * [dict get $count slvt] / $standard : 0.0}]
set report [open $out_dir/counts.rpt w]
puts $report [format "%-32s %10s" design $top]
puts $report [format "%-32s %10d" "cells" [dict get $count all]]
puts $report [format "%-32s %10d" "standard cells" $standard]
puts $report [format "%-32s %10d" "logic cells (buffers, ties aside)" $logic]
puts $report [format "%-32s %10d" "buffers" [dict get $count buffers]]
puts $report [format "%-32s %10d" "inverters" [dict get $count inverters]]
puts $report [format "%-32s %10d" "tie cells" [dict get $count ties]]
puts $report [format "%-32s %10d" "flip-flops" [dict get $count flops]]
puts $report [format "%-32s %10d" "latches" [dict get $count latches]]
puts $report [format "%-32s %10d" "clock gates" [dict get $count gates]]
puts $report [format "%-32s %10d" "macros and black boxes" [dict get $count macros]]
puts $report [format "%-32s %10d" "LVT cells" [dict get $count lvt]]
puts $report [format "%-32s %10d" "SLVT cells" [dict get $count slvt]]
puts $report [format "%-32s %10d" "RVT cells" [dict get $count rvt]]
puts $report [format "%-32s %9.1f%%" "SLVT share" $share]
puts $report [format "%-32s %10.1f" "standard cell area (um2)" $area]
close $report
puts "synthesis: [dict get $count all] cells, SLVT [format %.1f $share]%, area [format %.1f $area] um2"
