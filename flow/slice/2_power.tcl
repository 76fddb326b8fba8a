# Slice power grid

source [file join [file dirname [info script]] load.tcl]
open_stage 1_floorplan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and straps on M5 and M6, with the pins on the top straps
define_pdn_grid -name core -voltage_domains CORE -pins $power(pin_layer)
add_pdn_stripe -grid core -layer M1 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $power(rail_width) -followpins
foreach layer $power(strap_layers) width $power(strap_width) spacing $power(strap_spacing) \
    pitch $power(strap_pitch) offset $power(strap_offset) {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the M5 straps onto the macros' M4 supply pins
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set halo $power(macro_halo)
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Stop on any supply shape or pin that the grid does not reach
check_power_grid -net VDD -error_file [file join $build_dir reports 2_power.VDD.rpt]
check_power_grid -net VSS -error_file [file join $build_dir reports 2_power.VSS.rpt]

save_stage 2_power
