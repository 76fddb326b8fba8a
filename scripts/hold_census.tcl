# Hold census of a slice stage

set database $::env(CENSUS_DB)
set wires $::env(CENSUS_WIRES)
set out_file $::env(CENSUS_OUT)

# Stop at once on a missing input or an unknown reading
if {![file readable $database]} {
    error "census: $database is missing"
}
if {$wires ni {placement global spef}} {
    error "census: wires must be placement, global or spef, not $wires"
}
set spef_file [file join [file dirname $database] final.spef]
if {$wires eq "spef" && ![file readable $spef_file]} {
    error "census: $spef_file is missing"
}
set unpadded [expr {[info exists ::env(CENSUS_UNPADDED)] && $::env(CENSUS_UNPADDED) eq "1"}]

set ::env(SLICE_BUILD) [file dirname $database]
source flow/slice/load.tcl
set stage [file rootname [file tail $database]]
puts "census: $stage on $wires wires[expr {$unpadded ? ", hold buffers taken out" : ""}]"

read_timing_views $clock(corners)
read_db $database
set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)
set block [ord::get_db_block]

# Collect the hold buffers by name
set hold_buffers {}
set pad_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_buffers $inst
    } elseif {[string match hold_pad* [$inst getName]]} {
        lappend pad_buffers $inst
    }
}
puts "census: [llength $hold_buffers] hold buffers, [llength $pad_buffers] hold pads"

# Kind of an end pin: scan input, SRAM input, port or other
proc pin_kind {inst_pin} {
    set inst [$inst_pin getInst]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {[[$inst getMaster] isSequential] && [[$inst_pin getMTerm] getName] eq "SI"} {
        return scan
    }
    return ""
}

# Kind of a timing end, by its pin and its start
proc end_kind {end} {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
        return port
    }
    set inst_pin [sta::sta_to_db_pin $pin]
    set kind [pin_kind $inst_pin]
    if {$kind ne ""} {
        return $kind
    }
    if {[get_property [get_property $end startpoint] is_port]} {
        return port
    }
    return other
}

# Sort the hold buffers by the kind of end that the worst early path through each reaches
set order {sram scan port other}
set buffer_counts [dict create sram 0 scan 0 port 0 other 0]
foreach inst $hold_buffers {
    set ends [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y] \
        -group_path_count 1 -endpoint_path_count 1]
    set kind other
    if {[llength $ends] > 0} {
        set kind [end_kind [lindex $ends 0]]
    }
    dict incr buffer_counts $kind
}

# Take the hold buffers out for a reading before repair
if {$unpadded} {
    set removed [concat $hold_buffers $pad_buffers]
    if {[llength $removed] > 0} {
        remove_buffers {*}[lmap inst $removed {get_cells [$inst getName]}]
    }
    puts "census: [llength $removed] hold buffers and pads taken out"
}

# Read the wires
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
if {$unpadded || $wires eq "placement"} {
    set_wire_rc -clock -layer $clock(wire_layer)
    estimate_parasitics -placement
} elseif {$wires eq "global"} {
    estimate_parasitics -global_routing
} else {
    foreach scene $clock(corners) {
        read_spef -corner $scene $spef_file
    }
}

# Count the ends that miss hold at each corner, by kind
set channel [open $out_file w]
puts $channel "stage\treading\tcorner\tkind\tends\tunder_margin\tworst_ps\thold_buffers"
set reading [expr {$unpadded ? "unpadded" : "as built"}]
foreach scene $clock(corners) {
    set counts [dict create sram 0 scan 0 port 0 other 0]
    set near [dict create sram 0 scan 0 port 0 other 0]
    set worst [dict create sram "" scan "" port "" other ""]
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $repair(hold_margin) \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        set kind [end_kind $end]
        set slack [get_property $end slack]
        if {$slack >= 0} {
            dict incr near $kind
            continue
        }
        dict incr counts $kind
        if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
        }
    }
    set total 0
    foreach kind $order {
        set value [dict get $worst $kind]
        set shown [expr {$value eq "" ? "-" : [format %.1f $value]}]
        puts $channel [join [list $stage $reading $scene $kind [dict get $counts $kind] [dict get $near $kind] $shown \
            [dict get $buffer_counts $kind]] \t]
        incr total [dict get $counts $kind]
    }
    puts [format "census: %s %s, %d ends miss hold (scan %d, SRAM %d, port %d, other %d), %d more within %s ps, worst %.1f ps" \
        $stage $scene $total [dict get $counts scan] [dict get $counts sram] [dict get $counts port] \
        [dict get $counts other] [tcl::mathop::+ {*}[dict values $near]] $repair(hold_margin) \
        [sta::worst_slack -min -scene $scene]]
}
close $channel
puts [format "census: %s, %d hold buffers serve scan %d, SRAM %d, port %d, other %d" $stage [llength $hold_buffers] \
    [dict get $buffer_counts scan] [dict get $buffer_counts sram] [dict get $buffer_counts port] [dict get $buffer_counts other]]
puts "census: table in $out_file"
