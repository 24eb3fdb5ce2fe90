# 130 MHz grade trial: the slice through routing and its views, the top through its trees and global route

GRADE130_BUILD ?= build/grade130
GRADE130_SDC := constraints/grade130
GRADE130_SLICE := $(GRADE130_BUILD)/flow_slice
GRADE130_TOP := $(GRADE130_BUILD)/flow_top
GRADE130_SIGNOFF := $(GRADE130_BUILD)/signoff
GRADE130_REPORT := $(GRADE130_BUILD)/report
GRADE130_LAYPNR ?= laypnr -threads 4 -no_splash -exit

# The release flow's rules, on the grade's constraints and build folders
# Synthesis reads the constraints folder that SYNTH_SDC_DIR names.
grade130_make = SYNTH_SDC_DIR=$(GRADE130_SDC) $(MAKE) --no-print-directory SLICE_BUILD=$(GRADE130_SLICE) \
	TOP_BUILD=$(GRADE130_TOP) SLICE_SDC=$(GRADE130_SDC)/crs_slice.sdc TOP_SDC=$(GRADE130_SDC)/crs_top.sdc \
	SIGNOFF_OUT=$(GRADE130_SIGNOFF)

.PHONY: grade130 grade130-synth grade130-slice grade130-slice-endpoints grade130-slice-signoff grade130-top \
	grade130-top-grt grade130-offsets grade130-report grade130-base-paths

grade130: grade130-slice grade130-slice-endpoints grade130-slice-signoff grade130-top grade130-offsets grade130-report

# Synthesis of both levels on the grade's constraints
grade130-synth:
	$(grade130_make) $(GRADE130_SLICE)/synth/crs_slice.v $(GRADE130_TOP)/synth/crs_top.v

# Slice to its final layout, GDS and views, one corner a session
grade130-slice:
	$(grade130_make) slice-final slice-gds slice-views

# Slice endpoints on the flow's extraction, one mode a session
grade130-slice-endpoints: $(GRADE130_SLICE)/final/crs_slice.def flow/grade130/slice_endpoints.tcl flow/grade130/endpoints.tcl
	for mode in func capture; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(GRADE130_SLICE) SDC_FILE=$(GRADE130_SDC)/crs_slice.sdc SIGNOFF_MODE=$$mode \
	    ENDPOINTS_DIR=$(GRADE130_SLICE)/endpoints $(GRADE130_LAYPNR) -log $(GRADE130_SLICE)/endpoints_$$mode.log \
	    flow/grade130/slice_endpoints.tcl > /dev/null || exit 1; \
	  grep '^endpoints: ' $(GRADE130_SLICE)/endpoints_$$mode.log; \
	done

# Sign-off's timing of the routed slice at the grade's period
# The locked limits are those of the 117.5 MHz part, so the constraint checks of the run may fail; the trial
# reads its slacks, and the report refuses a run without them.
grade130-slice-signoff: $(GRADE130_SLICE)/final/crs_slice.gds
	-$(SIGNOFF) run signoff/grade130_slice.toml --only timing -j 4 --out $(GRADE130_SIGNOFF)/crs_slice \
	  > $(GRADE130_BUILD)/slice_signoff.log 2>&1
	@grep '^SIGNOFF' $(GRADE130_BUILD)/slice_signoff.log

# Top through its trees on the slice's own views, then global route with setup repair
grade130-top:
	@test -f $(GRADE130_SLICE)/views/crs_slice_fast.lib || { echo "grade130.mk: build the slice's views first"; exit 1; }
	$(grade130_make) top-cts
	$(MAKE) --no-print-directory grade130-top-grt

grade130-top-grt: $(GRADE130_TOP)/grt/crs_top.def

$(GRADE130_TOP)/grt/crs_top.def: $(GRADE130_TOP)/cts/crs_top.def flow/grade130/top_grt.tcl flow/grade130/endpoints.tcl \
  $(GRADE130_SDC)/crs_top.sdc
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(GRADE130_TOP) TOP_SDC=$(GRADE130_SDC)/crs_top.sdc \
	  SLICE_LEF=$(GRADE130_SLICE)/views/crs_slice.lef SLICE_LIB=$(GRADE130_SLICE)/views/crs_slice_slow.lib \
	  STAGE_DB=$(GRADE130_TOP)/cts/crs_top.odb CLOCK_TREE_BUILT=1 \
	  $(GRADE130_LAYPNR) -log $(@D)/grt.log flow/grade130/top_grt.tcl

# Flow-to-sign-off offsets by endpoint class, recorded on the released top at its own period
# The same global route and repair runs on release 1.2's top after its trees, as release 1.3's release run
# rebuilt it, with its constraints and slice views, and is compared endpoint by endpoint with that run's
# sign-off timing of the same top (the reference run of its slice-model check).
GRADE130_BASE ?= build/releases/1.3/build
GRADE130_BASE_TIMING ?= $(GRADE130_BASE)/eco/signoff/crs_top.reference/timing
GRADE130_OFFSETS := $(GRADE130_BUILD)/offsets

grade130-offsets: $(GRADE130_OFFSETS)/grt/crs_top.def

$(GRADE130_OFFSETS)/grt/crs_top.def: flow/grade130/top_grt.tcl flow/grade130/endpoints.tcl
	@test -f $(GRADE130_BASE)/flow_top/cts/crs_top.odb || { echo "grade130.mk: no released top in $(GRADE130_BASE)"; exit 1; }
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(GRADE130_OFFSETS) TOP_SDC=constraints/crs_top.sdc \
	  SLICE_LEF=$(GRADE130_BASE)/flow_slice/views/crs_slice.lef SLICE_LIB=$(GRADE130_BASE)/flow_slice/views/crs_slice_slow.lib \
	  STAGE_DB=$(GRADE130_BASE)/flow_top/cts/crs_top.odb CLOCK_TREE_BUILT=1 \
	  $(GRADE130_LAYPNR) -log $(@D)/grt.log flow/grade130/top_grt.tcl

# Classes, counts and worst paths of the trial
grade130-report: scripts/grade_trial.py
	$(PYTHON) scripts/grade_trial.py --slice-flow $(GRADE130_SLICE)/endpoints --slice-signoff $(GRADE130_SIGNOFF)/crs_slice/timing \
	  --top-flow $(GRADE130_TOP)/grt --offsets-flow $(GRADE130_OFFSETS)/grt --offsets-signoff $(GRADE130_BASE_TIMING) \
	  --out $(GRADE130_REPORT)

# Paths of the classes that lose most from global route to sign-off, on the released top
GRADE130_BASE_SPEF ?= $(GRADE130_BASE)/eco/signoff/crs_top.reference/parasitics/slow_1p08V_125C.spef
GRADE130_BASE_PATHS := u_slice3/disp_valid u_load_path.port_addr*3*/D u_epoch_pipe.input_tag*3*/D

grade130-base-paths: flow/grade130/released_paths.tcl
	@mkdir -p $(GRADE130_OFFSETS)
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DB=$(GRADE130_BASE)/flow_top/final/crs_top.odb PATHS_SPEF=$(GRADE130_BASE_SPEF) \
	  SLICE_LEF=$(GRADE130_BASE)/flow_slice/views/crs_slice.lef SLICE_LIB=$(GRADE130_BASE)/flow_slice/views/crs_slice_slow.lib \
	  TOP_SDC=constraints/crs_top.sdc PATHS_TO="$(GRADE130_BASE_PATHS)" PATHS_OUT=$(GRADE130_OFFSETS)/released_paths.rpt \
	  $(GRADE130_LAYPNR) -log $(GRADE130_OFFSETS)/released_paths.log flow/grade130/released_paths.tcl > /dev/null
	@grep '^released paths: ' $(GRADE130_OFFSETS)/released_paths.log
