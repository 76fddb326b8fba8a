# Scan enable distribution, flat, at the shift period

source scripts/flat_design.tcl

# Free scan_en, which the shift constraints hold at 1, so that its paths to the scan flops' SE pins
# and the clock gates' test enables are timed. Its input delay stays as the shift constraints set it.
unset_case_analysis [get_ports scan_en]
puts "scan enable: scan_en free, clock period [get_property [get_clocks clk] period] ps"
report_worst_slack -max
report_worst_slack -min

# Collect the enable pins of the scan flops and the clock gates. The spare
# flops' enables sit on their clusters' ties until an ECO stitches one in.
set enables [dict create scan_flop {} clock_gate {}]
set spares 0
foreach pin [get_pins -hierarchical */SE] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match spare_* [file tail [get_full_name [$pin instance]]]]} {
        incr spares
    } elseif {[string match SDF* $cell]} {
        dict lappend enables scan_flop $pin
    } elseif {[string match ICG* $cell]} {
        dict lappend enables clock_gate $pin
    }
}

puts "scan enable: $spares spare flop enables left out, on their ties"

# Write the pins reached and the worst path to each kind
set part $out_dir/scan_enable.tsv.part
set table [open $part w]
puts $table "kind\tside\tpins\treached\tnegative\tslack_ps\tpin\tstartpoint"
set failing [open $out_dir/negative.tsv w]
puts $failing "pin\tside\tslack_ps"
file delete $out_dir/scan_enable.rpt
dict for {kind pins} $enables {
    foreach side {max min} {
        set reached 0
        set negative 0
        set worst ""
        set worst_pin ""
        foreach pin $pins {
            set slack [get_property $pin slack_$side]
            if {![string is double -strict $slack] || abs($slack) >= 1e20} {
                continue
            }
            incr reached
            if {$slack < 0} {
                incr negative
                puts $failing [join [list [get_full_name $pin] $side $slack] \t]
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin $pin
            }
        }
        set start ""
        if {$worst_pin ne ""} {
            set path [find_timing_paths -path_delay $side -to $worst_pin]
            set start [get_full_name [get_property [lindex $path 0] startpoint]]
            report_checks -path_delay $side -to $worst_pin -format full_clock_expanded -fields {slew cap fanout} \
                >> $out_dir/scan_enable.rpt
            set worst_pin [get_full_name $worst_pin]
        }
        puts $table [join [list $kind $side [llength $pins] $reached $negative $worst $worst_pin $start] \t]
        puts "scan enable: $kind $side, $reached of [llength $pins] pins reached, $negative negative, worst $worst ps at $worst_pin from $start"
    }
}
close $table
close $failing
file rename -force $part $out_dir/scan_enable.tsv
