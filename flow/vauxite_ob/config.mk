# Vauxite-OB top level: the spine, with book_slice placed four times from its abstract
export DESIGN_NAME = vauxite_ob
export DESIGN_NICKNAME = vauxite_ob
export PLATFORM = asap7

TOP_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Sources
export SYNTH_HDL_FRONTEND = slang
# book_slice is read too and kept as a black box.
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = $(TOP_DIR)func.sdc
export SYNTH_BLACKBOXES = book_slice clock_gate
export VAUXITE_OB_SCAN_FREE = 1

# Slice abstract, as the slice flow writes it
# The Makefile names them; these defaults are the slice's layout after its ECO.
SLICE_RESULTS ?= build/flow_slice/results/asap7/book_slice/eco
export SLICE_LEF ?= $(SLICE_RESULTS)/book_slice.lef
export SLICE_LIB_SLOW ?= $(SLICE_RESULTS)/book_slice_slow.lib
export SLICE_LIB_FAST ?= $(SLICE_RESULTS)/book_slice_fast.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW) $(SRAM_LIBS)

# The slice's SRAM wrappers are read with the rest of the RTL, and the SRAMs'
# views let them elaborate.
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Libraries and corners
# LVT is named first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# Synthesis, as for the slice but flat
# keep_hierarchy stops on the black box, which has no area before its views exist.
export SYNTH_SCRIPT ?= flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8

# Floorplan, from the generated die size and placement script
FLOORPLAN_DIR ?= build/flow_top/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export FLOORPLAN_RECORD = $(FLOORPLAN_DIR)/floorplan.json
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_TCL = $(TOP_DIR)pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)edge_rows.tcl
export LAYER_PARASITICS_FILE = $(TOP_DIR)layer_rc.tcl

# Scan
# Flops are swapped for scan flops after the floorplan and stitched into
# chains after global placement.
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_BAND_UM = 5.4
export SCAN_SYNC_FIRST_STAGE = *meta_q*
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)supplies.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)supplies.tcl

# Placement
export PLACE_DENSITY = 0.55
# A scan shift path between neighbouring flops has about 10 ps of hold slack
# at FF, so a wider margin would put a buffer on nearly all 11,000 of them.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
# Slew and capacitance are repaired 10% inside their limits: r09 signed off
# with 9 pins up to 353 ps against 320 ps.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# The stock metrics report times every stage again, which takes minutes here
export SKIP_REPORT_METRICS = 1

# Clock tree
# The trunk, the H to the slices and the spine's delay chain are built by
# clock_tree.tcl, and the tree builder grows the spine's tree below them.
# The spine's delay is then added by measurement in clock_balance.tcl, so the
# chain that clock_tree.tcl builds ahead of it is empty: with two stages
# there, the gated spine registers, which come 50 ps after the ungated ones,
# could not be brought back to the slices' (r10 on r08's views). Clock
# buffers are LVT.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_SPINE_DELAY_STAGES = 0
# Arrival of the slice's port registers from its clock pin at SS: the spine's
# registers talk only to these. scripts/slice_port_arrival.tcl reads their
# median on a routed slice with the flow's extraction: 325.5 ps at the inputs
# (281 registers) and 325.0 ps at the outputs (190) on r23's base layout,
# against 300 and 309 ps on r11's. r10's figure of 375 ps came from its
# global-route database with clock wires estimated on M5, and r09 missed hold
# by 30.7 ps from slice outputs into the spine when the two disagreed.
# clock_balance.tcl delays the spine to this figure.
export SLICE_CLOCK_INSERTION_PS = 325
# Clock gates are cloned as in the slice (pre_cts.tcl, sourced by
# clock_tree.tcl). The event-queue entries' gates sat up to 60 um from their
# 130 registers, and the trees below them left 130 ps of clock slew at TT on
# 423 pins (r09).
export CLOCK_GATE_MAX_FANOUT = 32
export CLOCK_GATE_MAX_SPAN_UM = 40
# A clock gate further than this from its leaf buffer gets repeaters on its
# clock (clock_balance.tcl)
export CLOCK_GATE_REACH_UM = 40
export PRE_CTS_TCL = $(TOP_DIR)clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TOP_DIR)clock_balance.tcl
# Repair after the tree is bounded as in the slice. Hold repair put about
# 8,000 buffers, a fifth of the top's cells, on shift paths between the
# spine's neighbouring flops, so its bound is wider here.
export CTS_SETUP_REPAIR_MOVES = 100
export CTS_HOLD_BUFFER_PERCENT = 30

# Final layout
# The slice's GDS is merged once the slice is routed. Until then its cell is
# left empty, as are the SRAMs' inside it.
SLICE_GDS ?= $(SLICE_RESULTS)/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))
export GDS_ALLOW_EMPTY = book_slice|fake.*

# ECO stage (flow/common/eco.tcl)
# Pins at which the ECO's detailed route stopped with DRT-1231 (no access
# point), on nets that the ECO did not touch: their nets are routed again with
# the touched ones. r17 stopped at this pin in the second optimisation pass.
export ECO_REROUTE_PINS = g_port[3].u_port.u_event_queue.g_entry[1].data_q[56]$$_DFF_P_/SI
