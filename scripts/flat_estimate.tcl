# Placed netlist and estimated parasitics

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(LAYOUT_THREADS)
set def_file $::env(FLAT_DEF)
set netlist_out $::env(FLAT_NETLIST_OUT)
set spef_out $::env(FLAT_SPEF_OUT)

# Read the technology, the cells and the macro or block views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLAT_MACRO_LEFS) {
    read_lef $lef
}
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach lib $::env(FLAT_MACRO_LIBS) {
    read_liberty $lib
}
read_def $def_file

# Estimate the wires from the placement
source $platform/setRC.tcl
puts "estimate: [llength [get_cells *]] cells from $def_file"
estimate_parasitics -placement -spef_file $spef_out
write_verilog $netlist_out
puts "estimate: wrote $netlist_out and $spef_out"
