# Giske-CRS build

SHELL := bash
PYTHON ?= python3

# Judge sources by content
# A file whose content is unchanged since the last make gets its recorded time back, so an edit that
# changes nothing, a checkout or a copy does not redo a stage.
SOURCE_TIMES := $(shell $(PYTHON) scripts/keep_times.py 2>&1)
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 12

# Sign-off's extraction of the routed slice alone, which the slice's models for the top's flow read; it
# runs ahead of the slice's whole run, whose extraction is the same
SLICE_MODEL_SIGNOFF ?= $(SIGNOFF_OUT)/crs_slice.extraction

include tools/flow.mk
include tools/top.mk
-include tools/equiv.mk
include tools/sims.mk
include tools/resets.mk
include tools/analysis.mk
include tools/margins.mk
include tools/correlation.mk
include tools/spares.mk
include tools/views.mk
include tools/handoff.mk
include tools/release.mk
include tools/dropin.mk
-include tools/bench_release.mk

.PHONY: spare-maps antenna-strict test model model-test bench-top bench-slice early-top early-slice floorplan-check ci-flow signoff own-checks views \
	views-commit

# Run the checks that every change must pass
test: model-test bench-top bench-slice reset-domain-sim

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

# The slice's extra benches run in the coverage check
bench-slice:
	$(SIGNOFF) run signoff/crs_slice.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/crs_slice.bench

# Hold each level's constraints to the limits before routing
early-slice: slice-place
	$(SIGNOFF) run signoff/crs_slice.toml --early $(SLICE_BUILD)/place/crs_slice.def

early-top: top-scan
	$(SIGNOFF) run signoff/crs_top.toml --early $(TOP_BUILD)/scan/crs_top.def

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

# Draw both levels' spare clusters over their final layouts, for the floorplan document
spare-maps: $(SLICE_BUILD)/final/crs_slice.def $(TOP_BUILD)/final/crs_top.def scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py $(SLICE_BUILD)/final/crs_slice.def doc/spares_slice.png --width 800 \
		--lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
	$(PYTHON) scripts/spare_map.py $(TOP_BUILD)/final/crs_top.def doc/spares_top.png --width 1600 \
		--lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef --lef $(PLATFORM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		--lef $(SLICE_BUILD)/views/crs_slice.lef

# Run the kit's antenna deck on the top's GDS, with a diode counted only where it joins (about 30 minutes)
antenna-strict: $(TOP_BUILD)/final/crs_top.gds scripts/antenna_strict.py
	$(PYTHON) scripts/antenna_strict.py $< crs_top build/antenna_strict

# Released parts, each rebuilt from its own release commit
# The commit is checked out in a work tree under build/releases/ and its own release make runs there, into
# the work tree's own build folder; the rebuilt layouts are then held to the release's committed digests.
# This needs the repository's history. The sign-off command finds no lock beside a work tree and compares
# none there; the lock was compared in each release run.
.PHONY: release-1.2 release-1.3 release-1.2-base

release-1.2 release-1.3: release-%:
	$(PYTHON) scripts/release_tree.py $*

# Judge three release runs without building: one that stands with its locks not compared, one with a missed
# figure and one whose lock failed; the last two must fail
RELEASE_TREE_CASES := tests/cases/release_tree
.PHONY: release-tree-selftest

release-tree-selftest: scripts/release_tree.py
	$(PYTHON) scripts/release_tree.py 1.3 --judge-only --tree $(RELEASE_TREE_CASES)/stands
	@for case in missed_row lock_failed; do \
	  if $(PYTHON) scripts/release_tree.py 1.3 --judge-only --tree $(RELEASE_TREE_CASES)/$$case; then \
	    echo "release-tree-selftest: FAIL, the $$case run stood"; exit 1; \
	  fi; \
	done
	@echo "release-tree-selftest: pass, the missed figure and the failed lock were refused"

# Release 1.2's layouts and views alone, the base of the metal-only change stage
release-1.2-base:
	$(PYTHON) scripts/release_tree.py 1.2 --layouts-only

# Release 2.0's release run: both levels from synthesis to GDS, sign-off, every own check, the hand-off views,
# the drop-in check against release 1.3, which is rebuilt from its own commit beside it, and the digests
signoff: release

# Extract the routed slice for its models
slice_extraction := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(SLICE_MODEL_SIGNOFF)/parasitics/$(corner).spef)
.PHONY: slice-models

$(slice_extraction) &: $(SLICE_BUILD)/final/crs_slice.def $(SLICE_BUILD)/final/crs_slice.gds
	@mkdir -p $(dir $(SLICE_MODEL_SIGNOFF))
	$(SIGNOFF) run signoff/crs_slice.toml --only parasitics -j 4 --out $(SLICE_MODEL_SIGNOFF) > $(SLICE_MODEL_SIGNOFF).log 2>&1 \
	  || { tail -5 $(SLICE_MODEL_SIGNOFF).log; exit 1; }
	@for spef in $(slice_extraction); do test -f $$spef || { echo "slice-models: $$spef was not written"; exit 1; }; done

slice-models: top-slice-models

own-checks: release-checks ir-drop top-arrivals top-arrivals-selftest flat-timing-signoff flat-timing-signoff-selftest

# Collect the hand-off views of both levels
HANDOFF := build/handoff

views: slice-gds slice-views top-gds views-top views-sdc
	@mkdir -p $(HANDOFF)
	@for level in crs_slice crs_top; do for mode in func shift; do \
	  test -f build/analysis/ir/$$level/ir_$$mode.png || { echo "views: no IR map for $$level $$mode; run make ir-drop"; exit 1; }; \
	done; done
	cp $(SLICE_BUILD)/final/crs_slice.gds $(SLICE_BUILD)/final/crs_slice.v $(HANDOFF)/
	cp $(SLICE_BUILD)/views/crs_slice.lef $(SLICE_BUILD)/views/crs_slice_*.lib $(HANDOFF)/
	cp $(foreach corner,$(VIEW_CORNERS),$(SLICE_BUILD)/views/crs_slice_$(corner).spef) $(HANDOFF)/
	cp $(TOP_BUILD)/final/crs_top.gds $(TOP_BUILD)/final/crs_top.v $(HANDOFF)/
	cp $(VIEW_TOP)/crs_top.lef $(view_top_libs) $(view_top_spefs) $(HANDOFF)/
	cp $(view_top_sdcs) $(view_slice_sdcs) $(HANDOFF)/
	for level in crs_slice crs_top; do for mode in func shift; do \
	  cp build/analysis/ir/$$level/ir_$$mode.png $(HANDOFF)/$${level}_ir_$$mode.png; done; done
	@echo "views: hand-off in $(HANDOFF)"

# Copy the small views into views/, where the sign-off holds them to the build
# No netlist is committed: both levels' final netlists stay in the build and the hand-off folder.
VIEWS_COMMITTED := $(SLICE_BUILD)/views/crs_slice.lef $(SLICE_BUILD)/views/crs_slice_slow.lib \
	$(SLICE_BUILD)/views/crs_slice_typ.lib $(SLICE_BUILD)/views/crs_slice_fast.lib $(view_slice_sdcs) \
	$(VIEW_TOP)/crs_top.lef $(view_top_libs) $(view_top_sdcs)
VIEWS_LARGEST := 5242880

views-commit:
	@for view in $(VIEWS_COMMITTED); do \
	  test -f $$view || { echo "views-commit: $$view is missing; build it with make views"; exit 1; }; \
	  size=$$(stat -c %s $$view); \
	  [ $$size -le $(VIEWS_LARGEST) ] || { echo "views-commit: $$view has $$size bytes, over $(VIEWS_LARGEST)"; exit 1; }; \
	done
	@for view in $(VIEWS_COMMITTED); do \
	  case $$(basename $$view) in crs_slice*) level=crs_slice;; *) level=crs_top;; esac; \
	  mkdir -p views/$$level; cp $$view views/$$level/; echo "views-commit: views/$$level/$$(basename $$view)"; \
	done
