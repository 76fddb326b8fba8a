# mdf_slice, scan shift mode, budget version 1 (as committed up to 20b7af5)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high because this mode shifts the chains and captures nothing.
set_case_analysis 1 [get_ports scan_en]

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

# Every port
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
