# Slice flow: synthesis, floorplan and placement

SLICE_BUILD ?= build/flow_slice
SLICE_DESIGN ?= designs/crs_slice.json
ifndef SLICE_SOURCES
SLICE_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
endif
SLICE_SDC ?= constraints/crs_slice.sdc
SLICE_FLOORPLAN := $(addprefix flow/slice/,load.tcl floorplan.tcl scan_swap.tcl pins.tcl pdn.tcl)
SLICE_PLACE := $(addprefix flow/slice/,load.tcl place.tcl scan_stitch.tcl)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

GATESYN ?= gatesyn
LAYPNR ?= laypnr -threads 4 -no_splash -exit
OPENROAD ?= openroad -threads 4 -no_splash -exit

slice_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(SLICE_BUILD) SDC_FILE=$(SLICE_SDC)
logged = bash -o pipefail -c '$(1) 2>&1 | tee $(2)'

.PHONY: slice-synth slice-floorplan slice-place slice-timing slice-image slice-clean FORCE

slice-synth: $(SLICE_BUILD)/synth/crs_slice.v
slice-floorplan: $(SLICE_BUILD)/floorplan/crs_slice.def
slice-place: $(SLICE_BUILD)/place/crs_slice.def slice-timing
slice-timing: $(SLICE_BUILD)/place/timing_func.rpt $(SLICE_BUILD)/place/timing_capture.rpt \
  $(SLICE_BUILD)/place/timing_shift.rpt
slice-image: $(SLICE_BUILD)/place/crs_slice.png

# File list, rewritten only when the sources change
$(SLICE_BUILD)/synth/files.f: FORCE
	@test -n "$(strip $(SLICE_SOURCES))" || { echo "flow.mk: no sources for the slice in $(SLICE_DESIGN)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(SLICE_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_BUILD)/synth/crs_slice.v: $(SLICE_BUILD)/synth/files.f $(SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl
	$(call logged,$(GATESYN) tools/synth.tcl crs_slice $< $(@D),$(@D)/synth.log)

$(SLICE_BUILD)/floorplan/crs_slice.def: $(SLICE_BUILD)/synth/crs_slice.v $(SLICE_SDC) $(SLICE_FLOORPLAN)
	@mkdir -p $(@D)
	$(slice_env) $(LAYPNR) -log $(@D)/floorplan.log flow/slice/floorplan.tcl

$(SLICE_BUILD)/place/crs_slice.def: $(SLICE_BUILD)/floorplan/crs_slice.def $(SLICE_SDC) $(SLICE_PLACE)
	@mkdir -p $(@D)
	$(slice_env) $(LAYPNR) -log $(@D)/place.log flow/slice/place.tcl

$(SLICE_BUILD)/place/timing_%.rpt: $(SLICE_BUILD)/place/crs_slice.def $(SLICE_SDC) flow/slice/load.tcl flow/slice/timing.tcl
	$(slice_env) SIGNOFF_MODE=$* $(LAYPNR) -log $(SLICE_BUILD)/place/timing_$*.log flow/slice/timing.tcl

$(SLICE_BUILD)/place/crs_slice.png: $(SLICE_BUILD)/place/crs_slice.def flow/slice/image.tcl
	$(slice_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(SLICE_BUILD)/place/image.log flow/slice/image.tcl

slice-clean:
	rm -rf $(SLICE_BUILD)/synth $(SLICE_BUILD)/floorplan $(SLICE_BUILD)/place
