# Vauxite-OB top level: implementation side of the sign-off configuration
include = ["signoff/vauxite_ob.limits.toml", "signoff/vauxite_ob.bumps.toml"]
design = "design.json"
patience = 4

# The slice views that the top is built on: the final layout after its ECO.
# The CI's early check of the placed top sets slice_views to the base
# variant, where the abstract of the placed slice lies.
# top_variant names the flow variant of the top's final layout: eco, after
# the ECO stage, or base, straight from the flow's finish. top_work is the
# flow's work folder (the Makefile's TOP_WORK).
[vars]
slice_views = "build/flow_slice/results/asap7/book_slice/eco"
top_variant = "eco"
top_work = "build/flow_top"

[files]
synth = "$top_work/results/asap7/vauxite_ob/base/1_2_yosys.v"
odb = "$top_work/results/asap7/vauxite_ob/$top_variant/6_final.odb"
gds = "$top_work/results/asap7/vauxite_ob/$top_variant/6_final.gds"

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

# Clock-domain crossings of the APB bridge and the resets. The bridge runs a
# four-phase handshake: request and acknowledge cross through two-flop
# synchronisers, and the data they qualify stays still while it crosses.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack"]
reason = "handshake levels of the APB bridge, each into its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta_q"]
reason = "the core reset pin is asynchronous and enters clk only through its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_bridge.u_presetn_sync.meta_q"]
reason = "the APB reset pin is asynchronous and enters pclk only through its reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_write"]
reason = "held in pclk from before the request rises until the acknowledge returns; clk takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_rdata", "u_bridge.answer_error"]
reason = "held in clk from before the acknowledge rises until the next request; pclk takes them on the synchronised acknowledge"

# Reserved fields of the port formats, and byte address bits of a word-wide
# register block
[[allow]]
what = "constant_output"
names = ["lvl_data[82]", "lvl_data[83]", "lvl_data[84]", "lvl_data[85]", "lvl_data[86]", "lvl_data[87]", "lvl_data[88]", "lvl_data[89]", "lvl_data[90]", "lvl_data[91]", "lvl_data[92]", "lvl_data[93]", "lvl_data[94]", "lvl_data[95]", "qpos_data[50]", "qpos_data[51]", "qpos_data[52]", "qpos_data[53]", "qpos_data[54]", "qpos_data[55]", "qpos_data[56]", "qpos_data[57]", "qpos_data[58]", "qpos_data[59]", "qpos_data[60]", "qpos_data[61]", "qpos_data[62]", "qpos_data[63]"]
reason = "reserved bits of the level and queue-position update formats, driven low"

[[allow]]
what = "unread_input"
names = ["ev_data[113]", "ev_data[114]", "ev_data[115]", "ev_data[116]", "ev_data[117]", "ev_data[118]", "ev_data[119]", "ev_data[120]", "ev_data[121]", "ev_data[122]", "ev_data[123]", "ev_data[124]", "ev_data[125]", "ev_data[126]", "ev_data[127]", "ev_data[128]", "ev_data[129]", "ev_data[130]", "ev_data[131]", "ev_data[132]", "ev_data[133]", "ev_data[134]", "ev_data[135]", "ev_data[136]", "ev_data[137]", "ev_data[138]", "ev_data[139]", "ev_data[140]", "ev_data[141]", "ev_data[142]", "ev_data[143]", "own_data[63]", "own_data[64]", "own_data[65]", "own_data[66]", "own_data[67]", "own_data[68]", "own_data[69]", "own_data[70]", "own_data[71]", "own_data[72]", "own_data[73]", "own_data[74]", "own_data[75]", "own_data[76]", "own_data[77]", "own_data[78]", "own_data[79]", "own_data[80]", "own_data[81]", "own_data[82]", "own_data[83]", "own_data[84]", "own_data[85]", "own_data[86]", "own_data[87]", "own_data[88]", "own_data[89]", "own_data[90]", "own_data[91]", "own_data[92]", "own_data[93]", "own_data[94]", "own_data[95]", "own_data[96]", "own_data[97]", "own_data[98]", "own_data[99]", "own_data[100]", "own_data[101]", "own_data[102]", "own_data[103]", "own_data[104]", "own_data[105]", "own_data[106]", "own_data[107]", "own_data[108]", "own_data[109]", "own_data[110]", "own_data[111]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "reserved bits of the event and notify formats; registers are 32 bits wide and word aligned"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "book_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis, through the spine and then each slice; with scan_en low a slice ignores its scan inputs, so they are held in the comparison"
