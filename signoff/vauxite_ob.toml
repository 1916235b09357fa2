# Vauxite-OB top level: implementation side of the sign-off configuration
include = ["signoff/vauxite_ob.limits.toml", "signoff/vauxite_ob.bumps.toml"]
design = "design.json"
patience = 4

# The slice views that the top is built on
[vars]
slice_views = "build/flow_slice/results/asap7/book_slice/base"

[files]
synth = "build/flow_top/results/asap7/vauxite_ob/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/vauxite_ob/base/6_final.odb"
gds = "build/flow_top/results/asap7/vauxite_ob/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/vauxite_ob/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vauxite_ob/shift.sdc"]

# Port entries that the locked limits leave out. The functional ports keep
# their functional budgets in shift, the scan ports take the bottom edge's
# budget in func, and the clock, reset and test pins the same driver and load
# as every other port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "own_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lvl_*"
modes = ["shift"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "qpos_*"
modes = ["shift"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "book_slice"
lef = "$slice_views/book_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/book_slice_slow.lib", typical = "$slice_views/book_slice_typical.lib", fast = "$slice_views/book_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"
