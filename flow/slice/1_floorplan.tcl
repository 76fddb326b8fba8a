# Slice floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the views and the netlist
read_lef [file join $platform(dir) $platform(tech_lef)]
foreach file [concat $platform(cell_lefs) $platform(macro_lefs)] {
    read_lef [file join $platform(dir) $file]
}
read_timing_views
read_verilog $::env(SLICE_NETLIST)
link_design mdf_slice
read_constraints $::env(SLICE_SDC)
check_constraints

# Make the die, core and rows
set margin $floorplan(core_margin)
set core_right [expr {$margin + $floorplan(core_width)}]
set core_top [expr {$margin + $floorplan(core_height)}]
initialize_floorplan \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $margin $margin $core_right $core_top] \
    -site $platform(site)
source [file join $platform(dir) $platform(tracks)]
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)

# Place the macros in columns, first of each column at the north edge
set block [ord::get_db_block]
set column_x [snap [expr {$margin + $floorplan(outer_strip)}] $floorplan(grid_x)]
set macro_columns {}
foreach pattern $floorplan(macro_columns) {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != 2} {
        error "macro column $pattern holds [llength $names] macros, not 2"
    }
    set column {}
    foreach name [lsort -dictionary $names] {
        lappend column [$block findInst $name]
    }
    set height [microns [[[lindex $column 0] getMaster] getHeight]]
    set width [microns [[[lindex $column 0] getMaster] getWidth]]
    set top_y [expr {$margin + [snap [expr {$floorplan(core_height) - $height}] $floorplan(grid_y)]}]
    if {$top_y + $height + [dict get $floorplan(track_offsets) MX] > $core_top + 1e-6} {
        set top_y [expr {$top_y - $floorplan(grid_y)}]
    }
    foreach inst $column y [list $top_y $margin] orientation $floorplan(macro_orientations) {
        set y [expr {$y + [dict get $floorplan(track_offsets) $orientation]}]
        place_macro -macro_name [$inst getName] -location [list $column_x $y] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
    lappend macro_columns $column_x
    set column_x [expr {$column_x + ceil(($width + $floorplan(macro_channel)) / $floorplan(grid_x)) * $floorplan(grid_x)}]
}
set macros [check_macros]

# Hold the capture register in a band at the foot of the channel between the
# macro rows, next to its long output wires, and leave the rest to other logic
set halo_width $floorplan(macro_halo)
set field_left [expr {[lindex $macro_columns 0] - $halo_width}]
set field_right [expr {[lindex $macro_columns end] + $width + $halo_width}]
set channel_bottom [expr {$margin + $height + $halo_width}]
set channel_top [expr {$channel_bottom + $floorplan(capture_height)}]
set region [odb::dbRegion_create $block capture]
odb::dbBox_create $region [dbu $field_left] [dbu $channel_bottom] [dbu $field_right] [dbu $channel_top]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region capture]
set members 0
foreach inst [$block getInsts] {
    if {[string match $floorplan(capture_cells) [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}

# Hold the single-input cells between the capture register and its ports there too
incr members [group_capture_cells]
puts "Capture: $members cells in the band from [format %.2f $channel_bottom] to [format %.2f $channel_top] um"

# Keep cells off a halo round each macro
set halo [dbu $floorplan(macro_halo)]
foreach inst $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Put taps and end caps in the rows and cut them round the macros
tapcell \
    -distance $floorplan(tap_distance) \
    -tapcell_master $platform(tap_cell) \
    -endcap_master $platform(tap_cell) \
    -halo_width_x $floorplan(macro_halo) \
    -halo_width_y $floorplan(macro_halo) \
    -row_min_width $floorplan(row_min_width)

# Find the M5 straps that the grid will lay, to keep pins off them
set core_left $margin
set strap_index [lsearch $power(strap_layers) $floorplan(pin_layer_vertical)]
set strap_pitch [lindex $power(strap_pitch) $strap_index]
set strap_first [expr {$core_left + [lindex $power(strap_offset) $strap_index]}]
set strap_span [expr {2 * [lindex $power(strap_width) $strap_index] + [lindex $power(strap_spacing) $strap_index]}]
proc clear_of_straps {x} {
    global strap_first strap_pitch strap_span floorplan
    set phase [expr {fmod($x - $strap_first, $strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
    }
    set clearance $floorplan(strap_clearance)
    return [expr {$phase > $strap_span + $clearance && $phase < $strap_pitch - $clearance}]
}

# Run the capture bus straight through the macro field, each bit on one track
set layer [[ord::get_db_tech] findLayer $floorplan(pin_layer_vertical)]
set track_grid [$block findTrackGrid $layer]
set track_pitch [microns [lindex [$track_grid getGridPatternX 0] 2]]
set track_origin [microns [lindex [$track_grid getGridPatternX 0] 0]]
set field_left [lindex $macro_columns 0]
set field_right [expr {[lindex $macro_columns end] + $width}]
set capture_in [lsort -dictionary [get_ports $floorplan(north_ports)]]
set bits [llength $capture_in]
set bit_pitch [expr {($field_right - $field_left) / $bits}]
set die_top [expr {$core_top + $margin}]
set used {}
for {set bit 0} {$bit < $bits} {incr bit} {
    set x [expr {$field_left + ($bit + 0.5) * $bit_pitch}]
    set track [expr {round(($x - $track_origin) / $track_pitch)}]
    for {set step 0} {$step < 40} {incr step} {
        set candidate [expr {$track + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        set x [expr {$track_origin + $candidate * $track_pitch}]
        if {[clear_of_straps $x] && [lsearch $used $candidate] < 0} {
            break
        }
    }
    lappend used $candidate
    place_pin -pin_name "cap_in\[$bit\]" -layer $floorplan(pin_layer_vertical) -location [list $x $die_top] -force_to_die_boundary
    place_pin -pin_name "cap_out\[$bit\]" -layer $floorplan(pin_layer_vertical) -location [list $x 0] -force_to_die_boundary
}

# Put the clock at mid-height on the spine edge
set die_right [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
place_pin -pin_name $floorplan(clock_port) -layer $floorplan(pin_layer_horizontal) \
    -location [list $die_right [expr {$die_height / 2}]] -force_to_die_boundary

# Put each scan chain's ends on the spine edge beside its band, first band north
set band [expr {$floorplan(core_height) / $scan(chains)}]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set band_top [expr {$core_top - $chain * $band}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $floorplan(pin_layer_horizontal) \
        -location [list $die_right [expr {$band_top - 2}]] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $floorplan(pin_layer_horizontal) \
        -location [list $die_right [expr {$band_top - $band + 2}]] -force_to_die_boundary
}

# Spread the other ports along their edges
set_io_pin_constraint -pin_names [get_ports $floorplan(spine_ports)] -region $floorplan(spine_edge):*
set_io_pin_constraint -pin_names [get_ports $floorplan(outer_ports)] -region $floorplan(outer_edge):*
place_pins \
    -hor_layers $floorplan(pin_layer_horizontal) \
    -ver_layers $floorplan(pin_layer_vertical) \
    -corner_avoidance $floorplan(core_margin)

check_macros
save_stage 1_floorplan
