# Slice session set-up

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set_thread_count $::env(LAYOUT_THREADS)

# Load the placer's own hooks, if the build names them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

set build_dir $::env(SLICE_BUILD)
file mkdir [file join $build_dir reports]

set corner slow
if {[info exists ::env(SLICE_CORNER)]} {
    set corner $::env(SLICE_CORNER)
}
set corner_tag [dict get $platform(corners) $corner]

# Read the timing views of the corner
proc read_timing_views {} {
    global platform corner_tag
    foreach vt $platform(vts) {
        foreach group $platform(cell_groups) {
            foreach file [glob $platform(dir)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] {
                read_liberty $file
            }
        }
    }
    foreach file $platform(macro_libs) {
        read_liberty [file join $platform(dir) $file]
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
    if {[info commands after_constraints] ne ""} {
        after_constraints
    }
}

# Stop on unconstrained endpoints and other gaps in the constraints
proc check_constraints {} {
    tee -variable messages {check_setup -verbose}
    if {[string trim $messages] ne ""} {
        error "constraints are incomplete:\n$messages"
    }
}

# Open the result of an earlier stage
proc open_stage {stage} {
    global build_dir
    read_timing_views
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
