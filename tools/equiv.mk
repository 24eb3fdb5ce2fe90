# Slice equivalence check: placed netlist against the RTL
#
# Include from the top Makefile, or run alone: make -f tools/equiv.mk slice-equiv
# slice-equiv passes only if eqcheck proves the placed slice equal to its RTL;
# slice-equiv-selftest passes only if eqcheck finds a changed gate.

# Read the slice flow's rules when run alone
ifeq ($(filter tools/flow.mk,$(MAKEFILE_LIST)),)
include tools/flow.mk
endif

EQUIV_BUILD ?= build/equiv
SLICE_EQUIV := $(EQUIV_BUILD)/slice
SLICE_SELFTEST := $(EQUIV_BUILD)/slice_selftest
SLICE_DESIGN ?= designs/crs_slice.json
SLICE_EQUIV_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SLICE_DESIGN)"))["files"]))')
EQUIV_PYTHON ?= python3
EQUIV_THREADS := 4

# Liberty by real path: typical cells, SRAM banks as black boxes
EQUIV_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
EQUIV_BANKS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
EQUIV_LIBERTY = $(realpath $(EQUIV_CELLS)) $(realpath $(EQUIV_BANKS))

# Scan outputs, which the RTL ties low and the layout stitches
SLICE_SCAN_PORTS := scan_out

# Self-test mutation: one cell of another function, pins kept, in the dispatch decode
SELFTEST_FROM ?= sg13g2_or2_1,sg13g2_nor2_1,sg13g2_and2_1,sg13g2_nand2_1
SELFTEST_TO ?= sg13g2_and2_1,sg13g2_nand2_1,sg13g2_or2_1,sg13g2_nor2_1
SELFTEST_NET ?= disp_channel_q

equiv_logged = bash -o pipefail -c '$(1) 2>&1 | tee $(2)'

.PHONY: slice-equiv slice-equiv-selftest slice-equiv-clean

slice-equiv: $(SLICE_EQUIV)/passed

# Synthesize again with stages, which guide eqcheck
# The same inputs give the flow's netlist byte for byte; a difference is reported.
$(SLICE_EQUIV)/stages/hints.lec: $(SLICE_BUILD)/synth/files.f $(SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl \
  tools/equiv/synth_stages.tcl
	@rm -rf $(SLICE_EQUIV)/stages $(SLICE_EQUIV)/synth
	@mkdir -p $(SLICE_EQUIV)/synth
	$(call equiv_logged,$(GATESYN) tools/equiv/synth_stages.tcl $(SLICE_EQUIV)/stages crs_slice $< \
	  $(SLICE_EQUIV)/synth,$(SLICE_EQUIV)/synth/synth.log)
	@if cmp -s $(SLICE_EQUIV)/synth/crs_slice.v $(SLICE_BUILD)/synth/crs_slice.v; then \
	  echo "equiv: stages come from the flow's synthesized netlist"; \
	else \
	  echo "equiv: warning: the stages' netlist differs from $(SLICE_BUILD)/synth/crs_slice.v"; \
	fi

# Write the placed netlist from the placement database
$(SLICE_EQUIV)/in/placed.v: $(SLICE_BUILD)/place/crs_slice.def tools/equiv/write_netlist.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DB=$(SLICE_BUILD)/place/crs_slice.odb NETLIST=$@ \
	  $(LAYPNR) -log $(SLICE_EQUIV)/netlist.log tools/equiv/write_netlist.tcl

# Take the scan outputs off a copy of the netlist
$(SLICE_EQUIV)/in/net.v: $(SLICE_EQUIV)/in/placed.v tools/equiv/drop_ports.py
	$(EQUIV_PYTHON) tools/equiv/drop_ports.py $< $@ $(SLICE_SCAN_PORTS)

# Write the reference from the RTL, without the scan outputs
$(SLICE_EQUIV)/in/ref.v: $(SLICE_DESIGN) $(SLICE_EQUIV_SOURCES) $(EQUIV_CELLS) $(EQUIV_BANKS)
	@mkdir -p $(@D)
	$(call equiv_logged,$(GATESYN) ref --top crs_slice --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(SLICE_SCAN_PORTS)) \
	  --findings $@.findings -o $@ $(SLICE_EQUIV_SOURCES),$(SLICE_EQUIV)/ref.log)
	@echo "equiv: reference findings by kind: $$(cut -d' ' -f1 $@.findings | sort | uniq -c | tr -s ' \n' ' ')"

# Fill in the job
$(SLICE_EQUIV)/job.yaml: tools/equiv/slice_job.yaml
	@mkdir -p $(@D)
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBERTY),'$(lib)',)|; s|,\]|]|" -e "s|@HINTS@|stages|" $< > $@

# Prove the placed netlist equal to the RTL
# The stamp is removed first, so that only a pass leaves it.
$(SLICE_EQUIV)/passed: $(SLICE_EQUIV)/job.yaml $(SLICE_EQUIV)/in/ref.v $(SLICE_EQUIV)/in/net.v \
  $(SLICE_EQUIV)/stages/hints.lec tools/equiv/run_eqcheck.py
	@rm -f $@ $(SLICE_EQUIV)/report.json
	$(EQUIV_PYTHON) tools/equiv/run_eqcheck.py $(SLICE_EQUIV) job.yaml equivalent $(SLICE_EQUIV)/equiv.log
	@touch $@

# Change one gate of a copy of the netlist
$(SLICE_SELFTEST)/in/net.v: $(SLICE_EQUIV)/in/net.v tools/equiv/mutate.py
	@mkdir -p $(@D)
	$(EQUIV_PYTHON) tools/equiv/mutate.py $< $@ $(SELFTEST_FROM) $(SELFTEST_TO) $(SELFTEST_NET)

# Copy the reference beside it
$(SLICE_SELFTEST)/in/ref.v: $(SLICE_EQUIV)/in/ref.v
	@mkdir -p $(@D)
	cp $< $@
	cp $<.boxes $@.boxes

# Copy the stages, as eqcheck reads no input outside its folder
$(SLICE_SELFTEST)/stages/hints.lec: $(SLICE_EQUIV)/stages/hints.lec
	@rm -rf $(SLICE_SELFTEST)/stages
	@mkdir -p $(SLICE_SELFTEST)
	cp -r $(SLICE_EQUIV)/stages $(SLICE_SELFTEST)/stages

# Fill in the self-test's job, as the check's
$(SLICE_SELFTEST)/job.yaml: $(SLICE_EQUIV)/job.yaml
	@mkdir -p $(@D)
	cp $< $@

# Expect the changed netlist to be found different
slice-equiv-selftest: $(SLICE_SELFTEST)/job.yaml $(SLICE_SELFTEST)/in/ref.v $(SLICE_SELFTEST)/in/net.v \
  $(SLICE_SELFTEST)/stages/hints.lec tools/equiv/run_eqcheck.py
	@rm -f $(SLICE_SELFTEST)/report.json
	$(EQUIV_PYTHON) tools/equiv/run_eqcheck.py $(SLICE_SELFTEST) job.yaml different $(SLICE_SELFTEST)/equiv.log

slice-equiv-clean:
	rm -rf $(SLICE_EQUIV) $(SLICE_SELFTEST)
