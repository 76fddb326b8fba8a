# Slice clock tree and repair

source [file join [file dirname [info script]] load.tcl]
open_stage 6_detail_place $clock(corners)

set block [ord::get_db_block]
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -buffer_cell $ports(input_buffer)
buffer_ports -outputs -buffer_cell $ports(output_buffer)

# Buffer scan_en too, which case analysis hides from buffer_ports
set scan_enable [[$block findBTerm $scan(enable_port)] getNet]
insert_buffer -buffer_cell $ports(input_buffer) -net [$scan_enable getName] \
    -buffer_name $scan(enable_port)_port -net_name $scan(enable_port)_port

# Give each capture output a strong driver that repairs keep, and hold the
# capture port buffers in the capture band, because no rows lie between the
# macros and the north and south pins
set capture [$block findGroup capture]
set capture_master [[ord::get_db] findMaster $ports(capture_buffer)]
set capture_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match cap_* [$bterm getName]]} {
        continue
    }
    foreach pin [[$bterm getNet] getITerms] {
        set inst [$pin getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            $inst swapMaster $capture_master
            $inst setDoNotTouch 1
            [$bterm getNet] setDoNotTouch 1
        }
        if {[$inst getGroup] eq "NULL"} {
            $capture addInst $inst
        }
        incr capture_buffers
    }
}
puts "Ports: $capture_buffers capture port buffers in the capture band"
detailed_placement
check_port_buffers

# Take the SRAM clock pins off the clock, so that the tree builder makes no macro tree
set clock_net [[$block findBTerm $floorplan(clock_port)] getNet]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq $clock_net} {
            $pin disconnect
            lappend macro_clocks $pin
        }
    }
}
puts "Clock: [llength $macro_clocks] SRAM clock pins taken off $floorplan(clock_port)"

# Size up the clock gates
set gate_master [[ord::get_db] findMaster $clock(gate_cell)]
set gates 0
foreach inst [$block getInsts] {
    if {[regexp $scan(clock_gate) [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "Clock: $gates clock gates as $clock(gate_cell)"

# Build the tree on M5 estimates
set_wire_rc -clock -layer $clock(wire_layer)
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $clock(root_buffer) \
    -buf_list $clock(buffers) \
    {*}[run_hook clock_tree_options]
report_cts -out_file [file join $build_dir reports 7_clock_tree.cts.rpt]

# Clock the spare flops from their nearest leaves
if {$spare(clocking) eq "leaf"} {
    source [file join [file dirname [info script]] .. spares.tcl]
    spare_join_leaves $clock_net $clock(register_cells)
}

# Find the buffers of the tree that no clock gate lies ahead of, with the net that drives each
set ungated {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [lsearch -exact [concat $clock(buffers) $clock(root_buffer)] [[$inst getMaster] getName]] >= 0} {
                dict set ungated $inst $net
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set nets $next
}
set leaves {}
dict for {inst net} $ungated {
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
        if {[$pin isInputSignal] && [regexp $clock(register_cells) [[[$pin getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
puts "Clock: [dict size $ungated] buffers ahead of every clock gate, [llength $leaves] of them drive registers"

# Clock each SRAM from a buffer of its own beside its nearest ungated leaf, fed
# from the net ahead of that leaf's driver. The SRAM is then clocked one tree
# level ahead of its registers, which saves hold buffers on its inputs, where
# the macro asks 50 ps, and costs setup only on the SRAM inputs, which have room.
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set macro_master [[ord::get_db] findMaster $clock(macro_buffer)]
foreach pin $macro_clocks {
    lassign [center [$pin getBBox]] pin_x pin_y
    set nearest ""
    set distance Inf
    foreach leaf $leaves {
        lassign [center [$leaf getBBox]] x y
        set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$here < $distance} {
            set distance $here
            set nearest $leaf
        }
    }
    set feed [dict get $ungated $nearest]
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL" && [dict exists $ungated [$driver getInst]]} {
        set feed [dict get $ungated [$driver getInst]]
    }
    # Keep the buffer's name apart from its net's, because a netlist reader
    # refuses a cell and a wire of one name, and extraction then loses the net
    set macro [string map {. _} [[$pin getInst] getName]]
    $pin connect $feed
    set location [list [microns [expr {$pin_x - [$macro_master getWidth]}]] [microns [[$nearest getBBox] yMin]]]
    insert_buffer -buffer_cell $clock(macro_buffer) -load_pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
        -location $location -buffer_name clkbuf_macro_$macro -net_name clknet_macro_$macro
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    [$pin getNet] setSigType CLOCK
    puts [format "Clock: %s from %s through %s on %s, beside %s %.1f um away" [[$pin getInst] getName] [$feed getName] \
        [$buffer getName] [[$pin getNet] getName] [$nearest getName] [microns $distance]]
}

# Re-order each chain by clock leaf, so that most hops join two flops of one
# leaf and need no hold padding. Each chain keeps its flops and its first and
# last flop, so its ports and length stay as they were.
set hop_master [[ord::get_db] findMaster $scan(hop_buffer)]
set hop_limit [dbu $scan(hop_limit)]

# Find the flop whose scan input a net reaches through buffers and inverters
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[[$inst getMaster] isSequential] && [[$pin getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return NULL
}

proc leaf_net {flop} {
    return [[$flop findITerm CLK] getNet]
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Take out buffers and inverters left with no load, back along their inputs
proc prune_net {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                return $removed
            }
            set driver [$pin getInst]
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
            return $removed
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

set hop_count 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    # Walk the chain from its scan input
    set flops {}
    set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$flop ne "NULL"} {
        lappend flops $flop
        set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    if {[llength $flops] == 0} {
        error "scan: chain $chain has no flops"
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set crossings 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[leaf_net [lindex $flops $index]] ne [leaf_net [lindex $flops [expr {$index - 1}]]]} {
            incr crossings
        }
    }

    # Gather each leaf's flops, the leaves in the order in which the old chain met them
    set groups [dict create]
    set position 0
    foreach flop $flops {
        dict lappend groups [leaf_net $flop] [list $flop $position]
        incr position
    }
    set leaves {}
    dict for {leaf members} $groups {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 1]
        }
        lappend leaves [list $leaf [expr {double($sum) / [llength $members]}]]
    }
    set leaves [lmap item [lsort -real -index 1 $leaves] {lindex $item 0}]
    set leaves [concat [list [leaf_net $first]] [lsearch -all -inline -not -exact $leaves [leaf_net $first]]]
    if {[leaf_net $last] ne [leaf_net $first]} {
        set leaves [concat [lsearch -all -inline -not -exact $leaves [leaf_net $last]] [list [leaf_net $last]]]
    }

    # Order each leaf's flops by nearest neighbour, from the last flop placed
    set order [list $first]
    set previous $first
    foreach leaf $leaves {
        set members {}
        foreach member [dict get $groups $leaf] {
            set flop [lindex $member 0]
            if {$flop ne $first && $flop ne $last} {
                lappend members $flop
            }
        }
        while {[llength $members] > 0} {
            set best 0
            set best_distance Inf
            set index 0
            foreach member $members {
                set here [distance $previous $member]
                if {$here < $best_distance} {
                    set best_distance $here
                    set best $index
                }
                incr index
            }
            set previous [lindex $members $best]
            lappend order $previous
            set members [lreplace $members $best $best]
        }
    }
    if {$last ne $first} {
        lappend order $last
    }
    if {[llength $order] != [llength $flops]} {
        error "scan: chain $chain re-ordered to [llength $order] flops from [llength $flops]"
    }

    # Thread the hops that changed, through a buffer beside the driving flop where a hop is long
    set old_previous [dict create]
    for {set index 1} {$index < [llength $flops]} {incr index} {
        dict set old_previous [lindex $flops $index] [lindex $flops [expr {$index - 1}]]
    }
    set changed 0
    set removed 0
    set new_crossings 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set from [lindex $order [expr {$index - 1}]]
        set to [lindex $order $index]
        if {[leaf_net $from] ne [leaf_net $to]} {
            incr new_crossings
        }
        if {[dict get $old_previous $to] eq $from} {
            continue
        }
        set scan_input [$to findITerm SI]
        set old_net [$scan_input getNet]
        $scan_input disconnect
        incr removed [prune_net $old_net]
        set net [[$from findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$from getName]_scan"]
            [$from findITerm QN] connect $net
        }
        if {[distance $from $to] > $hop_limit} {
            set name "scan_hop_[incr hop_count]_$chain"
            set buffer [odb::dbInst_create $block $hop_master $name]
            lassign [$from getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set hop_net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $hop_net
            set net $hop_net
        }
        $scan_input connect $net
        incr changed
    }
    puts "Scan: chain $chain, [llength $order] flops on [llength $leaves] leaves, $new_crossings hops between leaves (was $crossings), $changed hops changed, $removed buffers left without load removed"
}
puts "Scan: $hop_count buffers on long hops after re-ordering"
detailed_placement
global_connect

# Time the ports from the built tree
set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)
set_wire_rc -clock -layer $clock(wire_layer)
estimate_parasitics -placement
report_stage 7_clock_tree.tree

report_clock_skew > [file join $build_dir reports 7_clock_tree.skew.rpt]
foreach scene $clock(corners) {
    report_clock_latency -scenes $scene >> [file join $build_dir reports 7_clock_tree.skew.rpt]
}

# Repair limits, the scan enable tree included, then setup and hold at both corners
with_scan_enable_free {
    repair_design -slew_margin $repair(slew_margin) -max_utilization $repair(max_utilization)
}
repair_timing -setup -setup_margin $repair(setup_margin) -max_utilization $repair(max_utilization)
repair_hold_with_delay_cells [list -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffer_percent) \
    -max_utilization $repair(max_utilization) {*}[run_hook hold_repair_options]]
puts "Capture: [group_capture_cells] new cells join the band"
detailed_placement
improve_placement
check_placement -verbose
check_macros
check_port_buffers
global_connect
check_power_grid -net VDD -error_file [file join $build_dir reports 7_clock_tree.VDD.rpt]
check_power_grid -net VSS -error_file [file join $build_dir reports 7_clock_tree.VSS.rpt]

estimate_parasitics -placement
report_stage 7_clock_tree
report_clock_skew >> [file join $build_dir reports 7_clock_tree.skew.rpt]
save_stage 7_clock_tree
