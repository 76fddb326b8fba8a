# mdf_slice, functional mode, budget version 2 draft (as committed at 0acffd5)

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

# Write broadcast, register access, reset and scan, spine edge
# Stage B clock-to-output 59, two buffers 100, 115 um of wire 58, tap skew
# 10 and clock offset 20 make 247 ps, rounded up to 300.
set spine_inputs [get_ports {bc_* cfg_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Register answers and scan, spine edge
# 115 um of wire 58, two buffers 80, return register setup 16, tap skew 10
# and clock offset 20 make 184 ps, rounded up to 300.
set spine_outputs [get_ports {rsp_* scan_out*}]
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Client streams, outer edge
# Version 1: block budget 445, the top's port buffer 46, the gap wire 5 and a
# clock offset of up to 24 ps between the slice and the top made 520.
# Version 2: the first flat run lost up to 54 ps of setup here against the
# slice sign-off (the routed port buffer takes about 40 ps more than planned,
# and the slices' registers sit up to 8 ps after the top's), and the top missed
# setup by 23 ps into cl_tready; with 10 ps of margin that gives 580.
set_input_delay {*}$outside -max 580 [get_ports cl_tready*]
set_input_delay {*}$outside -min 0 [get_ports cl_tready*]
set client_outputs [get_ports {cl_tdata* cl_tvalid* cl_tlast* cl_tuser*}]
set_output_delay {*}$outside -max 580 $client_outputs
set_output_delay {*}$outside -min 0 $client_outputs

# Capture bus, north and south edges
# Block budget 355, the top's port buffer 46, 20 um from the block pin to a
# column end 10 and clock offset 20 make 431. A middle slice's neighbour
# needs far less.
set_input_delay {*}$outside -max 430 [get_ports cap_in*]
set_input_delay {*}$outside -min 0 [get_ports cap_in*]
set_output_delay {*}$outside -max 430 [get_ports cap_out*]
set_output_delay {*}$outside -min 0 [get_ports cap_out*]
