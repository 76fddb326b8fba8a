# Top timing ECO on the routed database
#
# The stage repairs hold on extracted wires, then swaps the buffers on each
# late path for the variant that gives the most setup slack while hold through
# the buffer keeps its margin, and routes the changed nets again. The swaps
# come after the hold repair, so that they can trade the hold buffers' delay
# on the slices' cl_tready paths back for setup.

source [file dirname [info script]]/load.tcl
load_corner_stage 10_route 1

set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Time both corners on extracted wires
proc read_extraction {name} {
    global build_dir rc_rules
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build_dir/$name.spef
    read_spef -corner slow $build_dir/$name.spef
    read_spef -corner fast $build_dir/$name.spef
}
read_extraction 11_eco_before
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco_before.rpt

# Align the north cluster with the slices on extracted wires. The clock stage sets the north delay
# on placement estimates, and the north cluster hangs two trunk stages further from the pin than the
# slices, so an estimate that reads each stage a few ps off leaves it late or early. On a wide trunk
# tried for release 1.2 it came out 12.6 ps late at SS.
# A chain buffer is dropped where its measured delay brings the offset nearer zero at the worse
# corner, and each one left then takes the flavour that does.
proc north_chain {} {
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_north_delay_* [$inst getName]]} {
            lappend chain $inst
        }
    }
    return $chain
}
proc worst_offset {offsets} {
    set worst 0.0
    foreach offset $offsets {
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}
proc drop_chain_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set kept_input [$input isDoNotTouch]
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    foreach pin [$output getITerms] {
        set load [$pin getInst]
        if {$load ne $inst} {
            set kept_load [$load isDoNotTouch]
            $load setDoNotTouch 0
            $pin disconnect
            $pin connect $input
            $load setDoNotTouch $kept_load
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
    $input setDoNotTouch $kept_input
}
global_route -start_incremental
set register_pins [top_register_pins]
set north_share [expr {double([llength [top_register_pins north]]) / [llength $register_pins]}]
set offsets [lmap corner {slow fast} {register_offset $register_pins $corner}]
puts [format "eco: top registers %s ps from the slices' (SS, FF), %d north delay buffers" \
    [join [lmap offset $offsets {format %+.1f $offset}] ", "] [llength [north_chain]]]
foreach inst [north_chain] {
    set name [$inst getName]
    set after [lmap corner {slow fast} offset $offsets {
        expr {$offset - $north_share * ([clock_arrival $name/Y $corner] - [clock_arrival $name/A $corner])}
    }]
    if {abs([worst_offset $after]) >= abs([worst_offset $offsets])} {
        break
    }
    drop_chain_buffer $inst
    set offsets $after
    puts [format "eco: %s dropped, offset now %s ps" $name [join [lmap offset $offsets {format %+.1f $offset}] ", "]]
}
foreach inst [north_chain] {
    set name [$inst getName]
    $inst setDoNotTouch 0
    set best [[$inst getMaster] getName]
    set best_offset [worst_offset [lmap corner {slow fast} {register_offset $register_pins $corner}]]
    foreach cell $north_delay_variants {
        replace_cell [get_cells $name] $cell
        set offset [worst_offset [lmap corner {slow fast} {register_offset $register_pins $corner}]]
        if {abs($offset) < abs($best_offset) - 0.2} {
            set best $cell
            set best_offset $offset
        }
    }
    replace_cell [get_cells $name] $best
    $inst setDoNotTouch 1
}
puts "eco: north delay [join [lmap inst [north_chain] {[$inst getMaster] getName}] {, }]"

# Route the chain again and time it on extracted wires, before hold is repaired
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_align_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
read_extraction 11_eco_aligned

# Read the constraints again, so that the port budgets count from the register now at the mean arrival
read_sdc $func_sdc
set offsets [lmap corner {slow fast} {register_offset $register_pins $corner}]
puts [format "eco: top registers %s ps from the slices' (SS, FF) after routing" \
    [join [lmap offset $offsets {format %+.1f $offset}] ", "]]

# Repair hold on the extracted wires, the scan enable's branches with it. The
# routing stage repairs only setup, because its global-route estimate clocked
# the north cluster up to 60 ps later at FF than extraction does, against 29 ps
# for the slices, and padded client outputs that sign-off reads with 80 ps of
# hold. Both modes hold scan_en by case analysis, so no other stage times it,
# and the top registers beside the north edge are clocked about 60 ps after
# the port's reference: the flat run's scan enable pass read up to 74 ps of
# hold missing on 44 of their SE pins. With the case analysis lifted, the same
# input delays hold as in the shift mode, and scan_en arrives the extra margin
# early while the repair runs, because sign-off's extraction read these ends
# about 4 ps worse than the flow's.
if {![info exists ::outside]} {
    error "eco: the constraints set no port reference (outside)"
}
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$::outside -min [expr {-$eco_scan_enable_margin}] [get_ports scan_en]
set scan_enables [get_pins -hierarchical */SE]
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF"} {
        return 1e9
    }
    return $slack
}
proc worst_hold {pins} {
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [pin_slack $pin min])}]
    }
    return $worst
}
puts [format "eco: scan enable hold before, worst %.1f ps over %d SE pins, %.0f ps early" \
    [worst_hold $scan_enables] [llength $scan_enables] $eco_scan_enable_margin]

# Let the other inputs arrive early too, through the repair and the buffer
# swaps. Sign-off counts them from the register nearest the mean clock
# arrival, which its own timer picks. With the spare flops on the tree it
# picked a row register at FF, and read the inputs' hold into the north
# cluster 6 to 8 ps worse than this stage, and into the slices' client ready
# and capture pins about 2 ps worse.
set early_inputs {}
set slice_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk scan_en}} {
        continue
    }
    set own 0
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {![get_property $end is_port] && [get_property [get_cells -of_objects $end] ref_name] ne $slice_master} {
            set own 1
            break
        }
    }
    if {$own} {
        lappend early_inputs $name
    } else {
        lappend slice_inputs $name
    }
}
set_input_delay {*}$::outside -min [expr {-$eco_input_hold_margin}] [get_ports $early_inputs]
set_input_delay {*}$::outside -min [expr {-$eco_slice_input_hold_margin}] [get_ports $slice_inputs]
puts [format "eco: %d inputs into top registers %.1f ps early, %d into the slices %.1f ps early" \
    [llength $early_inputs] $eco_input_hold_margin [llength $slice_inputs] $eco_slice_input_hold_margin]
repair_timing -hold -hold_margin $eco_hold_margin {*}[run_hook hold_repair_options]
puts [format "eco: scan enable hold after, worst %.1f ps" [worst_hold $scan_enables]]
set_input_delay {*}$::outside -min 0 [get_ports scan_en]
puts [format "eco: scan enable hold at the constraints' delay, worst %.1f ps" [worst_hold $scan_enables]]
set_case_analysis 0 [get_ports scan_en]

# Swap the buffers on late paths. A swap stands if it raises setup slack
# through the buffer and leaves at least the margin of hold through it.
proc swap_path_buffers {ends cells hold_margin seen_name} {
    upvar $seen_name seen
    set changed 0
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [get_name [get_lib_cells -of_objects $inst]]
            if {![regexp {^BUFx} $master] || [[[ord::get_db_block] findInst $name] isDoNotTouch]} {
                continue
            }
            set best $master
            set best_setup [pin_slack $pin max]
            foreach cell $cells {
                if {$cell eq $master} {
                    continue
                }
                replace_cell $inst $cell
                set setup [pin_slack $pin max]
                set hold [pin_slack $pin min]
                if {$setup > $best_setup + 0.5 && $hold >= $hold_margin} {
                    set best $cell
                    set best_setup $setup
                }
            }
            replace_cell $inst $best
            if {$best ne $master} {
                puts "eco: $name $master to $best, setup through it [format %.1f $best_setup] ps"
                incr changed
            }
        }
    }
    return $changed
}
proc swap_late_buffers {cells hold_margin setup_target rounds} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 500 -endpoint_path_count 1]
        set seen [dict create]
        set changed [swap_path_buffers $ends $cells $hold_margin seen]
        incr swapped $changed
        if {$changed == 0} {
            break
        }
    }
    return $swapped
}
set swapped [swap_late_buffers $eco_buffers $eco_hold_margin $eco_setup_margin 3]
puts "eco: $swapped buffers swapped"

# The block's capture and scan inputs reach the slices at the column ends
# through the north strip. The slice budgets allow the top's port buffer and
# the strip's wire there; repairs that see ample slack at the top leave slow
# buffers on these paths, and the second flat run read cap_in and scan_in at
# slices 0 and 4 up to 36 ps worse than the slice sign-off, against 20 allowed.
# Give these paths the fastest buffers that keep the hold margin.
set ends [find_timing_paths -from [get_ports $eco_column_inputs] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1]
set seen [dict create]
puts "eco: [swap_path_buffers $ends $eco_buffers $eco_hold_margin seen] buffers swapped on column-end inputs"
set_input_delay {*}$::outside -min 0 [get_ports [concat $early_inputs $slice_inputs]]
puts [format "eco: hold at the constraints' input delays %.1f ps" [sta::worst_slack -min]]

# Legalize and route the changed cells again
global_route -start_incremental
detailed_placement
global_route -end_incremental
connect_supplies
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
check_placement -verbose

read_extraction 11_eco_after
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco_after.rpt
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "eco: $antennas antenna violations"
save_stage 11_eco
