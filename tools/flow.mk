# Slice flow: synthesis, floorplan, placement, clock tree, routing, GDS and views

SLICE_BUILD ?= build/flow_slice
SLICE_DESIGN ?= designs/crs_slice.json
ifndef SLICE_SOURCES
SLICE_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
endif
SLICE_SDC ?= constraints/crs_slice.sdc
SLICE_FLOORPLAN := $(addprefix flow/slice/,load.tcl floorplan.tcl scan_swap.tcl pins.tcl pdn.tcl)
SLICE_PLACE := $(addprefix flow/slice/,load.tcl place.tcl scan_stitch.tcl) flow/spares.tcl flow/spare_sites.py
SLICE_STAGE = flow/slice/load.tcl flow/slice/$(1).tcl flow/slice/report.tcl flow/slice/overflow.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_MACRO := RM_IHPSG13_1P_512x32_c2_bm_bist
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff
SLICE_SIGNOFF ?= build/signoff/crs_slice

GATESYN ?= gatesyn
LAYPNR ?= laypnr -threads 4 -no_splash -exit
OPENROAD ?= openroad -threads 4 -no_splash -exit

# laypnr's tree builder spends skew on timing unless bounded; 0.15 ns keeps the port registers near their mean
SLICE_CTS_OPTIONS ?= -max_skew 0.15

slice_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(SLICE_BUILD) SDC_FILE=$(SLICE_SDC) \
  SLICE_CTS_OPTIONS='$(SLICE_CTS_OPTIONS)'
logged = bash -o pipefail -c '$(1) 2>&1 | tee $(2)'

.PHONY: slice-synth slice-floorplan slice-place slice-timing slice-image slice-cts slice-grt slice-route \
  slice-final slice-gds slice-views slice-final-image slice-signoff slice-clean FORCE

slice-synth: $(SLICE_BUILD)/synth/crs_slice.v
slice-floorplan: $(SLICE_BUILD)/floorplan/crs_slice.def
slice-place: $(SLICE_BUILD)/place/crs_slice.def slice-timing
slice-timing: $(SLICE_BUILD)/place/timing_func.rpt $(SLICE_BUILD)/place/timing_capture.rpt \
  $(SLICE_BUILD)/place/timing_shift.rpt
slice-image: $(SLICE_BUILD)/place/crs_slice.png
slice-cts: $(SLICE_BUILD)/cts/crs_slice.def
slice-grt: $(SLICE_BUILD)/grt/crs_slice.def
slice-route: $(SLICE_BUILD)/route/crs_slice.def
slice-final: $(SLICE_BUILD)/final/crs_slice.def
slice-gds: $(SLICE_BUILD)/final/crs_slice.gds
slice-views: $(SLICE_BUILD)/views/crs_slice.lef $(foreach corner,slow typ fast,$(SLICE_BUILD)/views/crs_slice_$(corner).lib)
slice-final-image: $(SLICE_BUILD)/final/crs_slice.png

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

$(SLICE_BUILD)/place/timing_%.rpt: $(SLICE_BUILD)/place/crs_slice.def $(SLICE_SDC) flow/slice/load.tcl flow/slice/timing.tcl tools/hooks/near_failing.tcl
	$(slice_env) SIGNOFF_MODE=$* TIMING_HOOK=tools/hooks/near_failing.tcl $(LAYPNR) -log $(SLICE_BUILD)/place/timing_$*.log flow/slice/timing.tcl

$(SLICE_BUILD)/place/crs_slice.png $(SLICE_BUILD)/final/crs_slice.png: $(SLICE_BUILD)/%/crs_slice.png: \
  $(SLICE_BUILD)/%/crs_slice.def flow/slice/image.tcl
	$(slice_env) IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(SLICE_BUILD)/$*/image.log flow/slice/image.tcl

# Clock tree, with setup and hold repaired at the slow and fast corners
$(SLICE_BUILD)/cts/crs_slice.def: $(SLICE_BUILD)/place/crs_slice.def $(SLICE_SDC) $(call SLICE_STAGE,cts)
	@mkdir -p $(@D)
	$(slice_env) $(LAYPNR) -log $(@D)/cts.log flow/slice/cts.tcl

# Global route and repair on its wires
$(SLICE_BUILD)/grt/crs_slice.def: $(SLICE_BUILD)/cts/crs_slice.def $(SLICE_SDC) $(call SLICE_STAGE,grt)
	@mkdir -p $(@D)
	$(slice_env) $(LAYPNR) -log $(@D)/grt.log flow/slice/grt.tcl

# Antenna repair and detailed route
$(SLICE_BUILD)/route/crs_slice.def: $(SLICE_BUILD)/grt/crs_slice.def $(SLICE_SDC) $(call SLICE_STAGE,route)
	@mkdir -p $(@D)
	$(slice_env) $(LAYPNR) -log $(@D)/route.log flow/slice/route.tcl

# Fillers, final database, DEF and netlist
$(SLICE_BUILD)/final/crs_slice.def: $(SLICE_BUILD)/route/crs_slice.def $(SLICE_SDC) $(call SLICE_STAGE,final)
	@mkdir -p $(@D)
	$(slice_env) $(LAYPNR) -log $(@D)/final.log flow/slice/final.tcl

# GDS from the final DEF and the kit's cell and bank layouts
# The banks' GDS leaves its bit-cell kit cells empty, as the platform allows.
$(SLICE_BUILD)/final/crs_slice.gds: $(SLICE_BUILD)/final/crs_slice.def flow/slice/gds.py
	$(call logged,$(KLAYOUT_PYTHON) flow/slice/gds.py --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --def $< --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(SRAM_DIR)/lef/$(BANK_MACRO).lef --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  --gds $(SRAM_DIR)/gds/$(BANK_MACRO).gds --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_' --top crs_slice \
	  --out $@,$(SLICE_BUILD)/final/gds.log)

# Abstract and timing views for the top, one corner a session
$(SLICE_BUILD)/views/crs_slice_%.lib: $(SLICE_BUILD)/final/crs_slice.def $(SLICE_SDC) flow/slice/load.tcl flow/slice/views.tcl
	@mkdir -p $(@D)
	$(slice_env) VIEW_CORNER=$* $(LAYPNR) -log $(@D)/views_$*.log flow/slice/views.tcl

$(SLICE_BUILD)/views/crs_slice.lef: $(SLICE_BUILD)/views/crs_slice_slow.lib

# Sign-off of the routed slice
slice-signoff: slice-gds slice-views
	$(SIGNOFF) run signoff/crs_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SLICE_SIGNOFF)

slice-clean:
	rm -rf $(SLICE_BUILD)/synth $(SLICE_BUILD)/floorplan $(SLICE_BUILD)/place $(SLICE_BUILD)/cts $(SLICE_BUILD)/grt \
	  $(SLICE_BUILD)/route $(SLICE_BUILD)/final $(SLICE_BUILD)/views
