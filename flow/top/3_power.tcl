# Top power grid

source [file dirname [info script]]/load.tcl
load_stage 2_scan_swap

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Shift the M5 straps so that a pair of them crosses the rows of each outer gap, which hold the
# client port buffers and would otherwise be cut off from the grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set gap_rows [list [list $core_x0 [expr {[ord::dbu_to_microns [[[$block findInst u_slice_0] getBBox] xMin]] - $row_halo}]] \
    [list [expr {[ord::dbu_to_microns [[[$block findInst u_slice_4] getBBox] xMax]] + $row_halo}] \
        [ord::dbu_to_microns [$core xMax]]]]
lassign $m5_strap width spacing pitch
set pair [expr {2 * $width + $spacing}]
set m5_offset ""
set best 0.0
for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + 0.012}]} {
    set margin 1e9
    foreach span $gap_rows {
        lassign $span x0 x1
        set start [expr {$core_x0 + $offset + $pitch * ceil(($x0 - $core_x0 - $offset) / $pitch)}]
        set margin [expr {min($margin, $x1 - $pair - $start, $start - $x0)}]
    }
    if {$margin > $best} {
        set best $margin
        set m5_offset $offset
    }
}
if {$m5_offset eq ""} {
    error "power: no M5 strap offset puts a pair of straps into both outer gaps"
}
puts [format "power: M5 straps at offset %.3f um, %.3f um inside the outer gap rows" $m5_offset $best]

# Rails and spine straps up to M6, mesh on M7 to M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $m5_offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
foreach {layer strap} [list M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    lassign $strap width pitch
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4.0}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts as the deck wants, wider than pdngen's own via arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Drop the M7 straps onto the slices' M6 supply pins
define_pdn_grid -macro -cells $slice_master -name slice -voltage_domains CORE -halo $outer_row_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_power
