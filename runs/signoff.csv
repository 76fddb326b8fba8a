name,figure,value
mdf_slice,bench_cursor_cycles_per_entry,2
mdf_slice,bench_cycles,28127
mdf_slice,bench_tick_latency_cycles,10
mdf_slice,cell_area_um2,4504.37
mdf_slice,core_area_um2,23661.6
mdf_slice,die_area_um2,25045.9
mdf_slice,excepted_endpoints,0
mdf_slice,exceptions,2
mdf_slice,hold_slack_ns,0.009133
mdf_slice,period_ns,0.888
mdf_slice,power_mw,58.5396
mdf_slice,setup_slack_ns,0.028369
mdf_slice,synth_cells,19105
mdf_slice,timed_endpoints,30886
mdf_slice,wire_length_um,315151
mdf_top,bench_cursor_cycles_per_entry,2
mdf_top,bench_cycles,28127
mdf_top,bench_tick_latency_cycles,10
mdf_top,cell_area_um2,2009.02
mdf_top,core_area_um2,253274
mdf_top,die_area_um2,255763
mdf_top,excepted_endpoints,0
mdf_top,exceptions,2
mdf_top,hold_slack_ns,0.005082
mdf_top,period_ns,0.888
mdf_top,power_mw,476.747
mdf_top,setup_slack_ns,0.011879
mdf_top,synth_cells,6747
mdf_top,timed_endpoints,20404
mdf_top,wire_length_um,303064
