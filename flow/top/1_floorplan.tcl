# Top floorplan

source [file dirname [info script]]/load.tcl

read_libraries
read_verilog $netlist
link_design $design
set_timing_setup

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
puts "floorplan: slice $slice_master is $slice_width x $slice_height um"

# Size the die around two columns of four slices and the spine
set site_width 0.054
set row_height 0.27
set die_width [expr {$site_width * ceil((2 * $edge_gap + 2 * $slice_width + $spine_width) / $site_width)}]
set die_height [expr {$row_height * ceil(($north_strip + $south_strip + 4 * $slice_height + 3 * $channel) / $row_height)}]

# Keep the core a little inside the die, or the grid's strap ends stand out of it
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Place the slices, west column R0 and east column MY, row 0 at the north
set spine_x0 [expr {$edge_gap + $slice_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
for {set row 0} {$row < 4} {incr row} {
    set y [expr {$die_height - $north_strip - ($row + 1) * $slice_height - $row * $channel}]
    place_macro -macro_name u_slice_$row -location [list $edge_gap $y] -orientation R0
    place_macro -macro_name u_slice_[expr {$row + 4}] -location [list $spine_x1 $y] -orientation MY
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}

# Take the spine edges from the placed slices, which place_macro puts on the tracks
set west_box [[$block findInst u_slice_0] getBBox]
set east_box [[$block findInst u_slice_4] getBBox]
set spine_x0 [ord::dbu_to_microns [$west_box xMax]]
set spine_x1 [ord::dbu_to_microns [$east_box xMin]]
set spine_center [expr {($spine_x0 + $spine_x1) / 2.0}]

# Keep rows around the slices, so that the channels and outer gaps can take buffers
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# Widen the outer gap rows to the slices' outer edges less a narrower halo, since the cut leaves them
# too short for a port buffer between their end caps
set west_x1 [expr {[$west_box xMin] - [ord::microns_to_dbu $outer_row_halo]}]
set east_x0 [expr {[[[$block findInst u_slice_4] getBBox] xMax] + [ord::microns_to_dbu $outer_row_halo]}]
set core [$block getCoreArea]
set widened 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $west_x1} {
        set x0 [$core xMin]
        set x1 $west_x1
    } elseif {[$box xMin] >= $east_x0} {
        set x0 $east_x0
        set x1 [$core xMax]
    } else {
        continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set x0 [expr {[$core xMin] + $width * (($x0 - [$core xMin] + $width - 1) / $width)}]
    set sites [expr {($x1 - $x0) / $width}]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $width
    incr widened
}
puts "floorplan: $widened outer gap rows widened to [expr {$sites}] sites"

# Give the tap step no halo of its own, or it cuts the rows again at its default
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0

# Place each client and capture pin on the die edge in line with its slice pin
proc slice_pin_shape {iterm} {
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set box [$iterm getBBox]
    return [list [[$geometry getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set edge_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(cl_|cap_in|cap_out)} $name]} {
        continue
    }
    set slice_iterm {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
            set slice_iterm $iterm
        }
    }
    if {$slice_iterm eq ""} {
        error "floorplan: port $name reaches no slice pin"
    }
    lassign [slice_pin_shape $slice_iterm] layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {[string match cap_in* $name]} {
        set y $die_height
    } elseif {[string match cap_out* $name]} {
        set y 0
    } elseif {$x < $spine_center} {
        set x 0
    } else {
        set x $die_width
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr edge_pins
}
puts "floorplan: $edge_pins client and capture pins placed beside their slice pins"

# Place the spine pins in order on the tracks, clk at the middle of the spine
proc port_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc place_pin_row {names x step y layer} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

set track_offset 0.012
set track_pitch 0.048
set clock_x [expr {$track_offset + $track_pitch * round(($spine_center - $track_offset) / $track_pitch)}]
set west_names [concat in_ready in_valid [port_bits in_data*]]
set east_names [concat rst_n scan_en [port_bits scan_in*] st_valid st_ready [port_bits st_data*]]
place_pin -pin_name clk -layer $spine_pin_layer -location [list $clock_x $die_height] -force_to_die_boundary
place_pin_row $west_names [expr {$clock_x - $spine_pin_pitch * [llength $west_names]}] \
    $spine_pin_pitch $die_height $spine_pin_layer
place_pin_row $east_names [expr {$clock_x + $spine_pin_pitch}] $spine_pin_pitch $die_height $spine_pin_layer
set south_names [port_bits scan_out*]
place_pin_row $south_names [expr {$clock_x - $spine_pin_pitch * [llength $south_names] / 2}] \
    $spine_pin_pitch 0 $spine_pin_layer

# Buffer every port that switches, and leave the buffers to the placer, which puts the client ports'
# own into the outer gap beside their pins. Keep them from the repairs, which would take them out again.
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $port_buffer} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            $inst setDoNotTouch 1
            $inst setPlacementStatus NONE
            incr port_buffers
            break
        }
    }
}
puts "floorplan: [expr {[llength [$block getInsts]] - $cells_before}] port buffers added, $port_buffers kept"

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "floorplan: ports left unplaced: [lrange $unplaced 0 9]"
}

# Fence the north cluster under the north pins and each row's stage B and return register beside its row
proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

proc make_fence {name cells x0 x1 y0 y1 corridor_x0 corridor_x1} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach {left right} [list $x0 $corridor_x0 $corridor_x1 $x1] {
        odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $right] [ord::microns_to_dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "floorplan: fence %s, %d cells of %.0f um2 in %.1f to %.1f um" $name [llength $cells] \
        [cell_area $cells] $y0 $y1]
}

# Give an unnamed gate to the fence of its named neighbours when they all lie in one
proc adopt_gates {fence_of} {
    upvar $fence_of fence
    set adopted 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[info exists fence($name)] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set neighbours {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[info exists fence($other_name)]} {
                    dict set neighbours $fence($other_name) 1
                }
            }
        }
        if {[dict size $neighbours] == 1} {
            set fence($name) [dict keys $neighbours]
            incr adopted
        }
    }
    return $adopted
}

set fence_x0 [expr {$spine_x0 + $row_halo}]
set fence_x1 [expr {$spine_x1 - $row_halo}]
set corridor_x0 [expr {$spine_center - $clock_corridor / 2.0}]
set corridor_x1 [expr {$spine_center + $clock_corridor / 2.0}]
set fence_width [expr {$fence_x1 - $fence_x0 - $clock_corridor}]

set north_pattern "^([join $north_modules |])\[./\]"
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $row_patterns {
        if {[regexp $pattern $name -> row]} {
            set fence($name) row_$row
        }
    }
    if {![info exists fence($name)] && [regexp $north_pattern $name]} {
        set fence($name) north_cluster
    }
}
while {[set adopted [adopt_gates fence]] > 0} {
    puts "floorplan: $adopted unnamed gates join the fence of their neighbours"
}
foreach name [array names fence] {
    lappend members($fence($name)) [$block findInst $name]
}
foreach name {north_cluster row_0 row_1 row_2 row_3} {
    if {![info exists members($name)]} {
        error "floorplan: no cells found for fence $name"
    }
}

# Hold each row's fence to the span of its slices' broadcast, answer and reset pins, so that
# the return register is not drawn north to the end of its row
proc spine_pin_span {inst} {
    set y0 1e9
    set y1 -1e9
    foreach iterm [$inst getITerms] {
        if {[regexp $::spine_pins [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
            set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
        }
    }
    return [list $y0 $y1]
}

for {set row 0} {$row < 4} {incr row} {
    lassign [spine_pin_span [$block findInst u_slice_$row]] y0 y1
    set fence_y0($row) [expr {$y0 - $fence_margin}]
    set fence_y1($row) [expr {$y1 + $fence_margin}]
    make_fence row_$row $members(row_$row) $fence_x0 $fence_x1 $fence_y0($row) $fence_y1($row) \
        $corridor_x0 $corridor_x1
}

set north_bottom [expr {$fence_y1(0) + 2 * $row_halo}]
set north_top [expr {$die_height - $core_margin - $row_halo}]
set north_room [expr {($north_top - $north_bottom) * $fence_width * $region_density}]
if {$north_room < [cell_area $members(north_cluster)]} {
    error "floorplan: the north cluster needs [cell_area $members(north_cluster)] um2, its fence holds $north_room"
}
make_fence north_cluster $members(north_cluster) $fence_x0 $fence_x1 $north_bottom $north_top \
    $corridor_x0 $corridor_x1

report_design_area
save_stage 1_floorplan
