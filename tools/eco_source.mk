# Release 1.3 sources: patched copy, synthesis and benches

ECO_BUILD ?= build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_STAGE := $(ECO_BUILD)/source.new
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_SIGNOFF ?= $(ECO_BUILD)/signoff
ECO_SELFTEST := $(ECO_BUILD)/selftest
ECO_PATCHES := eco/crs_revision_rtl.patch eco/crs_revision_tb.patch eco/crs_mutant_tb.patch
ECO_INPUTS := $(wildcard rtl/*.sv) $(shell find tb -type f) design.json designs/crs_slice.json $(ECO_PATCHES)

# Patched files in the order the flow reads them
ECO_SLICE_SOURCES := $(addprefix $(ECO_SOURCE)/,$(SLICE_SOURCES))
ECO_TOP_SOURCES := $(addprefix $(ECO_SOURCE)/,$(TOP_SOURCES))
ECO_BENCH := $(ECO_SOURCE)/tb/crs_top_tb.sv

eco_logged = bash -o pipefail -c '$(1) 2>&1 | tee $(2)'

# Check that a rewritten design names only files of the copy
define eco_design_check
import json, os, sys
design_file, prefix, stage = sys.argv[1:4]
design = json.load(open(design_file))
failed = False
for name in design["files"] + design["bench"]["files"]:
    if not name.startswith(prefix):
        print(f"eco-source: {design_file} names {name}, outside the copy")
        failed = True
    elif not os.path.isfile(stage + name[len(prefix):]):
        print(f"eco-source: {design_file} names {name}, which the copy lacks")
        failed = True
sys.exit(1 if failed else 0)
endef
export eco_design_check

.PHONY: eco-source eco-synth eco-bench-top eco-bench-slice eco-bench-ci eco-bench-selftest \
	eco-bench-selftest-locked eco-bench-selftest-patched FORCE

eco-source: $(ECO_SOURCE)/patched.stamp
eco-synth: $(ECO_SYNTH)/slice/crs_slice.v $(ECO_SYNTH)/top/crs_top.v

# Copy and patch in a staging folder
# GNU patch leaves no reject file with -r - and takes no fuzz with --fuzz=0, so a hunk that does
# not fit exactly stops the copy.
$(ECO_SOURCE)/patched.stamp: $(ECO_INPUTS) tools/eco_source.mk
	@rm -rf $(ECO_STAGE)
	@mkdir -p $(ECO_STAGE)/designs
	@cp -r rtl tb $(ECO_STAGE)/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch_file"; \
	  patch -d $(ECO_STAGE) -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch_file \
	    || { echo "eco-source: $$patch_file does not apply to release 1.2's sources"; exit 1; }; \
	done

	@# Point the design files at the copy
	@sed -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO_SOURCE)/tb/#' design.json > $(ECO_STAGE)/design.json
	@sed -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO_SOURCE)/tb/#' designs/crs_slice.json \
	  > $(ECO_STAGE)/designs/crs_slice.json
	@for design in design.json designs/crs_slice.json; do \
	  $(PYTHON) -c "$$eco_design_check" $(ECO_STAGE)/$$design $(ECO_SOURCE)/ $(ECO_STAGE)/ || exit 1; \
	done

	@# Replace only the files whose content changed, so that synthesis is not redone
	@mkdir -p $(ECO_SOURCE)
	@set -o pipefail; rsync -r --checksum --delete --exclude patched.stamp --itemize-changes $(ECO_STAGE)/ $(ECO_SOURCE)/ \
	  | sed -n -e 's/^>f[^ ]* /eco-source: new content in /p' -e 's/^\*deleting */eco-source: removed /p'
	@rm -rf $(ECO_STAGE)
	@touch $@
	@echo "eco-source: patched sources in $(ECO_SOURCE)"

# Patched files come with the copy
$(ECO_SOURCE)/design.json $(ECO_SOURCE)/designs/crs_slice.json $(ECO_BENCH) \
  $(sort $(ECO_SLICE_SOURCES) $(ECO_TOP_SOURCES)): $(ECO_SOURCE)/patched.stamp ;

# File lists, rewritten only when the sources change
$(ECO_SYNTH)/slice/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_SLICE_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/top/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesise as the flow does, the top with the slices as black boxes
$(ECO_SYNTH)/slice/crs_slice.v: $(ECO_SYNTH)/slice/files.f $(ECO_SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl
	$(call eco_logged,$(GATESYN) tools/synth.tcl crs_slice $< $(@D),$(@D)/synth.log)

$(ECO_SYNTH)/top/crs_top.v: $(ECO_SYNTH)/top/files.f $(ECO_TOP_SOURCES) $(TOP_SDC_FILES) tools/synth.tcl
	$(call eco_logged,$(GATESYN) tools/synth.tcl crs_top $< $(@D) crs_slice,$(@D)/synth.log)

# Bench, coverage and mutants of the patched RTL and testbench
eco-bench-top: eco-source
	$(SIGNOFF) run signoff/crs_top_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(ECO_SIGNOFF)/crs_top.bench

eco-bench-slice: eco-source
	$(SIGNOFF) run signoff/crs_slice_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out $(ECO_SIGNOFF)/crs_slice.bench

# Run the benches alone, for CI
eco-bench-ci: eco-source
	$(SIGNOFF) run signoff/crs_top_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out $(ECO_SIGNOFF)/crs_top.ci
	$(SIGNOFF) run signoff/crs_slice_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out $(ECO_SIGNOFF)/crs_slice.ci

# Expect each bench to fail on the other release's RTL
# Only the register test reads REVISION. A self-test passes when the run fails, every node reports
# its own failure, and the run reports no other failure.
eco_ring_test = $(simulate) $(1) $(SRAM_MODELS) $(2) $(KIT_MODELS) --top crs_top_tb +test=ring_load +period_ns=8.511

eco_expect_failure = { $(1); } > $(2) 2>&1; status=$$?; \
	echo "eco-bench-selftest: $(3) exited with $$status"; \
	if [ $$status -eq 0 ]; then echo "eco-bench-selftest: FAIL, $(3) passed"; exit 1; fi; \
	for node in 0 1 2 3 4; do \
	  if [ $$node -eq 0 ]; then register=7; else register=6; fi; \
	  message="$(4)"; \
	  grep "BENCH FAIL" $(2) | grep -F "$$message" || { echo "eco-bench-selftest: FAIL, no report from node $$node"; exit 1; }; \
	done; \
	if grep "BENCH FAIL" $(2) | grep -v -E "$(5)"; then echo "eco-bench-selftest: FAIL, other failures above"; exit 1; fi; \
	echo "eco-bench-selftest: PASS, $(3) failed at every node as it must"

eco-bench-selftest: eco-bench-selftest-locked eco-bench-selftest-patched

ECO_LOCKED_REPORT = read of no register $$register in node $$node returned 00001201
ECO_LOCKED_ONLY = read of no register (7 in node 0|6 in node [1-4]) returned 00001201|run ring_load: 5 mismatches, 0 macro
ECO_PATCHED_REPORT = REVISION (node $$node register $$register) read a5c30f69
ECO_PATCHED_ONLY = REVISION (after a write )?\(node (0 register 7|[1-4] register 6)\) read a5c30f69|run ring_load: 10 mismatches, 0 macro
eco_locked_run = $(call eco_ring_test,$(ECO_TOP_SOURCES),tb/crs_top_tb.sv)
eco_patched_run = $(call eco_ring_test,$(TOP_SOURCES),$(ECO_BENCH))

eco-bench-selftest-locked: eco-source
	@mkdir -p $(ECO_SELFTEST)
	@echo "eco-bench-selftest: release 1.2 testbench on the patched RTL"
	@$(call eco_expect_failure,$(eco_locked_run),$(ECO_SELFTEST)/locked_bench.log,the locked testbench,$(ECO_LOCKED_REPORT),$(ECO_LOCKED_ONLY))

eco-bench-selftest-patched: eco-source
	@mkdir -p $(ECO_SELFTEST)
	@echo "eco-bench-selftest: patched testbench on release 1.2's RTL"
	@$(call eco_expect_failure,$(eco_patched_run),$(ECO_SELFTEST)/patched_bench.log,the patched testbench,$(ECO_PATCHED_REPORT),$(ECO_PATCHED_ONLY))
