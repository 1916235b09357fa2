# Vauxite-OB: implementation of book_slice and vauxite_ob, and the checks
#
# Every stage keeps a stamp in its level's stamps folder with the sha256 of its
# inputs' content and settings, and is run again only when that changes. Dates
# are not used. A stage's inputs include the stamp of the stage before it.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD ?= build

export FLOW_ROOT := .

# Flow settings common to both levels
# DFFHQx4 has no scan twin, and the platform overwrites a DONT_USE_CELLS that
# a design's config sets, so the list is given on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
FLOW_SETTINGS := NUM_CORES=$(NUM_CORES) DONT_USE=$(DONT_USE) FLOW_HOME=$(FLOW_HOME)

# Content hash of a list of files and settings
hash_of = $$( { sha256sum $(1); echo '$(FLOW_SETTINGS) $(2)'; } | sha256sum | cut -d' ' -f1)

# $(call stage,STAMP,INPUT FILES,SETTINGS,COMMANDS)
define stage
	@mkdir -p $(dir $(1))
	@hash=$(call hash_of,$(2),$(3)); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  echo "$(notdir $(1)): running"; \
	  ( $(4) ) || exit 1; \
	  echo "$$hash" > $(1); \
	fi
endef

RTL := $(sort $(wildcard rtl/*.sv))
COMMON_FLOW := $(sort $(wildcard flow/common/*))

# book_slice
# The slice runs on 8 threads whatever NUM_CORES says, since its placement
# and routing set the pace of the whole build.
SLICE_CORES := 8
SLICE_CONFIG := flow/book_slice/config.mk
SLICE_WORK ?= $(BUILD)/flow_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/book_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/book_slice/base
SLICE_FLOW := $(sort $(wildcard flow/book_slice/*))
SLICE_ORFS := $(ORFS) NUM_CORES=$(SLICE_CORES) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK)
SLICE_ABSTRACT_SOURCE ?= 6_final
# The routed level goes through an ECO (flow/common/eco.tcl) as the flow
# variant 'eco', whose final layout is the one signed off and abstracted.
SLICE_ECO := $(SLICE_WORK)/results/asap7/book_slice/eco
SLICE_ABSTRACT_VARIANT ?= eco
SLICE_VIEWS_DIR := $(SLICE_WORK)/results/asap7/book_slice/$(SLICE_ABSTRACT_VARIANT)
# The top is placed and routed on the views of the slice's base routed
# layout, so that it can run while the slice's ECO stage routes. The ECO
# keeps the slice's pins, outline and clock tree. Sign-off reads the views of
# the ECO layout (signoff/vauxite_ob.toml).
TOP_SLICE_VIEWS_DIR ?= $(SLICE_WORK)/results/asap7/book_slice/base

# vauxite_ob
TOP_CONFIG := flow/vauxite_ob/config.mk
TOP_WORK ?= $(BUILD)/flow_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/vauxite_ob/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/vauxite_ob/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/vauxite_ob/base
TOP_FLOORPLAN := $(TOP_WORK)/floorplan
TOP_FLOW := $(sort $(wildcard flow/vauxite_ob/*))

# The slice abstract that the top is built on
SLICE_LEF ?= $(TOP_SLICE_VIEWS_DIR)/book_slice.lef
SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS_DIR)/book_slice_slow.lib
SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS_DIR)/book_slice_fast.lib
SLICE_GDS ?= $(SLICE_ECO)/6_final.gds
SLICE_VIEWS := $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
TOP_ORFS := $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOORPLAN_DIR=$(TOP_FLOORPLAN) \
            SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST) SLICE_GDS=$(SLICE_GDS)
TOP_ECO := $(TOP_WORK)/results/asap7/vauxite_ob/eco

.PHONY: synth slice slice-synth slice-gp slice-place slice-cts slice-route slice-final slice-eco slice-vt slice-abstract
.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco place bench ci signoff early check-floorplan bumps clean
.PHONY: slice-credit slice-views-base

# Synthesis of both levels
synth: slice-synth top-synth

SLICE_STAMPS := $(SLICE_WORK)/stamps

# Each slice stage is stamped with the files that its steps read, so that a
# change to a later hook restarts the flow there and not at synthesis.
SLICE_SDC := flow/book_slice/func.sdc flow/book_slice/budget.sdc
SLICE_SYNTH_INPUTS := $(RTL) $(SLICE_CONFIG) $(SLICE_SDC) flow/common/synth.tcl
SLICE_PLACE_INPUTS := $(SLICE_CONFIG) $(SLICE_SDC) $(addprefix flow/book_slice/,floorplan.py floorplan.tcl \
  macro_place.tcl pdn.tcl supply_pins.tcl) $(addprefix flow/common/,netlist_procs.tcl scan_swap.tcl scan_stitch.tcl)
SLICE_CTS_INPUTS := $(SLICE_CONFIG) $(SLICE_SDC) flow/common/pre_cts.tcl flow/common/post_cts.tcl
SLICE_ROUTE_INPUTS := $(SLICE_CONFIG) flow/book_slice/global_route.tcl

# Synthesis maps to LVT and RVT only, and repair may use SLVT
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

slice-synth:
	$(call stage,$(SLICE_STAMPS)/synth,$(SLICE_SYNTH_INPUTS),,\
	  $(SLICE_ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth synth)

slice-gp: slice-synth
	$(call stage,$(SLICE_STAMPS)/gp,$(SLICE_STAMPS)/synth $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_PLACE_INPUTS),,\
	  $(SLICE_ORFS) clean_floorplan clean_place do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

slice-place: slice-gp
	$(call stage,$(SLICE_STAMPS)/place,$(SLICE_STAMPS)/gp $(SLICE_PLACE_INPUTS),,\
	  $(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

slice-cts: slice-place
	$(call stage,$(SLICE_STAMPS)/cts,$(SLICE_STAMPS)/place $(SLICE_CTS_INPUTS),,\
	  $(SLICE_ORFS) clean_cts do-cts)

slice-route: slice-cts
	$(call stage,$(SLICE_STAMPS)/route,$(SLICE_STAMPS)/cts $(SLICE_ROUTE_INPUTS),,\
	  $(SLICE_ORFS) clean_route do-route)

slice-final: slice-route
	$(call stage,$(SLICE_STAMPS)/final,$(SLICE_STAMPS)/route $(SLICE_CONFIG),,\
	  $(SLICE_ORFS) do-finish do-gds)

# ECO on the routed slice: threshold swaps (eco_vt.tcl, in a session of its
# own), then repair on the flow's own extraction of the final layout, then
# the finish stages again, as the flow variant 'eco'
# The hold repair is bounded as after the tree. The setup repair may take
# 1,000 iterations: on r10's routed slice, 200 left 226 endpoints and
# -956 ps of TNS, 1,000 left 62 and -243 ps, at about the same WNS (-28.5
# and -27.4 ps, before the reroute), for 11 more minutes.
ECO_INPUTS := flow/common/eco.tcl flow/common/netlist_procs.tcl flow/common/vt_swap.tcl flow/common/eco_route_retry.sh
# A detailed route that stops at pins without an access point is run again
# with those pins' nets rerouted as well
ECO_RETRY := flow/common/eco_route_retry.sh
# Buffer removal is left out: on r11's slice after its threshold swaps, the
# setup repair stopped at GRT-0013 (a net missing from the global router's
# structures when merged with another) after 100 moves.
ECO_RUN = run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=eco FLOW_VARIANT=eco \
  ECO_SETUP_MOVES=1000 ECO_HOLD_BUFFER_PERCENT=5 SKIP_BUFFER_REMOVAL=1
ECO_VT_RUN = run RUN_SCRIPT=$(abspath flow/common/eco_vt.tcl) RUN_LOG_NAME_STEM=eco_vt FLOW_VARIANT=eco
# Both levels' ECOs route every signal net again from the global routes
# (eco.tcl, ECO_ROUTE_ALL). The slice's incremental route stopped at
# DRT-1231 in four runs of r20, and the top's, on r20's slice views, left a
# port net open (DRT-0206 on ev_data[8]).
ECO_ALL_RUN = $(ECO_RUN) ECO_ROUTE_ALL=1

slice-eco: slice-final
	$(call stage,$(SLICE_STAMPS)/eco,$(SLICE_STAMPS)/final $(ECO_INPUTS) flow/common/eco_vt.tcl $(SLICE_CONFIG),$(ECO_VT_RUN) $(ECO_ALL_RUN),\
	  rm -rf $(SLICE_ECO) $(SLICE_WORK)/logs/asap7/book_slice/eco $(SLICE_WORK)/reports/asap7/book_slice/eco && \
	  mkdir -p $(SLICE_ECO) && \
	  $(SLICE_ORFS) $(ECO_VT_RUN) ECO_SOURCE=$(abspath $(SLICE_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(SLICE_RESULTS)/6_final.spef) && \
	  $(ECO_RETRY) $(SLICE_WORK)/logs/asap7/book_slice/eco/eco.log \
	    $(SLICE_ORFS) $(ECO_ALL_RUN) ECO_SOURCE=$(abspath $(SLICE_ECO)/5_0_vt_swap.odb) ECO_SPEF=$(abspath $(SLICE_RESULTS)/6_final.spef) && \
	  $(SLICE_ORFS) FLOW_VARIANT=eco do-finish do-gds)

# The threshold swaps alone, finished as the flow variant 'vt': the base
# layout's placement and wires with the swapped masters, for a sign-off of
# what the swaps give without the repair (-D slice_variant=vt)
SLICE_VT := $(SLICE_WORK)/results/asap7/book_slice/vt
slice-vt: slice-final
	$(call stage,$(SLICE_STAMPS)/vt,$(SLICE_STAMPS)/final flow/common/eco_vt.tcl flow/common/vt_swap.tcl $(SLICE_CONFIG),$(ECO_VT_RUN),\
	  rm -rf $(SLICE_VT) $(SLICE_WORK)/logs/asap7/book_slice/vt $(SLICE_WORK)/reports/asap7/book_slice/vt && \
	  mkdir -p $(SLICE_VT) && \
	  $(SLICE_ORFS) $(ECO_VT_RUN) FLOW_VARIANT=vt ECO_SOURCE=$(abspath $(SLICE_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(SLICE_RESULTS)/6_final.spef) && \
	  mv $(SLICE_VT)/5_0_vt_swap.odb $(SLICE_VT)/5_route.odb && cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_VT)/5_route.sdc && \
	  $(SLICE_ORFS) FLOW_VARIANT=vt do-finish do-gds)

# Views are written one corner a session, because with several corners loaded
# every view gets the slow corner's clock-to-output.
SLICE_ABSTRACT := $(SLICE_ORFS) FLOW_VARIANT=$(SLICE_ABSTRACT_VARIANT) ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) run RUN_SCRIPT=$(abspath flow/book_slice/abstract.tcl)

slice-abstract:
	$(call stage,$(SLICE_STAMPS)/abstract_$(SLICE_ABSTRACT_VARIANT),$(SLICE_VIEWS_DIR)/$(SLICE_ABSTRACT_SOURCE).odb flow/book_slice/abstract.tcl $(SLICE_CONFIG) $(SLICE_SDC),$(SLICE_ABSTRACT_SOURCE) $(SLICE_ABSTRACT_VARIANT),\
	  $(SLICE_ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow && \
	  $(SLICE_ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast && \
	  $(SLICE_ABSTRACT) CORNERS=typical RUN_LOG_NAME_STEM=abstract_typical)

slice: slice-eco
	$(MAKE) --no-print-directory slice-abstract

# Views of the base routed layout, for the top's flow
slice-views-base: slice-final
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_SOURCE=6_final SLICE_ABSTRACT_VARIANT=base

# Top level
# Synthesis treats book_slice as a black box and needs none of its views.
# As for the slice, each stage is stamped with the files that its steps read.
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_SDC := flow/vauxite_ob/func.sdc
TOP_SYNTH_INPUTS := $(RTL) $(TOP_CONFIG) $(TOP_SDC) flow/common/synth.tcl
TOP_PLACE_INPUTS := $(TOP_CONFIG) $(TOP_SDC) $(addprefix flow/vauxite_ob/,floorplan.py pdn.tcl edge_rows.tcl layer_rc.tcl \
  scan_stitch.tcl supplies.tcl) $(addprefix flow/common/,netlist_procs.tcl scan_swap.tcl)
TOP_CTS_INPUTS := $(TOP_CONFIG) $(TOP_SDC) $(addprefix flow/vauxite_ob/,layer_rc.tcl clock_tree.tcl clock_balance.tcl) \
  flow/common/pre_cts.tcl flow/common/post_cts.tcl
TOP_ROUTE_INPUTS := $(TOP_CONFIG) flow/vauxite_ob/layer_rc.tcl flow/vauxite_ob/global_route.tcl

top-synth:
	$(call stage,$(TOP_STAMPS)/synth,$(TOP_SYNTH_INPUTS),,\
	  $(TOP_ORFS) ADDITIONAL_LEFS= ADDITIONAL_LIBS='$$(SRAM_LIBS)' clean_synth do-yosys-canonicalize do-yosys)

top-floorplan: top-synth
	$(call stage,$(TOP_STAMPS)/floorplan,$(TOP_STAMPS)/synth $(TOP_RESULTS)/1_2_yosys.v $(SLICE_VIEWS) $(TOP_PLACE_INPUTS),,\
	  $(TOP_ORFS) do-1_synth && \
	  openroad -python -exit flow/vauxite_ob/floorplan.py $(TOP_RESULTS)/1_synth.odb \
	    $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl $(TOP_FLOORPLAN) && \
	  $(TOP_ORFS) clean_floorplan do-floorplan)

top-place: top-floorplan
	$(call stage,$(TOP_STAMPS)/place,$(TOP_STAMPS)/floorplan $(TOP_PLACE_INPUTS),,\
	  $(TOP_ORFS) clean_place do-place)

top-cts: top-place
	$(call stage,$(TOP_STAMPS)/cts,$(TOP_STAMPS)/place $(TOP_CTS_INPUTS),,\
	  $(TOP_ORFS) clean_cts do-cts)

top-grt: top-cts
	$(call stage,$(TOP_STAMPS)/grt,$(TOP_STAMPS)/cts $(TOP_ROUTE_INPUTS),,\
	  $(TOP_ORFS) clean_route do-5_1_grt)

# Detailed routing of the top runs on 8 threads, like the slice's flow
top-route: top-grt
	$(call stage,$(TOP_STAMPS)/route,$(TOP_STAMPS)/grt $(TOP_ROUTE_INPUTS),,\
	  $(TOP_ORFS) NUM_CORES=8 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The slice's GDS is merged when it exists, so its arrival restarts this stage
top-final: top-route
	$(call stage,$(TOP_STAMPS)/final,$(TOP_STAMPS)/route $(TOP_CONFIG) $(wildcard $(SLICE_GDS)),,\
	  $(TOP_ORFS) do-finish do-gds)

# ECO on the routed top, as for the slice
# Its repair times the slices by the views of their ECO layout, which
# sign-off reads. On r23 those moved the functional ports' arcs by at most
# 5.1 ps at SS and 2.9 ps at FF from the base layout's views
# (runs/r24/view_shift.py).
TOP_ECO_VIEWS := $(addprefix $(SLICE_VIEWS_DIR)/,book_slice.lef book_slice_slow.lib book_slice_fast.lib)
TOP_ECO_ORFS := $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOORPLAN_DIR=$(TOP_FLOORPLAN) \
  SLICE_LEF=$(word 1,$(TOP_ECO_VIEWS)) SLICE_LIB_SLOW=$(word 2,$(TOP_ECO_VIEWS)) SLICE_LIB_FAST=$(word 3,$(TOP_ECO_VIEWS)) \
  SLICE_GDS=$(SLICE_GDS)

top-eco: top-final
	$(call stage,$(TOP_STAMPS)/eco,$(TOP_STAMPS)/final $(ECO_INPUTS) $(TOP_CONFIG) $(TOP_ECO_VIEWS),$(ECO_ALL_RUN),\
	  rm -rf $(TOP_ECO) $(TOP_WORK)/logs/asap7/vauxite_ob/eco $(TOP_WORK)/reports/asap7/vauxite_ob/eco && \
	  mkdir -p $(TOP_ECO) && \
	  $(ECO_RETRY) $(TOP_WORK)/logs/asap7/vauxite_ob/eco/eco.log \
	    $(TOP_ECO_ORFS) NUM_CORES=8 $(ECO_ALL_RUN) ECO_SOURCE=$(abspath $(TOP_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef) && \
	  $(TOP_ECO_ORFS) FLOW_VARIANT=eco do-finish do-gds)

top: slice-views-base slice
	$(MAKE) --no-print-directory top-eco

# Both levels through placement, the top on an abstract of the placed slice
place: slice-place
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_SOURCE=3_place SLICE_ABSTRACT_VARIANT=base
	$(MAKE) --no-print-directory top-place

# Floorplan and scan targets on the placed top
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py vauxite_ob $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG)

# Bump feed points for sign-off's [power] sources
# The file is committed, since sign-off reads it; the floorplan fixes it
bumps:
	openroad -python -exit flow/vauxite_ob/bumps.py $(TOP_RESULTS)/2_floorplan.odb signoff/vauxite_ob.bumps.toml

# Testbench, through sign-off
bench:
	signoff run signoff/book_slice.toml --only lock,design,bench --out $(BUILD)/bench/book_slice
	signoff run signoff/vauxite_ob.toml --only lock,design,bench --out $(BUILD)/bench/vauxite_ob

# Level-update credits of the slice at its own ports, with Icarus. The bench
# holds the slice's credit count, and SLICE_CREDITS=N runs it with another.
SLICE_CREDITS ?=

slice-credit:
	scripts/slice_credit.sh $(if $(SLICE_CREDITS),-c $(SLICE_CREDITS)) -o $(BUILD)/slice_credit

# Early constraint checks: the slice on its placed database, the top on its netlist
early:
	signoff run signoff/book_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out $(BUILD)/early/book_slice
	signoff run signoff/vauxite_ob.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/early/vauxite_ob

# Continuous integration
# Independent steps run side by side, each with its own log under
# build/ci/. The slice's flow and the top's synthesis start at once; the
# top's placement waits for the slice's abstract. The last line counts the
# steps.
CI_STEPS := model fourstate slice-credit bench-slice bench-top slice-flow top-synth top-floorplan
CI_LOGS := $(BUILD)/ci/logs
.PHONY: $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	-@$(MAKE) --no-print-directory -k -j 4 $(addprefix ci-run-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_LOGS)/$$step.pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-run-%:
	@echo "=== $* started"
	@if $(MAKE) --no-print-directory ci-$* > $(CI_LOGS)/$*.log 2>&1; then \
	  touch $(CI_LOGS)/$*.pass; echo "=== $* passed"; \
	else \
	  echo "=== $* FAILED, end of $(CI_LOGS)/$*.log:"; tail -n 40 $(CI_LOGS)/$*.log; exit 1; \
	fi

ci-run-top-floorplan: ci-run-slice-flow ci-run-top-synth

ci-model:
	python3 -m pytest -q model/test_model.py

ci-fourstate:
	scripts/fourstate.sh -o $(BUILD)/ci/fourstate

ci-slice-credit:
	scripts/slice_credit.sh -o $(BUILD)/ci/slice_credit

ci-bench-slice:
	signoff run signoff/book_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/ci/bench_book_slice

ci-bench-top:
	signoff run signoff/vauxite_ob.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/ci/bench_vauxite_ob

# The main partition through global placement, its constraints and logs,
# its floorplan and scan targets, and sign-off's early checks
ci-slice-flow: slice-gp
	$(MAKE) --no-print-directory ci-slice-logs
	openroad -python -exit scripts/check_floorplan.py book_slice $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_CONFIG)
	python3 scripts/check_floorplan_slice.py --odb $(SLICE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/book_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out $(BUILD)/ci/early_book_slice

ci-top-synth: top-synth

# The top placed on an abstract of the slice's global placement, its
# floorplan and scan targets, and sign-off's early checks
ci-top-floorplan:
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_SOURCE=3_3_place_gp SLICE_ABSTRACT_VARIANT=base
	$(MAKE) --no-print-directory top-place
	openroad -python -exit scripts/check_floorplan.py vauxite_ob $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG)
	signoff run signoff/vauxite_ob.toml --early $(TOP_RESULTS)/3_place.odb -D slice_views=$(SLICE_WORK)/results/asap7/book_slice/base --out $(BUILD)/ci/early_vauxite_ob

# Flow logs: no constraint that matches nothing when the SDC is first read,
# and no unconstrained endpoint on the placed database
LOG_PROBLEMS := There are [1-9][0-9]* unconstrained endpoints|STA-[0-9]+\] (port|pin|cell|net|clock|instance)s? '[^']*' not found|No (ports|pins|cells|nets|clocks) matched

ci-slice-logs:
	$(SLICE_ORFS) run RUN_SCRIPT=flow/vauxite_ob/check_constraints.tcl CHECK_DATABASE=3_3_place_gp.odb RUN_LOG_NAME_STEM=ci_constraints
	@test -s $(SLICE_LOGS)/ci_constraints.log
	@if grep -E -H "$(LOG_PROBLEMS)" $(SLICE_LOGS)/1_synth.log $(SLICE_LOGS)/ci_constraints.log; then exit 1; fi
	@echo "slice constraints clean"

# Full rebuild of every level to GDS, then sign-off
# Every check runs, so one run shows every miss; the target fails if any did
signoff: slice top
	status=0; \
	signoff run signoff/book_slice.toml -j $(NUM_CORES) || status=1; \
	signoff run signoff/vauxite_ob.toml -j $(NUM_CORES) || status=1; \
	scripts/flat_checks.sh final || status=1; \
	scripts/fourstate.sh -o $(BUILD)/signoff/fourstate || status=1; \
	exit $$status

clean:
	rm -rf $(SLICE_WORK) $(TOP_WORK) $(BUILD)/bench $(BUILD)/early $(BUILD)/ci
