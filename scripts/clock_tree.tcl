# Clock tree of the flat design

# Load the functional mode at the corner with sign-off parasitics and propagated clocks
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
    error "clock: corner $corner is not one of SS, TT and FF"
}
set ::env(FLAT_CORNER) $corner
set ::env(FLAT_MODE) func
set ::env(FLAT_PARASITICS) extracted
set ::env(FLAT_CLOCKS) propagated
set ::env(FLAT_OUT) $::env(CLOCK_OUT)
source scripts/flat_design.tcl

# Leaf input pins on a net, across the slice boundaries
proc leaf_loads {net} {
    set loads {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    $iterator finish
    return $loads
}

# Slice clock pins on a top net
proc slice_pins {net} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_hierarchical] && [regexp {^u_slice_\d+/} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc cell_role {pin} {
    set library_cell [[$pin instance] liberty_cell]
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        return buffer
    }
    if {[get_property $library_cell is_clock_gate]} {
        return gate
    }
    if {[get_property $library_cell is_memory]} {
        return SRAM
    }
    if {[get_property $pin is_register_clock]} {
        return register
    }
    return other
}

proc clock_output {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
            return $pin
        }
    }
    error "clock: [get_full_name $instance] drives no net"
}

proc level_of {name} {
    if {[regexp {^(u_slice_\d+)/} $name -> slice]} {
        return $slice
    }
    return top
}

# Whether a top net leads to a slice pin through top buffers and gates
proc reaches_slice {net} {
    set name [get_full_name $net]
    if {[info exists ::reaches($name)]} {
        return $::reaches($name)
    }
    set found [expr {[llength [slice_pins $net]] > 0}]
    foreach load [leaf_loads $net] {
        if {$found} {
            break
        }
        if {[level_of [get_full_name $load]] eq "top" && [cell_role $load] in {buffer gate}} {
            set found [reaches_slice [[clock_output [$load instance]] net]]
        }
    }
    set ::reaches($name) $found
    return $found
}

proc write_row {pin direction kind depth net tap gate driver} {
    set name [get_full_name $pin]
    if {[$pin is_hierarchical]} {
        set cell slice
    } else {
        set cell [get_property [[$pin instance] liberty_cell] name]
    }
    set values {}
    foreach property {arrival_max_rise arrival_min_rise slew_max_rise} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e20} {
            error "clock: $name has no $property"
        }
        lappend values [format %.2f $value]
    }
    puts $::table [join [concat [list $name $direction $cell $kind [level_of $name] $depth $net $tap $gate $driver] \
        $values] \t]
    dict incr ::counts $kind
}

# Walk one net. A top cell below the port stays in the trunk until a tap, which is the trunk cell
# where slice pins or the top's own registers branch off. The rule reads the structure only, so
# the trunk's instance names serve as labels and can change.
proc walk {net driver depth in_trunk tap gate} {
    set net_name [get_full_name $net]
    set boundary {}
    foreach pin [slice_pins $net] {
        write_row $pin in "slice pin" $depth $net_name $tap $gate $driver
        dict set boundary [level_of [get_full_name $pin]] [get_full_name $pin]
    }
    set top_driver $driver
    foreach load [leaf_loads $net] {
        set role [cell_role $load]
        set level [level_of [get_full_name $load]]

        # Chain the slice's first cells to its pin, which reads the same arrival
        set driver $top_driver
        if {[dict exists $boundary $level]} {
            set driver [dict get $boundary $level]
        }
        if {$role in {register SRAM other}} {
            write_row $load in $role [expr {$depth + 1}] [get_full_name [$load net]] $tap $gate $driver
            continue
        }
        set instance [$load instance]
        set output [clock_output $instance]
        set output_net [$output net]
        set trunk [expr {$in_trunk && $level eq "top" && $role eq "buffer"}]
        set kind [expr {$role eq "gate" ? "clock gate" : ($trunk ? "trunk buffer" : "tree buffer")}]
        set cell_tap $tap
        set is_tap 0
        if {$trunk} {
            set loads [leaf_loads $output_net]
            set sinks 0
            foreach next $loads {
                if {[cell_role $next] ni {buffer gate}} {
                    incr sinks
                }
            }
            set is_tap [expr {[llength [slice_pins $output_net]] > 0 || $sinks > 0 ||
                              ([llength $loads] > 1 && ![reaches_slice $output_net])}]
            if {$is_tap} {
                set cell_tap [get_full_name $instance]
            }
        }
        set cell_depth [expr {$depth + 1}]
        write_row $load in $kind $cell_depth [get_full_name [$load net]] $cell_tap $gate $driver
        write_row $output out $kind $cell_depth [get_full_name $output_net] $cell_tap $gate [get_full_name $load]
        set next_gate [expr {$role eq "gate" ? [get_full_name $instance] : $gate}]
        walk $output_net [get_full_name $output] $cell_depth [expr {$trunk && !$is_tap}] $cell_tap $next_gate
    }
}

# Write every clock pin from the port to the sinks
set port [get_ports clk]
set port_net [get_nets -of_objects $port]
set part $out_dir/clock_tree.tsv.part
set ::table [open $part w]
set ::counts {}
puts $::table [join {pin direction cell kind level depth net tap gate driver late_ps early_ps slew_ps} \t]
puts $::table [join [list clk in port port top 0 [get_full_name $port_net] "" "" "" \
    [format %.2f [get_property $port arrival_max_rise]] [format %.2f [get_property $port arrival_min_rise]] \
    [format %.2f [get_property $port slew_max_rise]]] \t]
puts "clock: walking the tree from port clk at $corner"
walk $port_net clk 0 1 "" ""
close $::table
file rename -force $part $out_dir/clock_tree.tsv
dict for {kind count} $::counts {
    puts "clock: $count pins of kind $kind"
}

# Compare with the flat run's register figures
set sums {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [[$pin instance] liberty_cell] is_memory]} {
        continue
    }
    set group [expr {[level_of [get_full_name $pin]] eq "top" ? "top" : "slice"}]
    dict lappend sums $group [get_property $pin arrival_max_rise]
}
dict for {group values} $sums {
    puts [format "clock: %s registers mean late arrival %.1f ps over %d" $group \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}
puts "clock: $corner written to $out_dir/clock_tree.tsv"
