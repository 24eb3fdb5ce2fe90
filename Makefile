# Giske-CRS build

SHELL := bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 12

include tools/flow.mk
include tools/top.mk
-include tools/equiv.mk
include tools/sims.mk
include tools/analysis.mk

.PHONY: test model model-test bench-top bench-slice early-top early-slice floorplan-check ci-flow

# Run the checks that every change must pass
test: model-test bench-top bench-slice

model-test:
	$(PYTHON) tests/model/test_model.py
	$(PYTHON) model/refill_bound.py --channels 9 --code long --words 318 319 --stagger 4
	$(PYTHON) model/refill_bound.py --channels 9 --code short --words 126 127 --stagger 4

# Sweep every offset at both code wraps, outside CI (about 8 minutes)
model:
	$(PYTHON) model/refill_bound.py

bench-top:
	$(SIGNOFF) run signoff/crs_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/crs_top.bench

bench-slice:
	$(SIGNOFF) run signoff/crs_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/crs_slice.bench

# Hold each level's constraints to the limits before routing
early-slice: slice-place
	$(SIGNOFF) run signoff/crs_slice.toml --early $(SLICE_BUILD)/place/crs_slice.def

early-top: top-synth
	$(SIGNOFF) run signoff/crs_top.toml --early $(TOP_BUILD)/synth/crs_top.v

PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SLICE_CHECK := build/floorplan_check

floorplan-check: $(SLICE_EQUIV)/in/placed.v
	@mkdir -p $(SLICE_CHECK)
	$(PYTHON) tests/scan/trace_chains.py $< --top crs_slice --out $(SLICE_CHECK)/chains.svh --report $(SLICE_CHECK)/chains.txt
	$(PYTHON) scripts/check_floorplan.py $(SLICE_BUILD)/place/crs_slice.def --lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
		--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
		--settings flow/slice/floorplan.tcl --chains $(SLICE_CHECK)/chains.txt
	$(PYTHON) scripts/check_floorplan.py $(SLICE_BUILD)/place/crs_slice.def --lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
		--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
		--settings flow/slice/floorplan.tcl --chains $(SLICE_CHECK)/chains.txt --self-test

# Run the flow checks that CI adds to the tests
ci-flow: slice-place slice-equiv slice-equiv-selftest early-slice early-top floorplan-check
