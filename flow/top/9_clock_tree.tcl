# Top clock tree

source [file dirname [info script]]/load.tcl
load_corner_stage 7_detail_place 0

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set taps_file $report_dir/clock_taps.rpt
file delete $taps_file

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the spine, the taps and the branch points from the placed slices
proc center_um {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spine_center [expr {([ord::dbu_to_microns [[[$block findInst u_slice_0] getBBox] xMax]] \
    + [ord::dbu_to_microns [[[$block findInst u_slice_4] getBBox] xMin]]) / 2.0}]
for {set row 0} {$row < 4} {incr row} {
    lassign [center_um [[[$block findInst u_slice_$row] findITerm clk] getBBox]] x tap_y($row)
    lassign [center_um [[[$block findInst u_slice_[expr {$row + 4}]] findITerm clk] getBBox]] x east_y
    if {abs($east_y - $tap_y($row)) > 0.1} {
        error "clock: the clock pins of row $row stand at $tap_y($row) and $east_y um"
    }
}
set middle_y [expr {($tap_y(0) + $tap_y(3)) / 2.0}]
set branch_y(north) [expr {($tap_y(0) + $tap_y(1)) / 2.0}]
set branch_y(south) [expr {($tap_y(2) + $tap_y(3)) / 2.0}]
set branch_rows(north) {0 1}
set branch_rows(south) {2 3}
foreach side {north south} {
    set rows $branch_rows($side)
    set length($side) [expr {abs($branch_y($side) - $middle_y) + abs($tap_y([lindex $rows 0]) - $branch_y($side))}]
    puts [format "clock: %s branch from %.2f to %.2f um, taps at %.2f and %.2f um, %.2f um to each tap" $side \
        $middle_y $branch_y($side) $tap_y([lindex $rows 0]) $tap_y([lindex $rows 1]) $length($side)]
}
if {abs($length(north) - $length(south)) > 1.0} {
    error "clock: the branches differ by [expr {$length(north) - $length(south)}] um"
}

# Sort the clock's loads into the four rows and the north cluster
set clock_net [[$block findBTerm clk] getNet]
foreach group {0 1 2 3 north} {
    set loads($group) {}
}
foreach iterm [$clock_net getITerms] {
    lappend loads([clock_row [[$iterm getInst] getName]]) $iterm
}
set north_y 0.0
foreach iterm $loads(north) {
    lassign [center_um [$iterm getBBox]] x y
    set north_y [expr {$north_y + $y}]
}
set north_y [expr {$north_y / [llength $loads(north)]}]
foreach group {0 1 2 3 north} {
    puts "clock: [llength $loads($group)] loads for tap $group"
}

# Build the trunk from the taps up to the pin, so that each buffer takes over the loads below it.
# The north cluster's tap hangs from the middle of the spine behind a run back north, so that its
# clock crosses as much wire as the row taps' and follows them from corner to corner.
# Buffers are named clock_* and their nets clock_net_*, because a netlist reader refuses a cell and
# a net of one name.
set trunk_cells {}

# Insert a buffer before the load pins. The placer appends a number to the names it is given and
# makes a signal net, so the buffer and its net are renamed and the net is marked as a clock.
proc insert_clock_buffer {name master load_pins x y} {
    regsub {^clock_} $name clock_net_ net_name
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins $load_pins \
        -location [list $x $y] -buffer_name $name -net_name $net_name]]
    $inst rename $name
    set net [[$inst findITerm Y] getNet]
    $net rename $net_name
    $net setSigType CLOCK
    return $inst
}

proc add_clock_buffer {name master load_pins x y} {
    global trunk_cells
    set inst [insert_clock_buffer $name $master $load_pins $x $y]
    lappend trunk_cells $inst
    return [get_pins $name/A]
}

# Put repeaters at even steps from y0 to y1 and return the input pin of the one nearest y0
proc add_clock_run {name load_pins x y0 y1 {segment ""}} {
    global trunk_buffer trunk_segment
    if {$segment eq ""} {
        set segment $trunk_segment
    }
    set steps [expr {max(1, int(ceil(abs($y1 - $y0) / $segment)))}]
    set input [add_clock_buffer $name $trunk_buffer $load_pins $x $y1]
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
        set input [add_clock_buffer ${name}_$step $trunk_buffer $input $x [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    }
    return $input
}

foreach group {0 1 2 3 north} {
    set load_pins($group) [lmap iterm $loads($group) {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set root_y [expr {$die_top - $core_margin - 1.0}]
set branch_inputs {}
foreach side {north south} {
    set tap_inputs {}
    foreach row $branch_rows($side) {
        lappend tap_inputs [add_clock_run clock_tap_$row $load_pins($row) $spine_center $branch_y($side) $tap_y($row)]
    }
    lappend branch_inputs [add_clock_run clock_branch_$side $tap_inputs $spine_center $middle_y $branch_y($side)]
}
set middle_x [expr {$spine_center - $trunk_run_offset}]
set middle_input [add_clock_run clock_middle $branch_inputs $middle_x $root_y $middle_y]
add_clock_buffer clock_root $trunk_buffer $middle_input $spine_center $root_y

# Start the return run with a buffer beside the middle buffer, so that its load
# sits at the root of the middle net and the two branches see alike loads
set return_x [expr {$spine_center + $trunk_run_offset}]
set north_input [add_clock_buffer clock_tap_north $trunk_buffer $load_pins(north) $return_x $north_y]
set return_input [add_clock_run clock_return $north_input $return_x $middle_y [expr {$north_y - 1.0}] $return_segment]
add_clock_buffer clock_return_head $trunk_buffer $return_input $return_x $middle_y
set head_pin [[$block findInst clock_return_head] findITerm A]
$head_pin disconnect
$head_pin connect [[[$block findInst clock_middle] findITerm Y] getNet]
set tap_nets [lmap group {0 1 2 3 north} {[[[$block findInst clock_tap_$group] findITerm Y] getNet] getName}]
puts "clock: [llength $trunk_cells] trunk buffers of $trunk_buffer"

# Route the trunk on the upper layers, spaced apart
create_ndr -name clock_trunk -spacing $trunk_spacing
set trunk_nets {}
foreach inst $trunk_cells {
    set net [[$inst findITerm Y] getNet]
    if {[$net getName] ni $tap_nets} {
        lappend trunk_nets [$net getName]
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
puts "clock: [llength $trunk_nets] trunk nets on $trunk_layers, spaced [join $trunk_spacing]"

# Legalize the trunk and hold it in place
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus LOCKED
    lassign [center_um [$inst getBBox]] x y
    puts [format "clock: %s at %.2f %.2f um" [$inst getName] $x $y]
}

# Build the trees behind the row clock gates first, so that the tap trees see their delay and balance it.
# The gates take the slice's gate cell, so that both levels scale alike between corners.
set gate_master [[ord::get_db] findMaster $gate_cell]
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "clock: trees on $gated_nets"
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_buffers {*}[run_hook clock_tree_options]
puts "clock: trees on $tap_nets"
clock_tree_synthesis -clk_nets $tap_nets -buf_list $tree_buffers {*}[run_hook clock_tree_options]
report_cts -out_file $report_dir/cts.rpt

# Clock the spare flops from their nearest leaves
if {$spare_clocking eq "leaf"} {
    source [file dirname [info script]]/../spares.tcl
    spare_join_leaves $clock_net $spare_register_cells
}
estimate_parasitics -placement
report_clock_taps $taps_file "tree as built"

# Clock the north cluster later, until the mean of all top registers lines up with the slices' registers,
# both by their late arrival as the flat check reads them. A slice's registers sit its table's latency
# behind its pin, at the pin's slew.
# The row registers hang on the taps and are not moved, so the north cluster carries the rest of the
# offset. Each step puts one more buffer at the head of the north tree, while the worse corner gains.
set register_pins [top_register_pins]
proc register_miss {pins} {
    set miss 0.0
    foreach corner {slow fast} {
        set slices [mean [lmap slice {0 1 2 3 4 5 6 7} {slice_register_arrival $slice $corner}]]
        set miss [expr {max($miss, abs($slices - [mean [lmap pin $pins {clock_arrival $pin $corner}]]))}]
    }
    return $miss
}

lassign [center_um [[$block findInst clock_tap_north] getBBox]] north_buffer_x north_buffer_y
set miss [register_miss $register_pins]
set head clock_tap_north
for {set step 1} {$step <= 60} {incr step} {
    set name clock_north_delay_$step
    set y [expr {$north_buffer_y + 0.27 * $step}]
    set inst [insert_clock_buffer $name $north_delay_buffer [get_pins $head/A] $north_buffer_x $y]
    estimate_parasitics -placement
    set later [register_miss $register_pins]
    if {$later >= $miss} {
        # Take the last buffer out again by hand, since remove_buffers strips every buffer when it
        # matches nothing
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set head_pin [[$block findInst $head] findITerm A]
        $head_pin disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        $head_pin connect $input
        estimate_parasitics -placement
        break
    }
    set miss $later
    set head [$inst getName]
    lappend trunk_cells $inst
}
puts [format "clock: top registers within %.1f ps of the slice registers with %d delay buffers" $miss [expr {$step - 1}]]
detailed_placement

# Keep repairs off the trunk and the north delay
foreach inst $trunk_cells {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    set net [[$inst findITerm Y] getNet]
    if {[$net getName] ni $tap_nets} {
        $net setDoNotTouch 1
    }
}
report_clock_taps $taps_file "north cluster delayed"

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $func_sdc

# Keep top cells off the nets that join only slice pins
set kept_nets 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set slice_only 1
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] getName] ne $slice_master} {
            set slice_only 0
            break
        }
    }
    if {$slice_only} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
puts "clock: $kept_nets nets between slice pins kept as they are"

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# Pad only the ends that miss the margin, where the hooks say how. Padding those that meet it
# too filled the outer gaps with 6,888 buffers on the client nets.
# Leave the inputs' hold to the ECO, which times it on sign-off's extraction against sign-off's
# reference register. On placement estimates the rows ran 12 ps later than the north cluster
# at SS, and the pick among them padded the inputs into the north cluster with 766 buffers.
set_input_delay {*}$::outside -min $input_hold_deferral [get_ports [lsearch -all -inline -not -exact \
    [lmap port [all_inputs] {get_full_name $port}] clk]]
repair_timing -hold -hold_margin $hold_margin {*}[run_hook hold_repair_options]
set_input_delay {*}$::outside -min 0 [get_ports [lsearch -all -inline -not -exact \
    [lmap port [all_inputs] {get_full_name $port}] clk]]
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
set tap_skew [report_clock_taps $taps_file "after repair"]
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}
report_tns -max
report_tns -min
report_clock_skew
report_design_area
puts [read [open $taps_file]]

# Stop before routing if the taps disagree
if {$tap_skew > $tap_skew_limit} {
    error [format "clock: the taps lie %.1f ps apart, over the limit of %.1f ps" $tap_skew $tap_skew_limit]
}
puts [format "clock: the taps lie %.1f ps apart, within %.1f ps" $tap_skew $tap_skew_limit]
save_stage 9_clock_tree
