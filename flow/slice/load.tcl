# Slice session set-up

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set_thread_count $::env(LAYOUT_THREADS)

# Load the placer's own hooks, if the build names them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# Run a hook if one is loaded, else return nothing
proc run_hook {name args} {
    if {[info commands $name] eq ""} {
        return ""
    }
    return [$name {*}$args]
}

set build_dir $::env(SLICE_BUILD)
file mkdir [file join $build_dir reports]

set corner slow
if {[info exists ::env(SLICE_CORNER)]} {
    set corner $::env(SLICE_CORNER)
}
set corner_tag [dict get $platform(corners) $corner]

# Liberty files of one corner, macros last
proc corner_libraries {tag} {
    global platform
    set files {}
    foreach vt $platform(vts) {
        foreach group $platform(cell_groups) {
            lappend files {*}[glob $platform(dir)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
        }
    }
    foreach file $platform(macro_libs) {
        lappend files [file join $platform(dir) $file]
    }
    return $files
}

# Read the timing views of the session's corner, or of several corners side by side
proc read_timing_views {{corners {}}} {
    global platform corner_tag
    if {[llength $corners] == 0} {
        foreach file [corner_libraries $corner_tag] {
            read_liberty $file
        }
        return
    }
    define_corners {*}$corners
    foreach name $corners {
        foreach file [corner_libraries [dict get $platform(corners) $name]] {
            read_liberty -corner $name $file
        }
    }
}

# Read the constraints and stop on any line that matches nothing
proc read_constraints {sdc_file} {
    global platform constraints
    tee -variable messages [list read_sdc $sdc_file]
    if {[regexp -line "^.*($constraints(fatal_messages)).*$" $messages line]} {
        error "constraints: $line"
    }
    source [file join $platform(dir) $platform(rc)]
    set_dont_use $platform(dont_use)
    run_hook after_constraints
}

# Run a script with the scan enable's case analysis lifted. Repairs and limit
# reports pass over nets that case analysis holds constant, and sign-off still
# holds the scan enable tree to the slew limits.
proc with_scan_enable_free {script} {
    global scan
    set port [get_ports $scan(enable_port)]
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    unset_case_analysis $port
    set code [catch {uplevel 1 $script} result]
    set_case_analysis $value $port
    return -code $code $result
}

# Repair hold with the delay cells free. The port nets and the cells on them
# are held meanwhile, so that no delay cell takes a port buffer's place or
# meets a port, as the port check asks.
proc repair_hold_with_delay_cells {options} {
    global repair floorplan
    set objects {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq $floorplan(clock_port)} {
            continue
        }
        lappend objects $net
        foreach pin [$net getITerms] {
            lappend objects [$pin getInst]
        }
    }
    set held {}
    foreach object [lsort -unique $objects] {
        if {![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend held $object
        }
    }
    unset_dont_use $repair(delay_cells)
    repair_timing -hold {*}$options
    set_dont_use $repair(delay_cells)
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Count the pins over their slew limit, the scan enable tree included
proc slew_violations {} {
    with_scan_enable_free {
        with_output_to_variable report {report_check_types -max_slew -violators}
    }
    return [regexp -all -line {VIOLATED} $report]
}

# Stop on unconstrained endpoints and other gaps in the constraints
proc check_constraints {} {
    tee -variable messages {check_setup -verbose}
    if {[string trim $messages] ne ""} {
        error "constraints are incomplete:\n$messages"
    }
}

# Open the result of an earlier stage, at the session's corner or at several
proc open_stage {stage {corners {}}} {
    global build_dir
    read_timing_views $corners
    read_db [file join $build_dir $stage.odb]
    read_constraints $::env(SLICE_SDC)
}

# Write the database, its DEF and its netlist
proc save_stage {stage} {
    global build_dir
    write_db [file join $build_dir $stage.odb]
    write_def [file join $build_dir $stage.def]
    write_verilog [file join $build_dir $stage.v]
}

# Stop on a net that shares its name with an instance, which netlist readers refuse
proc check_names {} {
    set block [ord::get_db_block]
    set shared {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend shared [$net getName]
        }
    }
    if {[llength $shared] > 0} {
        error "[llength $shared] nets share their names with instances, first [lrange $shared 0 4]"
    }
    puts "Names: no net shares its name with an instance"
}

# Micron helpers
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Hold every macro inside the core, on the placement grid and apart
proc check_macros {} {
    global floorplan
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        set x [expr {[microns [$box xMin]] - [microns [$core xMin]]}]
        set offset 0.0
        if {[dict exists $floorplan(track_offsets) [$inst getOrient]]} {
            set offset [dict get $floorplan(track_offsets) [$inst getOrient]]
        }
        set y [expr {[microns [$box yMin]] - [microns [$core yMin]] - $offset}]
        if {abs($x - [snap $x $floorplan(grid_x)]) > 1e-6 || abs($y - [snap $y $floorplan(grid_y)]) > 1e-6} {
            error "macro $name is off the placement grid at ($x, $y)"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    puts "Macros: [llength $macros] legal"
    return $macros
}

# Stop on a port whose net meets any cell but a buffer or an inverter
proc check_port_buffers {} {
    global floorplan
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq $floorplan(clock_port)} {
            continue
        }
        foreach pin [[$bterm getNet] getITerms] {
            if {![regexp {^(BUF|INV)x} [[[$pin getInst] getMaster] getName]]} {
                lappend bare [$bterm getName]
                break
            }
        }
    }
    if {[llength $bare] > 0} {
        error "[llength $bare] ports meet logic with no buffer between, first [lrange $bare 0 4]"
    }
    puts "Ports: every port meets a buffer or an inverter"
}

# Report the spread of the register clock arrivals at each corner, each
# arrival midway between early and late, as sign-off counts them
proc report_register_clocks {channel} {
    global clock
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[regexp $clock(register_cells) [get_name [[$pin instance] cell]]]} {
            lappend pins [get_full_name $pin]
        }
    }
    foreach scene [sta::scenes] {
        set times {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend times [expr {($early + $late) / 2}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $channel [format "clock %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, farthest from the mean %.1f ps" \
            [$scene name] [llength $times] $low $high $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
    }
}

# Report timing, area and cells of a stage
proc report_stage {stage} {
    global build_dir
    set report [file join $build_dir reports $stage.rpt]
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report
    report_checks -path_delay min -group_path_count 5 >> $report
    report_tns >> $report
    report_wns >> $report
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts "$stage: [exec grep -E {^(tns|wns|worst slack|Design area)} $report]"

    # Count the standard cells by threshold voltage
    set counts [dict create L 0 SL 0 R 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    set slvt [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
    puts [format "%s: %d logic cells, LVT %d, SLVT %d (%.1f%%), RVT %d" $stage $total \
        [dict get $counts L] [dict get $counts SL] $slvt [dict get $counts R]]
}

# A cell with one signal input and no state, or NULL
proc single_input {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs $pin
        }
    }
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
        return NULL
    }
    return [lindex $inputs 0]
}

# Add a cell to a group unless it is in one; 1 if it joined
proc join_group {group inst} {
    if {[$inst getGroup] ne "NULL"} {
        return 0
    }
    $group addInst $inst
    return 1
}

# Put the single-input cells between each capture port and the capture register
# into the capture band's group, and return how many joined. Run it again after
# every repair, so that buffers that a repair adds on these paths are legalized
# in the band and not beyond the macros, at the end of a long wire.
proc group_capture_cells {} {
    global floorplan
    set block [ord::get_db_block]
    set group [$block findGroup capture]
    set joined 0
    foreach port [get_ports [concat $floorplan(north_ports) $floorplan(south_ports)]] {
        set bterm [$block findBTerm [get_name $port]]
        set backward [expr {[$bterm getIoType] eq "OUTPUT"}]
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set next NULL
            set pins [$net getITerms]
            foreach pin $pins {
                set inst [$pin getInst]
                if {$backward && [$pin isOutputSignal]} {
                    # From an output port, back through the driver
                    set input [single_input $inst]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        incr joined [join_group $group $inst]
                    }
                } elseif {!$backward && [llength $pins] == 1 && [single_input $inst] ne "NULL"} {
                    # From an input port, on through a lone load
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} {
                            set next [$out getNet]
                        }
                    }
                    incr joined [join_group $group $inst]
                }
            }
            set net $next
        }
    }
    return $joined
}


# Pad the hold ends that repair left, each with one buffer a round on the
# branch of its path that has the most setup slack. Repair pads at the net's
# driver or at the end, which on an input that fans out to setup-critical
# registers takes setup slack that it then gives back.
proc pad_hold_ends {cell margin setup_floor rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
        set padded 0
        set used [dict create]
        foreach end $ends {
            set best ""
            set best_setup -1e30
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
                    continue
                }
                set setup [get_property $pin slack_max]
                if {$setup ne "INF" && $setup > $best_setup} {
                    set best_setup $setup
                    set best $pin
                }
            }
            if {$best eq "" || $best_setup < $setup_floor} {
                continue
            }
            set name [get_full_name $best]
            if {[dict exists $used $name]} {
                continue
            }
            dict set used $name 1
            insert_buffer -buffer_cell $cell -load_pins $name -buffer_name hold_pad -net_name hold_pad
            incr padded
        }
        puts "Hold: round $round, [llength $ends] ends miss hold, $padded padded"
        incr total $padded
        if {$padded == 0} {
            break
        }
    }
    return $total
}
