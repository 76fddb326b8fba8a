# Top layout settings

set design mdf_top
set slice_master mdf_slice
set platform $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD)
set threads $::env(LAYOUT_THREADS)

# Inputs
set netlist $::env(TOP_NETLIST)
set func_sdc $::env(TOP_FUNC_SDC)
set slice_lef $::env(SLICE_LEF)
set slice_libs $::env(SLICE_LIBS_SLOW)
set slice_libs_fast $::env(SLICE_LIBS_FAST)
set slice_registers(slow) $::env(SLICE_REGISTERS_SLOW)
set slice_registers(fast) $::env(SLICE_REGISTERS_FAST)

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set slow_libs {}
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
set fast_libs {}
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz \
                   SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib} {
        lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set rc_rules $platform/rcx_patterns.rules

# Floorplan
set site asap7sc7p5t
set edge_gap 3.5
set core_margin 1.08
set spine_width 40.0
set channel 10.0
set north_strip 15.0
set south_strip 15.0
set row_halo 1.0
set outer_row_halo 0.3
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set port_buffer BUFx2_ASAP7_75t_R
set spine_pin_layer M5
set spine_pin_pitch 0.144

# Placement regions
set clock_corridor 6.0
set region_density 0.55
set fence_margin 10.0
set spine_pins {^(bc_|cfg_|rsp_|rst_n)}
set north_modules {u_ingress u_sequencer u_config u_status u_reset u_broadcast}
set row_patterns [list {^u_broadcast[./]u_row_(\d)[./]} {^u_reset[./]row_rst_n\\?\[(\d)\\?\]} {^spare_row_(\d)_}]

# Power grid
set rail_width 0.018
set m5_strap {0.12 0.072 2.16}
set m6_strap {0.288 0.096 4.32 1.504}
set m7_strap {0.544 5.4}
set m8_strap {1.6 10.0}
set m9_strap {1.6 10.0}
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan
set scan_flops {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R \
                DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set top_chains {8 9}

# Placement
set place_density 0.55
set min_layer M2
set max_layer M7

# Spare cells
# The slice's mix, which the plan derives
set spare_cells {
    dff SDFHx1_ASAP7_75t_L 2 flop
    xor2 XOR2x2_ASAP7_75t_L 1 gate
    xnor2 XNOR2x2_ASAP7_75t_L 1 gate
    nand2 NAND2x1_ASAP7_75t_L 2 gate
    nor2 NOR2x1_ASAP7_75t_L 2 gate
    ao22 AO22x1_ASAP7_75t_L 1 gate
    aoi21 AOI21x1_ASAP7_75t_L 1 gate
    oai21 OAI21x1_ASAP7_75t_L 1 gate
    inv INVx1_ASAP7_75t_L 2 gate
    buf BUFx2_ASAP7_75t_L 1 gate
    tie_lo TIELOx1_ASAP7_75t_L 1 tie
    tie_hi TIEHIx1_ASAP7_75t_L 1 constant
}
set spare_register_cells {^(DFF|SDF)}
# Spare flop clocks: tree, tied or leaf, as the plan decides
set spare_clocking tree
set spare_reach 50.0
set spare_seed_radius 45.0
set spare_candidate_step 1
set spare_share 1.6

# Clock tree
set clock_min_layer M4
set clock_wire_layer M5
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_segment 110.0
# The trunk keeps minimum-width wires on M6 and M7, spaced so that other
# routes stay four tracks away (plan, section Clocking). Sign-off's extraction
# reads a wide wire at its layer's minimum width, so width buys nothing.
set trunk_layers M6-M7
set trunk_spacing {M6:M7 0.192}
set north_delay_buffer BUFx4_ASAP7_75t_SL
# Cells that the ECO may give each north delay buffer, in steps of 1 to 3 ps.
# The ECO legalizes and routes the chain again after the choice.
set north_delay_variants {
    BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
}
# The middle and return runs stand this far west and east of the branch and tap
# runs. Along one track beside the north branch they added coupling that the
# sign-off's extraction read as 13 ps between the north and south taps at SS.
set trunk_run_offset 2.0
# The return run to the north cluster takes longer hops than the rest of the
# trunk, so that its clock carries wire in place of one buffer. Wire delay is
# the same at SS and FF and a buffer's is 1.6 times longer at SS, so the north
# cluster then scales between corners as the slices' flops do (plan, section
# Clocking).
set return_segment 135.0
# The slice's tree is built of SLVT cells. The top's trees and delays use the
# same flavour, so that they scale alike from SS to FF and stay aligned at both.
set gate_cell ICGx2_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock(max_skew) 15.0
set clock(max_slew) 60.0
set tap_skew_limit 10.0

# Timing repair
set setup_margin 0.0
set hold_margin 10.0
# Input delay that takes the inputs out of the clock stage's hold repair
set input_hold_deferral 1000.0
# Setup and hold slack that the ECO aims for (plan, section Top timing ECO)
set eco_setup_margin 12.0
set eco_hold_margin 5.0
# Buffers that the ECO may swap a late path's buffer for
set eco_buffers {
    BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
}
# Block inputs whose paths to the column-end slices the ECO makes fast
set eco_column_inputs {cap_in* scan_in*}

# Routing
set route_adjustment 0.25

# Finish
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
