# mdf_slice: the hardened partition, eight instances in mdf_top
kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw = { fakeram_256x128 = 5.0 }

# The slice outline at RTL freeze: 53% utilization of the core
# (121.716 x 194.4 um core, 25,045.9 um2 die)
[[goal]]
figure = "die_area_um2"
max = 25050
