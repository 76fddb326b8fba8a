# mdf_slice: the hardened partition, as placed eight times in mdf_top
include = "signoff/mdf_slice.limits.toml"
design = "designs/mdf_slice.json"

[files]
synth = "build/mdf_slice/synth/mdf_slice.v"
def = "build/mdf_slice/layout/final.def"
gds = "build/mdf_slice/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdf_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Slice budgets, functional version 2 and shift version 3 (Bagheria-MDF plan,
# Slice port budget revisions), with the reasons in the SDC of each mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["bc_*", "cfg_*", "rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["rsp_valid", "rsp_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["rsp_cleared"]
modes = ["func"]
output_ns = [-0.020, 0.300]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["cl_tready*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["cl_tdata*", "cl_tvalid*", "cl_tlast*", "cl_tuser*"]
modes = ["func"]
output_ns = [-0.015, 0.565]

[[timing.port]]
name = ["cap_in*"]
modes = ["func"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = ["cap_out*"]
modes = ["func"]
output_ns = [-0.040, 0.490]

# The next slice's cap_in pin and the channel wire load every cap_out.
[[timing.port]]
name = ["cap_out*"]
load_ff = 21.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.135]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.195]

[[timing.port]]
name = ["cl_tready*"]
modes = ["shift"]
input_ns = [0.0, 4.110]

[[timing.port]]
name = ["cl_tdata*", "cl_tvalid*", "cl_tlast*", "cl_tuser*"]
modes = ["shift"]
output_ns = [-0.015, 4.120]

[[timing.port]]
name = ["cap_in*"]
modes = ["shift"]
input_ns = [0.0, 4.155]

[[timing.port]]
name = ["cap_out*"]
modes = ["shift"]
output_ns = [-0.040, 4.135]

[[timing.port]]
name = ["rsp_cleared"]
modes = ["shift"]
output_ns = [-0.020, 4.0]

# Scan flops and chains are added in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# The slice alone, for the capture stage and the answer timing, which the
# block bench sees only through four slices in series
[[extra_bench]]
top = "mdf_slice_tb"
files = ["tests/mdf_slice_tb.sv"]
plusargs = ["+seed=1"]
