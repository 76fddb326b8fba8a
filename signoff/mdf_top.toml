# mdf_top: the block, with eight mdf_slice partitions
include = ["signoff/mdf_top.limits.toml", "signoff/mdf_top.sources.toml"]
design = "design.json"
# The top's DRC reads the GDS in over 500 windows and takes more than the
# default time-out
patience = 3

[files]
synth = "build/mdf_top/synth/mdf_top.v"
def = "build/mdf_top/layout/final.def"
gds = "build/mdf_top/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdf_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "mdf_slice"
lef = "build/mdf_top/layout/slice/mdf_slice.lef"
gds = "build/mdf_top/layout/slice/mdf_slice.gds"
lib = { slow = "build/mdf_top/layout/slice/mdf_slice.slow.lib", typical = "build/mdf_top/layout/slice/mdf_slice.typical.lib", fast = "build/mdf_top/layout/slice/mdf_slice.fast.lib" }

# Scan flops of the top and the chains through the slices are added in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched by location after the first global placement"
