# mdf_slice, functional mode, budget version 2 (constraints/mdf_slice.func.sdc)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low because the functional mode has no scan shift or capture.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the derate on the SRAM macros, whose Liberty has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {rsp_* scan_out* cl_tdata* cl_tvalid* cl_tlast* cl_tuser*}]

# A capture output drives the next slice's capture input across 10 um of
# channel (2 fF). That pin reads 17 fF in the slice view, which is 107 um of
# M5 down to its buffer in the capture band. The sum is rounded up to 21 fF.
set_load 21 [get_ports cap_out*]

# Budgets count from the mean clock arrival at the slice's registers.
set outside [at_mean_arrival clk]

# Functional version 2 of the slice budgets (Bagheria-MDF plan, Slice port
# budget revisions) is version 1 revised once from the first flat run
# (runs/flat_1.rst). A port that lost
# L ps there against the slice sign-off, more than the 20 ps that the flat
# correlation allows, takes L - 20 ps plus 10 ps of margin, rounded up to 5 ps.

# Write broadcast, register access and reset, spine edge
# Stage B clock-to-output 59, two buffers 100, 115 um of wire 58, tap skew
# 10 and clock offset 20 make 247 ps, rounded up to 300. Unchanged.
set spine_inputs [get_ports {bc_* cfg_* rst_n scan_en}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Register answers, spine edge
# 115 um of wire 58, two buffers 80, return register setup 16, tap skew 10
# and clock offset 20 make 184 ps, rounded up to 300. Version 2: rsp_cleared
# lost 27 ps of hold, so the slice holds it 20 ps past the edge.
set_output_delay {*}$outside -max 300 [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_rdata*}]
set_output_delay {*}$outside -min -20 [get_ports rsp_cleared]

# Scan, spine edge and column ends
# Version 1 gave 300 ps as if every chain came from stage B beside the row.
# At the column ends a chain enters from the block pin across the north strip
# and leaves to the block pin across the south strip: the flat run lost
# 288 ps on scan_in and 350 ps on scan_out, so version 2 gives 580 and 640.
set_input_delay {*}$outside -max 580 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 640 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Client streams, outer edge
# Version 1: block budget 445, the top's port buffer 46, the gap wire 5 and a
# clock offset of up to 24 ps between the slice and the top made 520.
# Version 2: the flat run lost up to 54 ps of setup on the client outputs and
# 45 ps on cl_tready (the routed port buffer takes about 40 ps more than
# planned, and the slices' registers sit up to 8 ps after the top's), which
# give 565 out and 555 in. The top missed setup by 23 ps into cl_tready,
# which 555 also covers with 10 ps of margin. Output hold lost 25 ps, so the
# slice holds its client outputs 15 ps past the edge.
set_input_delay {*}$outside -max 555 [get_ports cl_tready*]
set_input_delay {*}$outside -min 0 [get_ports cl_tready*]
set client_outputs [get_ports {cl_tdata* cl_tvalid* cl_tlast* cl_tuser*}]
set_output_delay {*}$outside -max 565 $client_outputs
set_output_delay {*}$outside -min -15 $client_outputs

# Capture bus, north and south edges
# Version 1: block budget 355, the top's port buffer 46, 20 um from the block
# pin to a column end 10 and clock offset 20 made 430. Version 2: at the
# column ends the flat run lost 90 ps on cap_in (the north strip's wire and
# port buffer), and 62 ps of setup and 49 ps of hold on cap_out (the south
# strip), which give 510 in, 490 out, and cap_out held 40 ps past the edge.
# A middle slice's neighbour needs far less.
set_input_delay {*}$outside -max 510 [get_ports cap_in*]
set_input_delay {*}$outside -min 0 [get_ports cap_in*]
set_output_delay {*}$outside -max 490 [get_ports cap_out*]
set_output_delay {*}$outside -min -40 [get_ports cap_out*]
