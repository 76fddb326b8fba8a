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

# Build the trunk from the pin to the middle of the spine, then equal branches to the taps
set trunk_cells {}

proc add_clock_buffer {name master input_net x y} {
    global trunk_cells
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    set x0 [expr {$x - [ord::dbu_to_microns [$cell getWidth]] / 2.0}]
    $inst setLocation [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    return $net
}

# Put repeaters at even steps from y0 to y1 and return the net at y1
proc add_clock_run {name input_net x y0 y1} {
    global trunk_buffer trunk_segment
    set steps [expr {max(1, int(ceil(abs($y1 - $y0) / $trunk_segment)))}]
    set net $input_net
    for {set step 1} {$step < $steps} {incr step} {
        set net [add_clock_buffer ${name}_$step $trunk_buffer $net $x [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    }
    return [add_clock_buffer $name $trunk_buffer $net $x $y1]
}

set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set root_y [expr {$die_top - $core_margin - 1.0}]
set root_net [add_clock_buffer clock_root $trunk_buffer $clock_net $spine_center $root_y]
set middle_net [add_clock_run clock_middle $root_net $spine_center $root_y $middle_y]
foreach side {north south} {
    set branch_net [add_clock_run clock_branch_$side $middle_net $spine_center $middle_y $branch_y($side)]
    foreach row $branch_rows($side) {
        set tap_net($row) [add_clock_run clock_tap_$row $branch_net $spine_center $branch_y($side) $tap_y($row)]
    }
}
set tap_net(north) [add_clock_buffer clock_tap_north $trunk_buffer $root_net $spine_center $north_y]
puts "clock: [llength $trunk_cells] trunk buffers of $trunk_buffer"

foreach group {0 1 2 3 north} {
    foreach iterm $loads($group) {
        $iterm disconnect
        $iterm connect $tap_net($group)
    }
}

# Legalize the trunk and hold it in place
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus LOCKED
    lassign [center_um [$inst getBBox]] x y
    puts [format "clock: %s at %.2f %.2f um" [$inst getName] $x $y]
}

# Build the trees behind the row clock gates first, so that the tap trees see their delay and balance it
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "clock: trees on $gated_nets"
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_buffers {*}[run_hook clock_tree_options]
set tap_nets {clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3 clock_tap_north}
puts "clock: trees on $tap_nets"
clock_tree_synthesis -clk_nets $tap_nets -buf_list $tree_buffers {*}[run_hook clock_tree_options]
report_cts -out_file $report_dir/cts.rpt
estimate_parasitics -placement
report_clock_taps $taps_file "tree as built"

# Clock the north cluster later by the slice's insertion, so that it lines up with the slices' registers.
# Each step puts one more buffer at the head of the north tree, while the worse of the two corners gains.
set slice_pins {}
for {set slice 0} {$slice < 8} {incr slice} {
    lappend slice_pins u_slice_$slice/clk
}
set north_pins [north_register_pins]
foreach corner {slow fast} lib [list $slice_libs $slice_libs_fast] {
    set aim($corner) [expr {[mean [lmap pin $slice_pins {clock_arrival $pin $corner}]] + [slice_insertion $lib]}]
}

proc north_miss {pins} {
    global aim
    set miss 0.0
    foreach corner {slow fast} {
        set miss [expr {max($miss, abs($aim($corner) - [mean [lmap pin $pins {clock_arrival $pin $corner}]]))}]
    }
    return $miss
}

lassign [center_um [[$block findInst clock_tap_north] getBBox]] north_buffer_x north_buffer_y
set miss [north_miss $north_pins]
for {set step 1} {$step <= 60} {incr step} {
    set last [$block findInst clock_tap_north]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $north_delay_buffer] clock_north_delay_$step]
    set net [odb::dbNet_create $block clock_north_delay_$step]
    $net setSigType CLOCK
    set head_input [[$last findITerm A] getNet]
    [$inst findITerm A] connect $head_input
    [$inst findITerm Y] connect $net
    [$last findITerm A] disconnect
    [$last findITerm A] connect $net
    $inst setLocation [ord::microns_to_dbu $north_buffer_x] [ord::microns_to_dbu [expr {$north_buffer_y + 0.27 * $step}]]
    $inst setPlacementStatus PLACED
    estimate_parasitics -placement
    set later [north_miss $north_pins]
    if {$later >= $miss} {
        [$last findITerm A] disconnect
        [$last findITerm A] connect $head_input
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
    }
    set miss $later
    lappend trunk_cells $inst
}
puts [format "clock: north cluster within %.1f ps of the slice registers with %d delay buffers" $miss [expr {$step - 1}]]
detailed_placement

# Keep repairs off the trunk and the north delay
foreach inst $trunk_cells {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    set net [[$inst findITerm Y] getNet]
    if {![string match clock_tap_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
report_clock_taps $taps_file "north cluster delayed"

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $func_sdc

# Keep top cells off the nets that join only slice pins, and off those that join a slice's client pin
# straight to its block port. The outer gap has no rows, so a buffer on a client net would stand in a
# channel and draw the net along the gap, which has tracks for about 300 nets beside each slice.
set kept_nets 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 1} {
        continue
    }
    set slice_only 1
    set client 0
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] getName] ne $slice_master} {
            set slice_only 0
            break
        }
        if {[string match cl_* [[$iterm getMTerm] getName]]} {
            set client 1
        }
    }
    set ports [llength [$net getBTerms]]
    if {$slice_only && (($ports == 0 && [llength $iterms] > 1) || ($ports > 0 && $client))} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
puts "clock: $kept_nets nets between slice pins, or from client pins to ports, kept as they are"

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
