# Release run, the sustained workload on the final netlists, and what the whole sign-off runs read

RELEASE_BUILD ?= build/release
RELEASE_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: release release-checks workload-sim workload-sim-selftest release-revision-sim release-revision-sim-selftest \
	layout-digests layout-digests-selftest start-check

# Build both levels, sign them off and run every own check, from one commit
# The whole sign-off runs take --release, whose bars count the design's own bench alone; RELEASE_SIGNOFF_FLAGS=
# runs them plain, where the extra benches count too
RELEASE_SIGNOFF_FLAGS ?= --release

release:
	$(PYTHON) scripts/release.py --make $(MAKE) --out $(RELEASE_BUILD) --jobs $(RELEASE_JOBS) --flags="$(RELEASE_SIGNOFF_FLAGS)"

# Release that this tree builds, and the REVISION that its netlists must read
RELEASE_NAME := 2.0
RELEASE_REVISION := 00002000

# Checks that read only the final databases, run beside the top's sign-off; the stagger check and
# flat timing read the sign-off runs' wires and follow them
release-checks: scan-sim stagger-sim xprop-sim reset-level-sim bist-campaign bist-campaign-selftest workload-sim \
	release-revision-sim release-revision-sim-selftest top-scan-enable hold-area outline-check spares spares-selftest \
	spares-checks spares-checks-selftest

# Give the whole sign-off runs the views that they hold to the committed ones
slice-signoff: $(view_slice_sdcs)
top-signoff: views-top views-sdc

# Run the sign-off testbench's sustained workload on the final netlists of both levels
WORKLOAD_BUILD := $(SIMS_BUILD)/workload
WORKLOAD_BENCH := $(SRAM_MODELS) tb/crs_top_tb.sv
workload_run = $(simulate) +define+CRS_RELEASE=\"$(RELEASE_NAME)\" $(1) $(WORKLOAD_BENCH) $(KIT_MODELS) --top crs_top_tb \
	+test=workload +period_ns=$(CORE_PERIOD_NS)

workload-sim: $(WORKLOAD_BUILD)/netlist.passed

$(WORKLOAD_BUILD)/netlist.passed: $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST) $(WORKLOAD_BENCH) scripts/workload_figures.py
	@mkdir -p $(@D)
	@rm -f $@
	$(call sims_logged,$(call workload_run,rtl/crs_pkg.sv $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST)),$(@D)/netlist.log)
	$(PYTHON) scripts/workload_figures.py $(@D)/netlist.log --out $(@D)/figures.txt
	@touch $@

# Expect a run with starved cycles to fail
workload-sim-selftest:
	@mkdir -p $(WORKLOAD_BUILD)/selftest
	@$(call expect_failure,$(PYTHON) scripts/workload_figures.py tests/cases/workload/starved_run.txt \
	  --out $(WORKLOAD_BUILD)/selftest/figures.txt,$(WORKLOAD_BUILD)/selftest/figures.log,workload: FAIL)

# Read REVISION through the ring of the final netlists
RELEASE_REVISION_BUILD := $(SIMS_BUILD)/revision
RELEASE_REVISION_INPUTS := $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST) $(SRAM_MODELS) tests/revision/revision_tb.sv

release-revision-sim: $(RELEASE_REVISION_INPUTS)
	@mkdir -p $(RELEASE_REVISION_BUILD)
	$(call sims_logged,$(call revision_run,$(TOP_SIM_NETLIST),$(SLICE_SIM_NETLIST),$(RELEASE_REVISION)),$(RELEASE_REVISION_BUILD)/revision.log)

# Expect the same netlists to fail against a value one metal revision off, and with no value at all
RELEASE_REVISION_WRONG = $(shell printf '%08x' $$((0x$(RELEASE_REVISION) ^ 1)))

release-revision-sim-selftest: $(RELEASE_REVISION_INPUTS)
	@mkdir -p $(RELEASE_REVISION_BUILD)/selftest
	@echo "selftest: REVISION $(RELEASE_REVISION_WRONG) expected of the netlists"
	@$(call expect_failure,$(call revision_run,$(TOP_SIM_NETLIST),$(SLICE_SIM_NETLIST),$(RELEASE_REVISION_WRONG)),$(RELEASE_REVISION_BUILD)/selftest/wrong.log,^revision: FAIL node 0 register 7 before the write read $(RELEASE_REVISION), expected $(RELEASE_REVISION_WRONG))
	@echo "selftest: no REVISION expected of the netlists"
	@$(call expect_failure,$(call revision_run,$(TOP_SIM_NETLIST),$(SLICE_SIM_NETLIST),),$(RELEASE_REVISION_BUILD)/selftest/missing.log,^revision: FAIL no expected REVISION)

# Digests of both levels' final DEF and GDS, the start of a later metal-only change
LAYOUT_FILES = $(SLICE_BUILD)/final/crs_slice.def $(SLICE_BUILD)/final/crs_slice.gds \
	$(TOP_BUILD)/final/crs_top.def $(TOP_BUILD)/final/crs_top.gds
START_DIGESTS ?= views/start_digests.txt

layout-digests: $(LAYOUT_FILES) scripts/layout_digest.py
	@mkdir -p $(RELEASE_BUILD)
	$(PYTHON) scripts/layout_digest.py $(LAYOUT_FILES) --write $(RELEASE_BUILD)/layout_digests.txt

# Hold a rebuilt start to the committed digests, ahead of any change on it
start-check: $(LAYOUT_FILES) scripts/layout_digest.py
	$(PYTHON) scripts/layout_digest.py $(LAYOUT_FILES) --check $(START_DIGESTS)

# Expect one changed byte in a copy of the top's DEF to fail the comparison
layout-digests-selftest: layout-digests
	@mkdir -p $(RELEASE_BUILD)/digest_selftest
	@cp $(LAYOUT_FILES) $(RELEASE_BUILD)/digest_selftest/
	@sed -i '0,/DESIGN crs_top ;/s//DESIGN crs_tOp ;/' $(RELEASE_BUILD)/digest_selftest/crs_top.def
	@if $(PYTHON) scripts/layout_digest.py $(addprefix $(RELEASE_BUILD)/digest_selftest/,$(notdir $(LAYOUT_FILES))) \
		--check $(RELEASE_BUILD)/layout_digests.txt; then \
		echo "layout digest: self-test FAIL, a changed DEF passed"; exit 1; \
	else \
		echo "layout digest: self-test pass, the changed DEF was caught"; \
	fi
