# Slice finish

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 8_route $clock(corners)

set block [ord::get_db_block]
set reports [file join $build_dir reports]

# Fill every row, with the taps kept
filler_placement $finish(fillers)
global_connect
check_placement -verbose
check_port_buffers
check_power_grid -net VDD -error_file [file join $reports 9_finish.VDD.rpt]
check_power_grid -net VSS -error_file [file join $reports 9_finish.VSS.rpt]
set wiring [run_hook count_wiring_faults]
if {$wiring ne ""} {
    puts "9_finish: $wiring wiring faults"
}

# Write the final views before extraction, which drops the router's patches
check_names
save_stage 9_finish
write_def [file join $build_dir final.def]
write_verilog -remove_cells [concat $finish(fillers) [list $platform(tap_cell)]] [file join $build_dir final.v]

# Count the router's markers
drt::check_drc -output_file [file join $reports 9_finish.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [exec cat [file join $reports 9_finish.drc.rpt]]]
puts "9_finish: $markers router violations"
set antennas [check_antennas -report_file [file join $reports 9_finish.antenna.rpt]]
puts "9_finish: $antennas antenna violations"

# Extract with the platform's rules and time both corners on it
extract_parasitics -ext_model_file [file join $platform(dir) $platform(rc_rules)]
write_spef [file join $build_dir final.spef]
foreach scene $clock(corners) {
    read_spef -corner $scene [file join $build_dir final.spef]
}
report_stage 9_finish
puts "9_finish: [slew_violations] pins over their slew limit, the scan enable tree included"

# Final figures at each corner, on the placer's sign-off aim and on the plain extraction
set summary [file join $reports 9_finish.summary.rpt]
set channel [open $summary w]
proc summarize {channel reading} {
    global clock
    foreach scene $clock(corners) {
        with_output_to_variable latency {report_clock_latency -scenes $scene}
        set lines [regexp -all -inline {[-0-9.]+\s+[-0-9.]+ latency} $latency]
        puts $channel [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, clock latency %s" \
            $reading $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene] [lindex $lines 0]]
    }
}
summarize $channel aim
foreach scene $clock(corners) {
    report_clock_skew -scenes $scene >> [file join $reports 9_finish.skew.rpt]
    report_clock_skew -hold -scenes $scene >> [file join $reports 9_finish.skew.rpt]
    report_clock_latency -scenes $scene >> [file join $reports 9_finish.skew.rpt]
    report_checks -path_delay max -scenes $scene -group_path_count 20 -fields {slew cap fanout} \
        > [file join $reports 9_finish.setup_$scene.rpt]
    report_checks -path_delay min -scenes $scene -group_path_count 20 -fields {slew cap fanout} \
        > [file join $reports 9_finish.hold_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 9_finish.limits.rpt]
report_register_clocks $channel
if {[info commands plain_timing] ne ""} {
    plain_timing
    summarize $channel plain
}
close $channel
puts [exec cat $summary]
