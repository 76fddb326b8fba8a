# Top timing ECO

source [file dirname [info script]]/load.tcl
load_corner_stage 10_route 1

set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Extract as sign-off does, since the layout tool's extractor reads the trunk
# faster and gives the cuts no resistance
set extract_script [file join [file dirname [info script]] .. extract.tcl]
proc read_extraction {name} {
    global build_dir extract_script tech_lef cell_lefs slice_lef
    write_def $build_dir/$name.def
    set ::env(EXTRACT_LEFS) [concat [list $tech_lef] $cell_lefs [list $slice_lef]]
    set ::env(EXTRACT_DEF) $build_dir/$name.def
    set ::env(EXTRACT_SPEF) $build_dir/$name.spef
    exec openroad -no_splash -no_init -exit $extract_script \
        > $build_dir/$name.extract.log 2>@1
    file delete $build_dir/$name.def
    read_spef -corner slow $build_dir/$name.spef
    read_spef -corner fast $build_dir/$name.spef
}
read_extraction 11_eco_before
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco_before.rpt

# Align the north cluster with the slices on the extraction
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

# Drop chain buffers while the worse corner gains, then size each one left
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

# Route the chain again
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_align_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
read_extraction 11_eco_aligned

# Count the ports from the register now nearest the mean arrival
read_sdc $func_sdc
set offsets [lmap corner {slow fast} {register_offset $register_pins $corner}]
puts [format "eco: top registers %s ps from the slices' (SS, FF) after routing" \
    [join [lmap offset $offsets {format %+.1f $offset}] ", "]]

# Find sign-off's reference register at each corner. Sign-off loads one corner
# a session and picks a register for each, where this session picks one for
# both, so hold is repaired against the FF pick and setup against the SS pick.
proc clock_arrivals {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco: no rising clock arrival at $pin"
    }
    return [list $early $late]
}

proc reference_register {corner} {
    set times {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        lassign [clock_arrivals [get_full_name $pin] $corner] early late
        lappend times [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 1}]] / [llength $times]}]
    set ranked [lmap item $times {list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0]}]
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

foreach corner {slow fast} {
    set reference($corner) [reference_register $corner]
    puts "eco: sign-off's $corner reference register $reference($corner)"
}

# Read the constraints with the ports counted from one register, and scan_en
# free where asked. A trace puts the register into the constraints' port
# reference.
proc force_reference {args} {
    set ::outside [list -clock clk -reference_pin [get_pins $::forced_reference]]
}
proc read_constraints_at {pin scan_enable} {
    global func_sdc
    set ::forced_reference $pin
    trace add variable ::outside write force_reference
    read_sdc $func_sdc
    trace remove variable ::outside write force_reference
    if {[get_full_name [lindex $::outside end]] ne $pin} {
        error "eco: the constraints count the ports from [get_full_name [lindex $::outside end]], not $pin"
    }
    if {$scan_enable eq "free"} {
        unset_case_analysis [get_ports scan_en]
    }
}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]

proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF"} {
        return 1e9
    }
    return $slack
}

# Report input hold by kind of end
proc report_input_hold {title} {
    global inputs slice_master
    set worst [dict create scan_en 1e9 "top registers" 1e9 slices 1e9]
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} {
            continue
        }
        if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
            set kind scan_en
        } elseif {[get_property [get_cells -of_objects $end] ref_name] eq $slice_master} {
            set kind slices
        } else {
            set kind "top registers"
        }
        dict set worst $kind [expr {min([dict get $worst $kind], [get_property $path slack])}]
    }
    puts "eco: input hold $title: [join [lmap {kind slack} $worst {format {%s %.1f} $kind $slack}] {, }] ps"
}

# Repair hold with scan_en timed like every other input. Both modes hold it
# by case analysis, so no other stage repairs its branches.
read_constraints_at $reference(fast) free
report_input_hold "before repair"
repair_timing -hold -hold_margin $eco_hold_margin {*}[run_hook hold_repair_options]
report_input_hold "after repair"

# Swap late paths' buffers where setup gains and hold keeps its margin. The
# scan enable's tree stays held, or its paths crowd out the functional ones.
# Setup counts from the SS register, and the ports' hold delays move by the
# FF register's distance from it at FF, so that the hold guard reads as
# sign-off does at FF.
read_constraints_at $reference(slow) held
lassign [clock_arrivals $reference(fast) fast] fast_early fast_late
lassign [clock_arrivals $reference(slow) fast] slow_early slow_late
set_input_delay {*}$::outside -min [expr {$fast_early - $slow_early}] [get_ports $inputs]
set_output_delay {*}$::outside -min [expr {$slow_late - $fast_late}] [all_outputs]
puts [format "eco: swaps count hold %+.1f ps on inputs and %+.1f ps on outputs from the SS register" \
    [expr {$fast_early - $slow_early}] [expr {$slow_late - $fast_late}]]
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

# Speed up the column-end inputs, which the slice budgets allow only the port
# buffer and the strip's wire
set ends [find_timing_paths -from [get_ports $eco_column_inputs] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1]
set seen [dict create]
puts "eco: [swap_path_buffers $ends $eco_buffers $eco_hold_margin seen] buffers swapped on column-end inputs"
read_constraints_at $reference(fast) free
report_input_hold "after the swaps"
puts [format "eco: hold against sign-off's FF reference %.1f ps" [sta::worst_slack -min]]
read_sdc $func_sdc
puts [format "eco: hold against the constraints' own reference %.1f ps" [sta::worst_slack -min]]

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
