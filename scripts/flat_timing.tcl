# Flat timing across the top and its slices

source scripts/flat_design.tcl

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the worst path of every path group, with its ends
set part $out_dir/worst.tsv.part
set summary [open $part w]
puts $summary "side\tgroup\tslack_ps\tstartpoint\tendpoint"
file delete $out_dir/worst_paths.rpt
foreach side {max min} {
    foreach group [sta::path_group_names] {
        foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1] {
            set start [get_full_name [get_property $end startpoint]]
            set finish [get_full_name [get_property $end endpoint]]
            puts $summary [join [list $side $group [get_property $end slack] $start $finish] \t]
            puts "flat: worst $side in group $group [format %.1f [get_property $end slack]] ps, $start to $finish"
            report_checks -path_delay $side -path_group [list $group] -format full_clock_expanded \
                -fields {slew cap fanout} >> $out_dir/worst_paths.rpt
        }
    }
}
close $summary
file rename -force $part $out_dir/worst.tsv

# Worst slack over leaf pins, or empty where no path passes
proc worst_slack {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Leaf pins on the far side of a slice pin: loads inside for an input, loads outside for an output
proc far_pins {pin slice} {
    set inward [expr {[get_property $pin direction] eq "input"}]
    set far {}
    set iterator [[$pin net] connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_leaf] && ![$other is_top_level_port]} {
            continue
        }
        if {[$other is_top_level_port]} {
            if {!$inward && [get_property $other direction] eq "output"} {
                lappend far $other
            }
            continue
        }
        if {[get_property $other direction] ne "input"} {
            continue
        }
        set inside [string match $slice/* [get_full_name $other]]
        if {$inside == $inward} {
            lappend far $other
        }
    }
    $iterator finish
    return $far
}

# Write the worst slack through every slice pin
set table [open $out_dir/ports.tsv w]
puts $table "slice\tport\tdirection\tsetup_ps\thold_ps"
foreach slice $slices {
    set worst_setup {"" ""}
    set worst_hold {"" ""}
    foreach pin [get_pins $slice/*] {
        set port [string range [get_full_name $pin] [string length $slice/] end]
        set direction [get_property $pin direction]
        if {$port eq "clk" || $direction ni {input output}} {
            continue
        }
        set far [far_pins $pin $slice]
        set setup [worst_slack $far slack_max]
        set hold [worst_slack $far slack_min]
        puts $table [join [list $slice $port $direction $setup $hold] \t]
        if {$setup ne "" && ([lindex $worst_setup 0] eq "" || $setup < [lindex $worst_setup 0])} {
            set worst_setup [list $setup $pin]
        }
        if {$hold ne "" && ([lindex $worst_hold 0] eq "" || $hold < [lindex $worst_hold 0])} {
            set worst_hold [list $hold $pin]
        }
    }
    foreach {side worst} [list max $worst_setup min $worst_hold] {
        if {[lindex $worst 1] ne ""} {
            report_checks -path_delay $side -through [lindex $worst 1] -format full_clock_expanded \
                >> $out_dir/slice_ports.rpt
        }
    }
    puts [format "flat: %s worst port slack setup %s ps, hold %s ps" $slice [lindex $worst_setup 0] [lindex $worst_hold 0]]
}
close $table

# Write the late clock arrival at every flop, and at the row taps
set arrivals [open $out_dir/clocks.tsv w]
puts $arrivals "group\tpin\tarrival_ps"
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [$pin instance] ref_name]
    if {![regexp {^S?DFF|^SDF} $cell]} {
        continue
    }
    set group top
    regexp {^(u_slice_\d+)/} $name -> group
    puts $arrivals [join [list $group $name [get_property $pin arrival_max_rise]] \t]
}
for {set row 0} {$row < 4} {incr row} {
    set tap [get_pins -quiet clock_tap_$row/Y]
    if {[llength $tap]} {
        puts $arrivals [join [list tap_$row [get_full_name $tap] [get_property $tap arrival_max_rise]] \t]
    } else {
        puts "flat: no row tap clock_tap_$row in the top netlist"
    }
}
close $arrivals
puts "flat: $mode $corner written to $out_dir"
