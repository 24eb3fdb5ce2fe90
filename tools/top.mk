# Top flow: synthesis, slice abstract, floorplan and placement

TOP_BUILD ?= build/flow_top
SLICE_BUILD ?= build/flow_slice
TOP_SOURCES ?= rtl/crs_pkg.sv $(sort $(filter-out rtl/crs_pkg.sv,$(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/crs_top.sdc
TOP_SDC_FILES := $(TOP_SDC) $(wildcard constraints/crs_top_*.sdc)
TOP_SCRIPTS := $(wildcard flow/top/*.tcl)
SLICE_SDC ?= constraints/crs_slice.sdc
SLICE_DB ?= $(SLICE_BUILD)/place/crs_slice.odb
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_LEF := $(PLATFORM_DIR)/lef

GATESYN ?= gatesyn
LAYPNR ?= laypnr -threads 4 -no_splash -exit
OPENROAD ?= openroad -threads 4 -no_splash -exit
PYTHON ?= python3

# The slice's own views once written, else an abstract of its placement
ifneq ($(wildcard $(SLICE_BUILD)/views/crs_slice.lef),)
SLICE_LEF ?= $(SLICE_BUILD)/views/crs_slice.lef
SLICE_LIB ?= $(SLICE_BUILD)/views/crs_slice_slow.lib
else
SLICE_LEF ?= $(TOP_BUILD)/abstract/crs_slice.lef
SLICE_LIB ?= $(TOP_BUILD)/abstract/crs_slice_slow.lib
endif

top_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB)
top_logged = bash -o pipefail -c '$(1) 2>&1 | tee $(2)'

.PHONY: top-synth top-abstract top-floorplan top-place top-timing top-image top-check top-clean FORCE

top-synth: $(TOP_BUILD)/synth/crs_top.v
top-abstract: $(SLICE_LEF)
top-floorplan: $(TOP_BUILD)/floorplan/crs_top.def
top-place: $(TOP_BUILD)/place/crs_top.def top-timing
top-timing: $(TOP_BUILD)/place/timing_func.rpt $(TOP_BUILD)/place/timing_capture.rpt
top-image: $(TOP_BUILD)/place/crs_top.png
top-check: $(TOP_BUILD)/place/check_floorplan.log

# File list, rewritten only when the sources change
$(TOP_BUILD)/synth/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis, with the slices as black boxes
$(TOP_BUILD)/synth/crs_top.v: $(TOP_BUILD)/synth/files.f $(TOP_SOURCES) $(TOP_SDC_FILES) tools/synth.tcl
	$(call top_logged,$(GATESYN) tools/synth.tcl crs_top $< $(@D) crs_slice,$(@D)/synth.log)

# Slice abstract from its placement
$(TOP_BUILD)/abstract/crs_slice.lef $(TOP_BUILD)/abstract/crs_slice_slow.lib &: $(SLICE_DB) $(SLICE_SDC) flow/top/slice_abstract.tcl
	@mkdir -p $(TOP_BUILD)/abstract
	PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DIR=$(TOP_BUILD)/abstract SLICE_DB=$(SLICE_DB) SLICE_SDC=$(SLICE_SDC) \
		$(LAYPNR) -log $(TOP_BUILD)/abstract/abstract.log flow/top/slice_abstract.tcl

$(TOP_BUILD)/floorplan/crs_top.def: $(TOP_BUILD)/synth/crs_top.v $(SLICE_LEF) $(TOP_SDC_FILES) $(TOP_SCRIPTS)
	@mkdir -p $(@D)
	$(top_env) TOP_NETLIST=$< $(LAYPNR) -log $(@D)/floorplan.log flow/top/floorplan.tcl

$(TOP_BUILD)/place/crs_top.def: $(TOP_BUILD)/floorplan/crs_top.def $(TOP_SDC_FILES) $(TOP_SCRIPTS)
	@mkdir -p $(@D)
	$(top_env) $(LAYPNR) -log $(@D)/place.log flow/top/place.tcl

$(TOP_BUILD)/place/timing_%.rpt: $(TOP_BUILD)/place/crs_top.def
	$(top_env) SIGNOFF_MODE=$* $(LAYPNR) -log $(TOP_BUILD)/place/timing_$*.log flow/top/timing.tcl

$(TOP_BUILD)/place/crs_top.png: $(TOP_BUILD)/place/crs_top.def
	$(top_env) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -log $(TOP_BUILD)/place/image.log flow/top/image.tcl

# Floorplan targets, and one turned macro that must fail them
top_check = $(PYTHON) scripts/check_floorplan.py $< --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	--lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --lef $(SLICE_LEF) \
	--settings flow/top/place.tcl --halo 15 3.78

$(TOP_BUILD)/place/check_floorplan.log: $(TOP_BUILD)/place/crs_top.def scripts/check_floorplan.py
	$(call top_logged,( $(top_check) && $(top_check) --self-test ),$@.new)
	@mv $@.new $@

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/abstract $(TOP_BUILD)/floorplan $(TOP_BUILD)/place
