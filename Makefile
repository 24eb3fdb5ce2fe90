# Giske-CRS build

SHELL := bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff

include tools/flow.mk
include tools/top.mk
-include tools/equiv.mk
include tools/sims.mk
include tools/analysis.mk

.PHONY: test model model-test bench-top bench-slice early-top early-slice floorplan-check ci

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
	$(SIGNOFF) run signoff/crs_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/crs_top.bench

bench-slice:
	$(SIGNOFF) run signoff/crs_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/crs_slice.bench

# Hold each level's constraints to the limits before routing
early-slice: slice-place
	$(SIGNOFF) run signoff/crs_slice.toml --early $(SLICE_BUILD)/place/crs_slice.def

early-top: top-synth
	$(SIGNOFF) run signoff/crs_top.toml --early $(TOP_BUILD)/synth/crs_top.v

floorplan-check: slice-place
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE_BUILD)/place/crs_slice.def

# Run what CI runs on every landing
ci: test slice-place slice-equiv slice-equiv-selftest early-slice early-top floorplan-check
