# ----------------------------------------------------------------------
# Makefile  Build and check flow of inkberry_arb
# ----------------------------------------------------------------------

DESIGN      := inkberry_arb
DESIGN_JSON ?= design.json
SIGNOFF     := signoff/$(DESIGN).toml
PYTHON_EXE  ?= python3

# Placement and routing results depend on the thread count, so it is fixed.
# Detailed routing is the longest stage and runs alone, so it takes 14 of
# the machine's 15 cores.
THREADS       ?= 8
ROUTE_THREADS ?= 14

PLATFORM_DIR := build/platform
RESULTS_DIR  := build/$(DESIGN)
REPORTS_DIR  := $(RESULTS_DIR)/reports
LOG_DIR      := $(RESULTS_DIR)/logs
STAMP_DIR    := $(RESULTS_DIR)/stamps

# The installed flow's kit, where the extraction rules are read.
FLOW_HOME ?= /opt/orfs/flow

export PLATFORM_DIR RESULTS_DIR REPORTS_DIR LOG_DIR DESIGN_JSON THREADS FLOW_HOME
export TMPDIR := /tmp

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# build/ may be a link into a cache that is not there yet.
$(shell [ -L build ] && mkdir -p "$$(readlink -f build)")

.PHONY: all platform synth floorplan pdn place cts groute grepair route eco split regswap final handoff signoff project_checks early bench ring_order check_floorplan ir_place \
        ci ci_signoff ci_flow model clean FORCE
all: final

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage's stamp holds the hash of its inputs' content and is rewritten only
# when that hash changes, so stages rerun on new content and never on new dates.
# The optional second argument adds settings that the stage depends on.
define stamp
	@mkdir -p $(@D)
	@{ echo "THREADS=$(THREADS)$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Runs one tool into its log, and shows the log's end if it fails.
define run
	@mkdir -p $(LOG_DIR)
	@echo "$(2): $(1)"
	@$(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(LOG_DIR)/$(2).log; echo "$(2) failed, see $(LOG_DIR)/$(2).log"; exit 1; }
endef

FORCE:

# ----------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------

KIT_FILES = $(shell python3 flow/platform/make_platform.py --inputs)

# Later stages take the platform's own content hash as their input, so a
# rebuilt but unchanged platform reruns nothing.
PLATFORM = $(PLATFORM_DIR)/platform.sha256

platform: $(PLATFORM)

$(STAMP_DIR)/platform.stamp: FORCE
	$(call stamp,flow/platform/make_platform.py $(KIT_FILES))

$(PLATFORM): $(STAMP_DIR)/platform.stamp
	$(call run,python3 flow/platform/make_platform.py --out $(PLATFORM_DIR),0_platform)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

RTL_FILES = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(" ".join(design["files"] + [d + "/*" for d in design.get("inc") or []]))' $(DESIGN_JSON))

synth: $(RESULTS_DIR)/1_synth.v

$(STAMP_DIR)/synth.stamp: $(PLATFORM) FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/synth_stat.py $(PLATFORM))

$(RESULTS_DIR)/1_synth.v: $(STAMP_DIR)/synth.stamp
	$(call run,yosys -c flow/synth.tcl,1_synth)
	@sed -n '/^Cells by unit/,/^Sum/p' $(REPORTS_DIR)/synth_stat.txt | tail -n 1

# ----------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------

floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn:       $(RESULTS_DIR)/2_pdn.odb
place:     $(RESULTS_DIR)/3_place.odb

OPENROAD = openroad -exit -no_splash -threads $(THREADS)

$(STAMP_DIR)/floorplan.stamp: $(RESULTS_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/scan.py \
	    constraints/func.sdc $(PLATFORM))

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.stamp
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(STAMP_DIR)/pdn.stamp: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(PLATFORM))

$(RESULTS_DIR)/2_pdn.odb: $(STAMP_DIR)/pdn.stamp
	$(call run,$(OPENROAD) flow/pdn.tcl,2_pdn)

$(STAMP_DIR)/place.stamp: $(RESULTS_DIR)/2_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/scan.py constraints/func.sdc constraints/shift.sdc \
	    $(PLATFORM))

$(RESULTS_DIR)/3_place.odb: $(STAMP_DIR)/place.stamp
	$(call run,$(OPENROAD) flow/place.tcl,3_place)

# ----------------------------------------------------------------------
# Clock trees, routing and GDS
# ----------------------------------------------------------------------

cts:   $(RESULTS_DIR)/4_cts.odb
groute: $(RESULTS_DIR)/5_1_global.odb
grepair: $(RESULTS_DIR)/5_2_groute.odb
route: $(RESULTS_DIR)/5_route.odb
eco:   $(RESULTS_DIR)/5_eco.odb
split: $(RESULTS_DIR)/5_split.odb
regswap: $(RESULTS_DIR)/5_regswap.odb
final: $(RESULTS_DIR)/6_final.gds

$(STAMP_DIR)/cts.stamp: $(RESULTS_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/libraries.tcl constraints/func.sdc $(PLATFORM))

$(RESULTS_DIR)/4_cts.odb: $(STAMP_DIR)/cts.stamp
	$(call run,$(OPENROAD) flow/cts.tcl,4_cts)

$(STAMP_DIR)/groute.stamp: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/groute.tcl flow/libraries.tcl flow/timing_summary.tcl constraints/func.sdc $(PLATFORM))

$(RESULTS_DIR)/5_1_global.odb: $(STAMP_DIR)/groute.stamp
	$(call run,$(OPENROAD) flow/groute.tcl,5_1_groute)

$(STAMP_DIR)/grepair.stamp: $(RESULTS_DIR)/5_1_global.odb FORCE
	$(call stamp,$< flow/grepair.tcl flow/layer_rc.tcl flow/vt_swap.tcl flow/libraries.tcl flow/timing_summary.tcl constraints/func.sdc $(PLATFORM))

$(RESULTS_DIR)/5_2_groute.odb: $(STAMP_DIR)/grepair.stamp
	$(call run,$(OPENROAD) flow/grepair.tcl,5_2_grepair)

$(STAMP_DIR)/route.stamp: $(RESULTS_DIR)/5_2_groute.odb FORCE
	$(call stamp,$< flow/route.tcl $(PLATFORM), ROUTE_THREADS=$(ROUTE_THREADS))

$(RESULTS_DIR)/5_route.odb: $(STAMP_DIR)/route.stamp
	$(call run,openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/route.tcl,5_route)

# Last fixes on the routed database: repair on extracted parasitics with an
# incremental re-route, then threshold swaps on the new extraction, with no
# cell moved and no wire changed.
ECO_RUN = env ECO_STEP=$(1) ECO_ODB=$(2) ECO_SPEF=$(3) openroad -exit -no_splash -threads $(ROUTE_THREADS)

$(STAMP_DIR)/eco.stamp: $(RESULTS_DIR)/5_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/eco_route.tcl flow/layer_rc.tcl flow/vt_swap.tcl flow/libraries.tcl flow/timing_summary.tcl \
	    constraints/func.sdc $(PLATFORM), ROUTE_THREADS=$(ROUTE_THREADS))

$(RESULTS_DIR)/5_eco.odb: $(STAMP_DIR)/eco.stamp
	$(call run,$(call ECO_RUN,extract,5_route.odb,5_eco_before.spef) flow/eco.tcl,5_eco_extract)
	$(call run,openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/eco_route.tcl,5_eco_route)
	$(call run,$(call ECO_RUN,extract,5_4_eco_route.odb,5_eco_repaired.spef) flow/eco.tcl,5_eco_extract2)
	$(call run,$(call ECO_RUN,swap,5_4_eco_route.odb,5_eco_repaired.spef) flow/eco.tcl,5_eco)

# Second round on the routed database: buffers on the long nets of the
# near-critical paths, legalized with every other cell locked, an
# incremental re-route of the changed nets, a new extraction by eco.tcl's
# extraction step, and threshold swaps on it.
$(STAMP_DIR)/split.stamp: $(RESULTS_DIR)/5_eco.odb FORCE
	$(call stamp,$< $(RESULTS_DIR)/5_eco_repaired.spef flow/eco_split.tcl flow/load_split.tcl flow/eco.tcl flow/layer_rc.tcl \
	    flow/vt_swap.tcl flow/libraries.tcl flow/timing_summary.tcl constraints/func.sdc $(PLATFORM), ROUTE_THREADS=$(ROUTE_THREADS))

$(RESULTS_DIR)/5_split.odb: $(STAMP_DIR)/split.stamp
	$(call run,env ECO_STEP=split openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/eco_split.tcl,5_split_route)
	$(call run,$(call ECO_RUN,extract,5_5_split_route.odb,5_split.spef) flow/eco.tcl,5_split_extract)
	$(call run,env ECO_STEP=swap openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/eco_split.tcl,5_split)

# Threshold swaps of the registers on the paths within 10 ps, which the
# swaps by name in vt_swap.tcl cannot find, on the second ECO's extraction.
$(STAMP_DIR)/regswap.stamp: $(RESULTS_DIR)/5_split.odb FORCE
	$(call stamp,$< $(RESULTS_DIR)/5_split.spef flow/eco_regswap.tcl flow/libraries.tcl flow/timing_summary.tcl constraints/func.sdc $(PLATFORM))

$(RESULTS_DIR)/5_regswap.odb: $(STAMP_DIR)/regswap.stamp
	$(call run,$(OPENROAD) flow/eco_regswap.tcl,5_regswap)

$(STAMP_DIR)/final.stamp: $(RESULTS_DIR)/5_regswap.odb FORCE
	$(call stamp,$< flow/final.tcl flow/stream_gds.py $(PLATFORM))

$(RESULTS_DIR)/6_final.gds: $(STAMP_DIR)/final.stamp
	$(call run,$(OPENROAD) flow/final.tcl,6_final)
	$(call run,$(PYTHON_EXE) flow/stream_gds.py $(RESULTS_DIR)/6_final.def $@ \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --cells $(PLATFORM_DIR)/gds/*.gds --empty 'fake*',6_gds)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

HANDOFF_DIR := $(RESULTS_DIR)/handoff

handoff: $(STAMP_DIR)/handoff_check.stamp

$(STAMP_DIR)/handoff.stamp: $(RESULTS_DIR)/6_final.gds FORCE
	$(call stamp,$(RESULTS_DIR)/6_final.odb flow/handoff.tcl constraints/func.sdc constraints/shift.sdc $(PLATFORM))

$(HANDOFF_DIR)/inkberry_arb.spef: $(STAMP_DIR)/handoff.stamp
	$(call run,env HANDOFF_STEP=extract $(OPENROAD) flow/handoff.tcl,7_extract)

$(HANDOFF_DIR)/inkberry_arb_%.lib: $(HANDOFF_DIR)/inkberry_arb.spef
	$(call run,env HANDOFF_STEP=liberty HANDOFF_CORNER=$* $(OPENROAD) flow/handoff.tcl,7_liberty_$*)

$(HANDOFF_DIR)/inkberry_arb_ff.lib: $(HANDOFF_DIR)/inkberry_arb_ss.lib $(HANDOFF_DIR)/inkberry_arb_tt.lib

$(HANDOFF_DIR)/inkberry_arb_%.sdc: $(HANDOFF_DIR)/inkberry_arb.spef
	$(call run,env HANDOFF_STEP=sdc HANDOFF_MODE=$* $(OPENROAD) flow/handoff.tcl,7_sdc_$*)

# The views are read against each other and against the final DEF, and the
# stamp keeps the report of a check that passed.
$(STAMP_DIR)/handoff_check.stamp: $(HANDOFF_DIR)/inkberry_arb_ff.lib $(HANDOFF_DIR)/inkberry_arb_func.sdc \
        $(HANDOFF_DIR)/inkberry_arb_shift.sdc scripts/check_views.py
	@mkdir -p $(LOG_DIR) $(@D)
	$(PYTHON_EXE) scripts/check_views.py $(HANDOFF_DIR) $(RESULTS_DIR)/6_final.def | tee $(LOG_DIR)/7_check_views.log
	@cp $(LOG_DIR)/7_check_views.log $@

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The whole sign-off run, with the project's own checks of what it does
# not measure. Every part runs even when an earlier one fails, and the
# target fails if any did.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv;
# SIGNOFF_JOBS sets the cores each uses.
SIGNOFF_DIR   := build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 12

signoff: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(LOG_DIR)
	@status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) 2>&1 | tee $(LOG_DIR)/signoff.log || status=1; \
	$(MAKE) --no-print-directory project_checks || status=1; \
	exit $$status

project_checks: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(LOG_DIR)
	@status=0; \
	scripts/xcheck.sh 2>&1 | tee $(LOG_DIR)/xcheck.log || status=1; \
	scripts/scan_shift.sh $(RESULTS_DIR)/6_final.v 2>&1 | tee $(LOG_DIR)/scan_shift.log || status=1; \
	openroad -python -exit -no_splash scripts/check_layout.py $(RESULTS_DIR)/6_final.odb 2>&1 \
	    | tee $(LOG_DIR)/check_layout.log || status=1; \
	$(PYTHON_EXE) scripts/check_gds.py $(RESULTS_DIR)/6_final.gds 2>&1 | tee $(LOG_DIR)/check_gds.log || status=1; \
	ODB=$(RESULTS_DIR)/6_final.odb SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef openroad -exit -no_splash \
	    scripts/clock_report.tcl 2>&1 | tee $(LOG_DIR)/clock_report.log || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Constraints and taps on the placed database, in every mode and corner
early: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	signoff run $(SIGNOFF) --early $< 2>&1 | tee $(LOG_DIR)/early.log

# Ring read outcome across a core reset, with one synchronizer a ring
# cycle late (tests/ring_order_tb.sv)
ring_order:
	scripts/ring_order.sh

bench:
	@mkdir -p $(LOG_DIR)
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff-bench 2>&1 | tee $(LOG_DIR)/bench.log

# The flow's own static drop analysis of the placed design, with the
# sign-off configuration's sources and macro powers, one session a net.
# IR_ACTIVITY may name a workload's toggle rates, IR_CLOCK_SHARE the share
# of cycles of gated SRAM clocks (flow/ir.tcl).
ir_place: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	@status=0; \
	for net in VDD VSS; do \
	    IR_NETS=$$net IR_DB=$< IR_CONFIG=$(SIGNOFF) IR_OUT=$(REPORTS_DIR)/ir_place \
	        openroad -exit -no_splash -threads 2 flow/ir.tcl > $(LOG_DIR)/ir_place_$$net.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(REPORTS_DIR)/ir_place/ir_VDD.txt $(REPORTS_DIR)/ir_place/ir_VSS.txt; \
	exit $$status

# Floorplan and scan targets held against the placed database
check_floorplan: $(RESULTS_DIR)/3_place.odb
	$(call run,openroad -python -exit -no_splash scripts/check_floorplan.py $<,check_floorplan)

# ----------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------

# CI runs the sign-off checks of the sources beside the flow through global
# placement, which it places without timing in a folder of its own.
CI_DIR := build/ci

ci: ci_signoff ci_flow

ci_signoff:
	@mkdir -p build
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci 2>&1 | tee build/signoff-ci.log
	python3 model/check_model.py
	scripts/selftest.sh
	scripts/ring_order.sh

ci_flow:
	$(MAKE) --no-print-directory RESULTS_DIR=$(CI_DIR) $(CI_DIR)/3_ci.odb
	signoff run $(SIGNOFF) --early $(CI_DIR)/3_ci.odb --out build/signoff-early 2>&1 | tee build/signoff-early.log
	openroad -python -exit -no_splash scripts/check_floorplan.py $(CI_DIR)/3_ci.odb

$(RESULTS_DIR)/3_ci.odb: $(STAMP_DIR)/place.stamp
	$(call run,env PLACE_MODE=ci $(OPENROAD) flow/place.tcl,3_global)

# ----------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------

# Regenerates the testbench traffic cases in tests/cases from the model.
model:
	python3 model/gen_cases.py

clean:
	rm -rf $(RESULTS_DIR) $(PLATFORM_DIR)
