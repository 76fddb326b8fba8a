# Top global placement

source [file dirname [info script]]/load.tcl
load_stage 3_power

set_routing_layers -signal $min_layer-$max_layer
global_placement -timing_driven -density $place_density

# Put each client port buffer on a legal site of the outer gap row in line with its port, and lock it.
# The gap rows are too narrow for the placer's density bins, which spread the buffers into the channels.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set buffer_sites 6
set first_site 2
set middle_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set west_x1 [[[$block findInst u_slice_0] getBBox] xMin]
set east_x0 [[[$block findInst u_slice_4] getBBox] xMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $west_x1} {
        set gap_row(west,[$box yMin]) $row
    } elseif {[$box xMin] >= $east_x0} {
        set gap_row(east,[$box yMin]) $row
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [[$block getCoreArea] yMin]

proc free_gap_site {side y} {
    global gap_row used row_height core_y0 site_width buffer_sites first_site
    set base [expr {$core_y0 + $row_height * (($y - $core_y0) / $row_height)}]
    for {set step 0} {$step <= 40} {incr step} {
        set shift [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
        set row_y [expr {$base + $shift * $row_height}]
        if {![info exists gap_row($side,$row_y)]} {
            continue
        }
        set row $gap_row($side,$row_y)
        set box [$row getBBox]
        set count [expr {[info exists used($side,$row_y)] ? $used($side,$row_y) : 0}]
        set x [expr {[$box xMin] + ($first_site + $count * $buffer_sites) * $site_width}]
        if {$x + ($buffer_sites + $first_site) * $site_width <= [$box xMax]} {
            set used($side,$row_y) [expr {$count + 1}]
            return [list $x $row_y [$row getOrient]]
        }
    }
    error "place: no free site in the $side gap near y [ord::dbu_to_microns $y] um"
}

set moved 0
foreach bterm [$block getBTerms] {
    if {![string match cl_* [$bterm getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $port_buffer} {
            continue
        }
        lassign [free_gap_site [expr {$pin_x < $middle_x ? "west" : "east"}] $pin_y] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr moved
    }
}
puts "place: $moved client port buffers locked in the outer gaps"

estimate_parasitics -placement
report_worst_slack -max
save_stage 4_global_place
