# Book slice, OpenROAD-flow-scripts configuration
export DESIGN_NAME = book_slice
export DESIGN_NICKNAME = book_slice
export PLATFORM = asap7
ifeq ($(FLOW_ROOT),)
  export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
SLICE_FLOW = $(FLOW_ROOT)/flow/book_slice
COMMON_FLOW = $(FLOW_ROOT)/flow/common

# Sources
# SLICE_RTL names the files, so that the checkout's RTL can be swapped for
# a patched copy. The macros come from their Liberty views.
SLICE_RTL ?= $(FLOW_ROOT)/rtl/vauxite_pkg.sv $(FLOW_ROOT)/rtl/own_pkg.sv \
  $(filter-out $(FLOW_ROOT)/rtl/vauxite_pkg.sv $(FLOW_ROOT)/rtl/own_pkg.sv, \
    $(wildcard $(FLOW_ROOT)/rtl/book_slice.sv $(FLOW_ROOT)/rtl/slice_*.sv \
      $(FLOW_ROOT)/rtl/own_array.sv $(FLOW_ROOT)/rtl/prorata_unit.sv \
      $(FLOW_ROOT)/rtl/sram_*.sv $(FLOW_ROOT)/rtl/clock_gate.sv))
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Constraints
# The flow times the functional SDC with scan_en and test_mode free.
export SDC_FILE = $(SLICE_FLOW)/func.sdc
export BOOK_SLICE_CONSTRAINTS = $(SLICE_FLOW)
export BOOK_SLICE_SCAN_FREE = 1

# Cells and corners
# LVT is named first, so flops, clock buffers and ties are LVT. The platform
# sets DONT_USE_CELLS after this file, so the list is given on make's command
# line with DFFHQx4 added, the one flop that has no scan twin:
#   DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
# SLVT is loaded for timing repair only. The Makefile adds the SLVT cells to
# DONT_USE_CELLS for synthesis, which therefore maps to LVT and RVT, and
# repair swaps the failing paths' cells to SLVT (at most 28% of the cells).
export ASAP7_USE_VT = LVT RVT SLVT
# Synthesis maps at SS, and repair sees SS and FF together
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical view is only written for the top's power figures
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(COMMON_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export SYNTH_ARGS = -noabc
# The clock-gate wrapper is read as a black box and mapped onto the ICG
export SYNTH_BLACKBOXES = clock_gate
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
# Registers whose enable comes late in the cycle stay ungated: the stash
# slots and the replay queue's held entries (shifted on the issue decision), the issue
# stage (advanced by the hazard checks), the table counters, the own entries'
# level keys (written on a join's result) and the event buffer (written from
# the port). With gates, their enable checks missed by up to 167 ps after the
# slice's clock tree (runs/r06_slice_clock_tree.rst, runs/r07_slice_route.rst).
export CLOCK_GATE_EXCLUDE = slice_pipeline*/stash_word* slice_pipeline*/replay_held_* \
  slice_pipeline*/s2_* \
  slice_pipeline*/n_tick* slice_pipeline*/n_bank* slice_pipeline*/table_count* \
  own_array*/entry_tick* own_array*/entry_gen* own_array*/entry_outside* \
  book_slice/event_buffer.entry*
# The own-order entries and the stash are flop arrays by design
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan
export DIE_AREA = $(shell $(PYTHON_EXE) $(SLICE_FLOW)/floorplan.py --die)
export CORE_AREA = $(shell $(PYTHON_EXE) $(SLICE_FLOW)/floorplan.py --core)
export FOOTPRINT_TCL = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/supply_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 8
export SCAN_BAND_UM = 5.4
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Reports
# The stock stage reports take four to five minutes a stage at this size,
# so they are left out.
export SKIP_REPORT_METRICS = 1

# Placement and repair
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/place_repair.tcl
# Hold is repaired to 8 ps: flat timing across both levels reads hold inside
# a block a few ps worse than the block alone. A 20 ps margin stalled at the
# buffer limit after the first tree (runs/r06_slice_clock_tree.rst).
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0
# Setup repair works on the worst tenth of the failing endpoints, the worst
# one always included. The misses sit in a few wide cones, so mending their
# worst paths mends most of the rest, and a pass over every endpoint of a
# 70,000-cell slice costs several minutes a stage for little more.
export TNS_END_PERCENT = 10
# Slew and capacitance are repaired 10% inside their limits, for the wire that
# the estimates don't see.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Clock tree
# LVT buffers, and the macros' clock pins on the register tree. Most flops
# sit behind one of about a hundred clock gates, and the tree builder pads
# the ungated registers and the gates' roots with delay buffers to match.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Clock gates with more than 32 registers are cloned before the tree, so that
# no gate sits above a deep branch of its own (pre_cts.tcl). 32 registers
# are one leaf buffer's load or two.
export CLOCK_GATE_MAX_FANOUT = 32
# ... and over at most 40 um (half the perimeter of their bounding box), about
# the reach of one leaf buffer. At this limit the slice's 51 gates become
# about 270 (158 with the fanout limit alone, on r08's placement).
export CLOCK_GATE_MAX_SPAN_UM = 40
export CLOCK_LEAF_MACRO_PINS = fakeram_256x128/clk fakeregfile_128x64/rclk \
  fakeregfile_128x64/wclk
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export CTS_SETUP_REPAIR_MOVES = 100
export CTS_HOLD_BUFFER_PERCENT = 12

# Routing
# The global-route step repairs slew, capacitance, setup and hold again on
# the global routes' parasitics. r08 left it out and signed off at -267 ps
# setup, -51.6 ps hold and 510 slew misses, against -44.9 ps at the flow's
# estimate after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# ECO stage (flow/common/eco.tcl)
# Pins at which the ECO's detailed route stopped with DRT-1231 (no access
# point) in earlier runs, on nets that the ECO did not touch: their nets are
# routed again with the touched ones. r11 stopped at the first twice, r19 at
# the second.
export ECO_REROUTE_PINS = pipeline/s2_op[35]$$_DFFE_PP_/D \
  own_entries/prorata/step_remainder[17]$$_DFFE_PP_/SI
# Threshold swaps ahead of the repair (flow/common/eco_vt.tcl): the cells
# of paths under 10 ps of setup slack go one threshold faster, in at most 12
# rounds, unless their hold slack is under 15 ps or SLVT would pass 20% of
# the cells (the requirement allows 28%). On r11's routed slice this took the
# worst setup slack from -78.1 to -42.5 ps and the failing endpoints from
# 2,210 to 284 (sign-off's figures) in 6,359 swaps, with no wire changed.
export ECO_VT_SWAP = 1
export ECO_VT_SETUP_MARGIN = 10
export ECO_VT_HOLD_GUARD = 15
export ECO_VT_SLVT_SHARE = 0.20
export ECO_VT_ROUNDS = 12
