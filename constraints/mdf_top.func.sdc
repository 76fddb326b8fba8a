# mdf_top, functional mode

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

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the top's registers.
set outside [at_mean_arrival clk]

# Ingress, north edge
set_input_delay {*}$outside -max 400 [get_ports {in_valid in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max 400 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Status, north edge
set_input_delay {*}$outside -max 445 [get_ports st_ready]
set_input_delay {*}$outside -min 0 [get_ports st_ready]
set_output_delay {*}$outside -max 445 [get_ports {st_valid st_data*}]
set_output_delay {*}$outside -min 0 [get_ports {st_valid st_data*}]

# Client streams, west and east edges
set client_outputs [get_ports {cl_tdata* cl_tvalid* cl_tlast* cl_tuser*}]
set_input_delay {*}$outside -max 445 [get_ports cl_tready*]
set_input_delay {*}$outside -min 0 [get_ports cl_tready*]
set_output_delay {*}$outside -max 445 $client_outputs
set_output_delay {*}$outside -min 0 $client_outputs

# Capture bus, north and south edges
set_input_delay {*}$outside -max 355 [get_ports cap_in*]
set_input_delay {*}$outside -min 0 [get_ports cap_in*]
set_output_delay {*}$outside -max 355 [get_ports cap_out*]
set_output_delay {*}$outside -min 0 [get_ports cap_out*]

# Reset and scan
set_input_delay {*}$outside -max 445 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 445 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
