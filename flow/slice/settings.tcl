# Slice layout settings

# Platform
set platform(dir) $::env(PLATFORM_DIR)
set platform(tech_lef) lef/asap7_tech_1x_201209.lef
set platform(cell_lefs) {
    lef/asap7sc7p5t_28_L_1x_220121a.lef
    lef/asap7sc7p5t_28_SL_1x_220121a.lef
    lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set platform(macro_lefs) {lef/fakeram_256x128.lef}
set platform(macro_libs) {lib/NLDM/fakeram_256x128.lib}
set platform(cell_groups) {AO OA SIMPLE INVBUF SEQ}
set platform(vts) {LVT SLVT RVT}
set platform(corners) {slow SS fast FF typical TT}
set platform(rc) setRC.tcl
set platform(rc_rules) rcx_patterns.rules
set platform(tracks) openRoad/make_tracks.tcl
set platform(site) asap7sc7p5t
set platform(tap_cell) TAPCELL_ASAP7_75t_L
set platform(dont_use) {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICG* DHL* DLL* *_R
}

# Constraints
set constraints(fatal_messages) {not found|does nothing}

# Floorplan
set floorplan(core_width) 121.716
set floorplan(core_height) 194.4
set floorplan(core_margin) 2.16
set floorplan(grid_x) 0.108
set floorplan(grid_y) 2.16
set floorplan(utilization_range) {0.50 0.56}
set floorplan(outer_strip) 40.0
set floorplan(macro_channel) 6.0
set floorplan(macro_columns) {*u_log_bank_[01]* *u_log_bank_[23]* *u_snap_bank_[01]*}
set floorplan(macro_orientations) {MX R0}
set floorplan(capture_cells) {u_capture.*}
set floorplan(capture_height) 4.32

# Flipped macros sit half an M4 pitch higher, so that their pins stay on tracks
set floorplan(track_offsets) {R0 0.0 MX 0.024}
set floorplan(macro_halo) 2.0
set floorplan(row_min_width) 4.0
set floorplan(tap_distance) 25
set floorplan(signal_layers) M2-M6
set floorplan(clock_layers) M4-M6
set floorplan(pin_layer_horizontal) M4
set floorplan(pin_layer_vertical) M5
set floorplan(spine_edge) right
set floorplan(outer_edge) left
set floorplan(spine_ports) {bc_* cfg_* rsp_* rst_n scan_en}
set floorplan(outer_ports) {cl_*}
set floorplan(north_ports) {cap_in*}
set floorplan(south_ports) {cap_out*}
set floorplan(clock_port) clk
set floorplan(strap_clearance) 0.1

# Power grid
set power(rail_width) 0.018
set power(strap_layers) {M5 M6}
set power(strap_width) {0.12 0.288}
set power(strap_spacing) {0.072 0.096}
set power(strap_pitch) {5.4 5.4}
set power(strap_offset) {0.300 0.513}
set power(pin_layer) M6
set power(macro_halo) 2.0

# Scan
set scan(chains) 4
set scan(plain_flop) {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$}
set scan(scan_flop) {SDFHx%s_ASAP7_75t_%s}
set scan(clock_gate) {^ICGx}
set scan(enable_port) scan_en
set scan(column_width) 5.0
set scan(hop_limit) 20.0
set scan(hop_buffer) BUFx2_ASAP7_75t_L

# Global placement
set place(density) 0.60
set place(seed) 1

# Spare cells
# Each cluster holds what a metal-only fix of one state bit, compare, select,
# enable term or polarity needs, and two flops; the plan derives the mix.
set spare(cells) {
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
set spare(register_cells) {^(DFF|SDF)}
# Spare flop clocks: tree, tied or leaf, as the plan decides
set spare(clocking) tree
set spare(reach) 30.0
# Seeds keep 5 um in hand for the cluster's own spread over its rows
set spare(seed_radius) 25.0
set spare(candidate_step) 4
# Share at placement, in percent; later repairs add about a tenth to the area
set spare(share) 1.6

# Placement repair
set repair(max_fanout) 24
set repair(setup_margin) 0
set repair(max_utilization) 70
set repair(rounds) 2
# Keep 5% of each slew limit in hand after the tree. The scan enable tree is
# repaired on estimates only, and sign-off once read it 4% over after routing.
set repair(slew_margin) 5

# Ports
set ports(input_buffer) BUFx2_ASAP7_75t_L
set ports(output_buffer) BUFx4_ASAP7_75t_L
set ports(capture_buffer) BUFx12f_ASAP7_75t_L

# Clock tree
set clock(corners) {slow fast}
set clock(wire_layer) M5
set clock(buffers) {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock(root_buffer) BUFx16f_ASAP7_75t_SL
set clock(max_skew) 20
set clock(max_slew) 60
set clock(macro_buffer) BUFx12f_ASAP7_75t_SL
# The RTL instantiates the smallest RVT clock gate. The tree pads every branch
# to the gated ones, so a stronger SLVT gate shortens the whole tree.
set clock(gate_cell) ICGx2_ASAP7_75t_SL
set clock(register_cells) {^SDFHx[0-9]_ASAP7_75t_(L|SL|R)$}

# Repair after the tree, at both corners
# Hold keeps 4 ps in hand for flat timing, which reads hold a few ps worse
# inside the top than the slice alone.
set repair(hold_margin) 4
set repair(hold_buffer_percent) 40
# Delay cells that hold repair may use after the tree. The platform's don't-use
# list bars them, and no port net may meet one.
set repair(delay_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Hold pads after repair on global routes: cell, least setup slack left at the
# padded pin (ps) and rounds. The client ready inputs fan out to registers
# that both miss hold and are setup-critical, where repair gives its pads back.
set repair(hold_pads) {BUFx2_ASAP7_75t_L 25 8 BUFx2_ASAP7_75t_SL 12 4}
set repair(route_setup_margin) 5

# Routing
set route(layer_adjustment) 0.1
set route(time_limit) 2400
# Detailed routing starts only within 5% of the period on global routes,
# the most that repair on the extracted wires was seen to win back.
set route(setup_limit) -45
set route(hold_limit) -5

# Finish
set finish(fillers) {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
