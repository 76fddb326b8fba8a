# Flat timing across the top and its slices

set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set parasitics $::env(FLAT_PARASITICS)
set clocks $::env(FLAT_CLOCKS)
set_thread_count $::env(LAYOUT_THREADS)
file mkdir $out_dir

# Stop at once on a missing input, before the long reads
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
    constraints/mdf_top.$mode.sdc]
foreach file $inputs {
    if {![file readable $file]} {
        error "flat: $file is missing"
    }
}
puts "flat: $mode at $corner, parasitics $parasitics, clocks $clocks"

# Read the cells of the corner, with the clock gates from the copies that drop the test enable condition
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
    read_liberty $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Read the SRAM view, which is typical only
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Link both levels
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mdf_top
set slices [lsort [lmap cell [get_cells u_slice_*] {get_full_name $cell}]]
if {[llength $slices] != 8} {
    error "flat: found [llength $slices] slice instances, expected 8"
}
puts "flat: [llength [get_cells -hierarchical *]] cells, slices $slices"

# Annotate the top and every slice copy
proc read_parasitics {slices} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }
}
read_parasitics $slices

# Apply the top's constraints of the mode. Ideal clocks serve only a slice without its tree,
# whose one clock net would otherwise be timed as a wire to every register.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
source constraints/mdf_top.$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Widen the derate on the SRAM macros, as the slice constraints do, because their view is typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Read the parasitics again, because loads set after the first timing are not seen until then
read_parasitics $slices

# Stop where a driver with loads has no parasitics, as a SPEF of another netlist would leave it
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set bare {}
foreach line [split [exec grep -E {^ +[^ ]+$} $out_dir/annotation.rpt] \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin] || [$pin net] eq "NULL"} {
        continue
    }
    set iterator [[$pin net] connected_pin_iterator]
    set count 0
    while {[$iterator has_next]} {
        $iterator next
        incr count
    }
    $iterator finish
    if {$count > 1} {
        lappend bare [get_full_name $pin]
    }
}
if {[llength $bare]} {
    error "flat: [llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 4]"
}
puts "flat: every driver with loads has parasitics"

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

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

# List the endpoints behind each input of one slice. The slice sign-off names a path's startpoint only
# at the endpoints where that path is the worst, so some inputs are found only by their endpoints.
set slice [lindex $slices 0]
set cones [open $out_dir/cones.tsv w]
foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set loads [far_pins $pin $slice]
    if {$port eq "clk" || [get_property $pin direction] ne "input" || ![llength $loads]} {
        continue
    }
    set ends [lmap end [get_fanout -from $loads -flat -endpoints_only] {
        string range [get_full_name $end] [string length $slice/] end
    }]
    puts $cones [join [concat [list $port] $ends] \t]
}
close $cones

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
