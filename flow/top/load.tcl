# Top layout session set-up

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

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

proc read_libraries {} {
    global tech_lef cell_lefs slice_lef slow_libs slice_libs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $slice_lef
    foreach lib [concat $slow_libs $slice_libs] {
        read_liberty $lib
    }
}

proc set_timing_setup {} {
    global func_sdc platform dont_use
    read_sdc $func_sdc
    source $platform/setRC.tcl
    # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_dont_use $dont_use
}

proc load_stage {stage} {
    global build_dir
    read_libraries
    read_db $build_dir/$stage.odb
    set_timing_setup
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

proc read_corner_libraries {} {
    global tech_lef cell_lefs slice_lef slow_libs slice_libs fast_libs slice_libs_fast
    define_corners slow fast
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $slice_lef
    foreach lib [concat $slow_libs $slice_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $fast_libs $slice_libs_fast] {
        read_liberty -corner fast $lib
    }
}

# Load a stage at the slow and fast corners; the constraints time the tree once it is built
proc load_corner_stage {stage tree_built} {
    global build_dir
    read_corner_libraries
    read_db $build_dir/$stage.odb
    set ::clock_tree_built $tree_built
    set_timing_setup
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Late rising arrival of the clock at a pin, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no rising clock arrival at $pin"
    }
    return $late
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Late rising slew at a pin, at one corner
proc clock_slew {pin corner} {
    with_output_to_variable text [list report_slews -scene $corner $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no rising slew at $pin"
    }
    return $late
}

# Mean late clock latency of the slice's flops behind its clk pin, from the
# table that slice_registers.tcl wrote, at the pin's slew
proc slice_register_latency {file slew} {
    set channel [open $file]
    set rows {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line -> table_slew late]} {
            lappend rows [list $table_slew $late]
        }
    }
    close $channel
    if {[llength $rows] < 2} {
        error "clock: $file holds no latency table"
    }
    set slew [expr {max([lindex $rows 0 0], min([lindex $rows end 0], $slew))}]
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
        lassign $lower x0 y0
        lassign $upper x1 y1
        if {$slew <= $x1} {
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}

# Late clock arrival at the flops of one slice, at one corner
proc slice_register_arrival {slice corner} {
    global slice_registers
    set pin u_slice_$slice/clk
    return [expr {[clock_arrival $pin $corner] \
        + [slice_register_latency $slice_registers($corner) [clock_slew $pin $corner]]}]
}

# Mean late arrival of the top's registers less that of the slices' flops, at one corner
proc register_offset {pins corner} {
    set slices [mean [lmap slice {0 1 2 3 4 5 6 7} {slice_register_arrival $slice $corner}]]
    return [expr {[mean [lmap pin $pins {clock_arrival $pin $corner}]] - $slices}]
}

# Row of a clock load by its instance name: a slice's row, a row fence, or the north cluster
proc clock_row {name} {
    global row_patterns
    if {[regexp {^u_slice_(\d+)$} $name -> slice]} {
        return [expr {$slice % 4}]
    }
    foreach pattern $row_patterns {
        if {[regexp $pattern $name -> row]} {
            return $row
        }
    }
    return north
}

# Every fifth clock pin of the top's own registers, clock gates left out, enough for a mean
proc top_register_pins {{group ""}} {
    global slice_master
    set pins {}
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {$master eq $slice_master || [string match ICG* $master]} {
            continue
        }
        if {$group ne "" && [clock_row [$inst getName]] ne $group} {
            continue
        }
        if {[string match spare_* [$inst getName]] && $::spare_clocking eq "tied"} {
            continue
        }
        if {[incr count] % 5 == 0} {
            lappend pins $pin
        }
    }
    return $pins
}

# Arrivals at the row taps, the slice clock pins and the registers of both levels, all late as the flat
# check reads them; returns the worse tap skew
proc report_clock_taps {file title} {
    set groups {north 0 1 2 3}
    foreach group $groups {
        set group_pins($group) [top_register_pins $group]
    }
    set worst 0.0
    set channel [open $file a]
    puts $channel "== $title"
    foreach corner {slow fast} {
        set taps {}
        for {set row 0} {$row < 4} {incr row} {
            lappend taps [clock_arrival clock_tap_$row/Y $corner]
        }
        set pins {}
        set slices {}
        for {set slice 0} {$slice < 8} {incr slice} {
            lappend pins [clock_arrival u_slice_$slice/clk $corner]
            lappend slices [slice_register_arrival $slice $corner]
        }
        set all {}
        set means {}
        foreach group $groups {
            set values [lmap pin $group_pins($group) {clock_arrival $pin $corner}]
            lappend all {*}$values
            lappend means [format %.1f [mean $values]]
        }
        set top [mean $all]
        set skew [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
        set worst [expr {max($worst, $skew)}]
        puts $channel [format "%s: taps %s ps, tap skew %.1f ps" $corner \
            [join [lmap value $taps {format %.1f $value}] " "] $skew]
        puts $channel [format "%s: slice clock pins %s ps, spread %.1f ps" $corner \
            [join [lmap value $pins {format %.1f $value}] " "] \
            [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
        puts $channel [format "%s: slice registers %s ps, %.1f ps to %.1f ps from the top's" $corner \
            [join [lmap value $slices {format %.1f $value}] " "] \
            [expr {[tcl::mathfunc::min {*}$slices] - $top}] [expr {[tcl::mathfunc::max {*}$slices] - $top}]]
        puts $channel [format "%s: slice registers at %.1f ps, top registers at %.1f ps (north, rows 0 to 3: %s)" \
            $corner [mean $slices] $top [join $means " "]]
    }
    close $channel
    return $worst
}
