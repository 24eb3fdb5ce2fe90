# Hand-off views of the top, each mode's constraints, and their consumer checks

VIEWS_BUILD ?= build/views
SLICE_BUILD ?= build/flow_slice
TOP_BUILD ?= build/flow_top
TOP_SDC ?= constraints/crs_top.sdc
TOP_SDC_FILES ?= $(TOP_SDC) $(wildcard constraints/crs_top_*.sdc)
SLICE_SDC ?= constraints/crs_slice.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PYTHON ?= python3
LAYPNR ?= laypnr -threads 4 -no_splash -exit

VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_TOP := $(VIEWS_BUILD)/crs_top
VIEW_SLICE := $(VIEWS_BUILD)/crs_slice

# The routed layouts and the slice's views that the rules read
# No flow rule makes a database, so the rules depend on those; the slice's views are named in the recipes only, so
# that neither a view nor a check starts a flow stage. Each script fails on a missing file.
VIEW_TOP_DB := $(TOP_BUILD)/final/crs_top.odb
VIEW_SLICE_DB := $(SLICE_BUILD)/final/crs_slice.odb
VIEW_SLICE_LEF := $(SLICE_BUILD)/views/crs_slice.lef
VIEW_SLICE_LIB := $(SLICE_BUILD)/views/crs_slice_slow.lib

view_top_libs := $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP)/crs_top_$(corner).lib)
view_top_spefs := $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP)/crs_top_$(corner).spef)
view_top_sdcs := $(foreach mode,$(VIEW_MODES),$(VIEW_TOP)/crs_top_$(mode).sdc)
view_slice_sdcs := $(foreach mode,$(VIEW_MODES),$(VIEW_SLICE)/crs_slice_$(mode).sdc)

view_top_env = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_BUILD) SLICE_LEF=$(VIEW_SLICE_LEF) \
	SLICE_LIB=$(VIEW_SLICE_LIB) STAGE_DB=$(VIEW_TOP_DB) TOP_SDC=$(TOP_SDC)
view_slice_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(SLICE_BUILD) SDC_FILE=$(SLICE_SDC) VIEWS_DIR=$(VIEWS_BUILD)

.PHONY: views-top views-sdc views-check views-pins views-pins-slice views-pins-top views-pins-selftest \
	views-pins-slice-selftest views-pins-top-selftest views-timing views-timing-selftest views-read views-read-selftest

views-top: $(VIEW_TOP)/crs_top.lef $(view_top_libs) $(view_top_spefs)
views-sdc: $(view_top_sdcs) $(view_slice_sdcs)
views-check: views-pins views-pins-selftest views-timing views-timing-selftest views-read views-read-selftest

# Top abstract, timing view and parasitics, one corner a session
$(view_top_libs): $(VIEW_TOP)/crs_top_%.lib: $(VIEW_TOP_DB) $(TOP_SDC_FILES) flow/top/views.tcl
	@mkdir -p $(@D)
	$(view_top_env) VIEW_CORNER=$* $(LAYPNR) -log $(@D)/views_$*.log flow/top/views.tcl

$(view_top_spefs): $(VIEW_TOP)/crs_top_%.spef: $(VIEW_TOP)/crs_top_%.lib
	@test -f $@ || { echo "views.mk: $@ was not written with $<"; exit 1; }

$(VIEW_TOP)/crs_top.lef: $(VIEW_TOP)/crs_top_slow.lib
	@test -f $@ || { echo "views.mk: $@ was not written with $<"; exit 1; }

# Each mode's constraints, written as plain SDC by the timer
$(view_top_sdcs): $(VIEW_TOP)/crs_top_%.sdc: $(VIEW_TOP)/crs_top_slow.spef $(TOP_SDC_FILES) flow/top/mode_sdc.tcl
	$(view_top_env) VIEW_MODE=$* $(LAYPNR) -log $(VIEW_TOP)/mode_sdc_$*.log flow/top/mode_sdc.tcl

$(view_slice_sdcs): $(VIEW_SLICE)/crs_slice_%.sdc: $(VIEW_SLICE_DB) $(SLICE_SDC) flow/slice/load.tcl flow/slice/mode_sdc.tcl
	@mkdir -p $(@D)
	$(view_slice_env) VIEW_MODE=$* $(LAYPNR) -log $(VIEW_SLICE)/mode_sdc_$*.log flow/slice/mode_sdc.tcl

# LEF pins against the GDS
VIEW_CHECKS := $(VIEWS_BUILD)/checks
view_pins = $(KLAYOUT_PYTHON) scripts/check_lef_pins.py --map $(PLATFORM_DIR)/sg13g2.map
view_pins_slice = $(view_pins) --top crs_slice --lef $(VIEW_SLICE_LEF) --gds $(SLICE_BUILD)/final/crs_slice.gds
view_pins_top = $(view_pins) --top crs_top --lef $(VIEW_TOP)/crs_top.lef --gds $(TOP_BUILD)/final/crs_top.gds

views-pins: views-pins-slice views-pins-top
views-pins-selftest: views-pins-slice-selftest views-pins-top-selftest

views-pins-slice:
	@mkdir -p $(VIEW_CHECKS)
	$(call logged,$(view_pins_slice),$(VIEW_CHECKS)/pins_crs_slice.log)

views-pins-top:
	@mkdir -p $(VIEW_CHECKS)
	$(call logged,$(view_pins_top),$(VIEW_CHECKS)/pins_crs_top.log)

# Move one pin in a copy of each LEF, which must fail
views-pins-slice-selftest:
	@mkdir -p $(VIEW_CHECKS)
	$(call logged,$(view_pins_slice) --self-test,$(VIEW_CHECKS)/pins_crs_slice_selftest.log)

views-pins-top-selftest:
	@mkdir -p $(VIEW_CHECKS)
	$(call logged,$(view_pins_top) --self-test,$(VIEW_CHECKS)/pins_crs_top_selftest.log)

# Top timed from the slices' views against flat timing
# The flat run is the project's own flat-timing target, in a folder of the views' own, with the boundary points
# added, on the same extraction as the views. It is the reference here and its slack is not judged: the release
# judges flat slack on the sign-off runs' wires (flat-timing-signoff). A flat run that does not finish still
# fails. Bound: 0.17 ns, 2% of the core
# period, the difference that the sign-off's record check takes for slack.
VIEW_TIMING := $(VIEWS_BUILD)/timing
VIEW_FLAT := $(VIEWS_BUILD)/analysis/flat
VIEW_TIMING_MODES := func shift capture
VIEW_TIMING_CORNERS := slow fast
# The slices' views are made with test_mode free, so their ring inputs also carry checks against clk, which the
# top's functional constraints leave on; flat, those inputs reach only ring_clk registers in func. In the test
# modes the ring output bound ignores clock latency, which the views' clk-to-output arc holds inside the slice.
# Where these act the views may only be pessimistic.
VIEW_PESSIMISTIC := 'ring_*/func/setup' 'ring_slice3_out/shift/setup' 'ring_slice3_out/capture/setup'
view_timing = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_SLICE_LEF=$(VIEW_SLICE_LEF) VIEW_NETLIST=$(TOP_BUILD)/final/crs_top.v \
	$(LAYPNR)
view_compare = $(PYTHON) scripts/compare_views_timing.py --flat $(VIEW_FLAT) --tolerance 0.17 \
	$(foreach pattern,$(VIEW_PESSIMISTIC),--pessimistic $(pattern))

views-timing: $(view_top_spefs) $(view_top_sdcs)
	@mkdir -p $(VIEW_TIMING)
	rm -f $(VIEW_FLAT)/*.points $(VIEW_TIMING)/*.points
	FLAT_POINTS=flow/top/boundary_points.tcl FLAT_UNJUDGED=1 $(MAKE) --no-print-directory flat-timing ANALYSIS=$(VIEWS_BUILD)/analysis
	@status=0; for mode in $(VIEW_TIMING_MODES); do for corner in $(VIEW_TIMING_CORNERS); do \
	  echo "views-timing: $$mode $$corner from the views"; \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_REPORTS=$(VIEW_TIMING) VIEW_SDC=$(VIEW_TOP)/crs_top_$$mode.sdc \
	    VIEW_SPEF=$(VIEW_TOP)/crs_top_$$corner.spef VIEW_SLICE_LIB=$(SLICE_BUILD)/views/crs_slice_$$corner.lib \
	    $(view_timing) -log $(VIEW_TIMING)/views_$${mode}_$$corner.log flow/top/views_timing.tcl > /dev/null || status=1; \
	  grep '^views_timing' $(VIEW_TIMING)/views_$${mode}_$$corner.log; \
	done; done; exit $$status
	$(view_compare) --views $(VIEW_TIMING) --modes $(VIEW_TIMING_MODES) --corners $(VIEW_TIMING_CORNERS) \
	  --out $(VIEW_TIMING)/compare.txt

# Time the fast corner from the slices' slow view, which must fail
views-timing-selftest: $(view_top_spefs) $(view_top_sdcs)
	@mkdir -p $(VIEW_TIMING)/selftest
	@test -f $(VIEW_FLAT)/flat_func_fast.points || { echo "views-timing-selftest: run views-timing first"; exit 1; }
	VIEW_MODE=func VIEW_CORNER=fast VIEW_REPORTS=$(VIEW_TIMING)/selftest VIEW_SDC=$(VIEW_TOP)/crs_top_func.sdc \
	  VIEW_SPEF=$(VIEW_TOP)/crs_top_fast.spef VIEW_SLICE_LIB=$(SLICE_BUILD)/views/crs_slice_slow.lib \
	  $(view_timing) -log $(VIEW_TIMING)/selftest/views_func_fast.log flow/top/views_timing.tcl > /dev/null
	@status=0; $(view_compare) --views $(VIEW_TIMING)/selftest --modes func --corners fast \
	  --out $(VIEW_TIMING)/selftest/compare.txt > $(VIEW_TIMING)/selftest/compare.log || status=$$?; \
	tail -4 $(VIEW_TIMING)/selftest/compare.log; \
	if [ $$status = 1 ]; then echo "views-timing-selftest: pass, the slow view at the fast corner was caught"; \
	else echo "views-timing-selftest: FAIL, the slow view at the fast corner gave exit $$status"; exit 1; fi

# The same views read by OpenROAD, as at the chip
# Its delay calculation is not the flow's, so its slack is recorded beside the flow's and not held to flat timing.
VIEW_READ := $(VIEWS_BUILD)/read
OPENROAD ?= openroad -threads 4 -no_splash -exit
view_read = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_SLICE_LEF=$(VIEW_SLICE_LEF) VIEW_NETLIST=$(TOP_BUILD)/final/crs_top.v \
	VIEW_MODE=func VIEW_SDC=$(VIEW_TOP)/crs_top_func.sdc $(OPENROAD)

views-read: $(view_top_spefs) $(view_top_sdcs)
	@mkdir -p $(VIEW_READ)
	rm -f $(VIEW_READ)/*.points
	@for corner in $(VIEW_TIMING_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_REPORTS=$(VIEW_READ) VIEW_SPEF=$(VIEW_TOP)/crs_top_$$corner.spef \
	    VIEW_SLICE_LIB=$(SLICE_BUILD)/views/crs_slice_$$corner.lib \
	    $(view_read) -log $(VIEW_READ)/views_func_$$corner.log flow/top/views_timing.tcl > /dev/null \
	    || { echo "views-read: func $$corner: FAIL, see $(VIEW_READ)/views_func_$$corner.log"; exit 1; }; \
	  grep '^views_timing' $(VIEW_READ)/views_func_$$corner.log; \
	done
	@for corner in $(VIEW_TIMING_CORNERS); do \
	  test -f $(VIEW_TIMING)/views_func_$$corner.points || { echo "views-read: run views-timing first"; exit 1; }; \
	done
	@for corner in $(VIEW_TIMING_CORNERS); do \
	  echo "views-read: func $$corner, OpenROAD against the flow's timer"; \
	  paste $(VIEW_READ)/views_func_$$corner.points $(VIEW_TIMING)/views_func_$$corner.points \
	    | awk '{ printf "  %-22s setup %8s %8s  hold %8s %8s\n", $$1, $$3, $$8, $$5, $$10 }'; \
	done | tee $(VIEW_READ)/read.txt

# Read a slice view cut in half, which must fail
views-read-selftest: $(view_top_spefs) $(view_top_sdcs)
	@mkdir -p $(VIEW_READ)/selftest
	head -c $$(( $$(stat -c %s $(SLICE_BUILD)/views/crs_slice_slow.lib) / 2 )) $(SLICE_BUILD)/views/crs_slice_slow.lib \
	  > $(VIEW_READ)/selftest/crs_slice_slow.lib
	@if VIEW_CORNER=slow VIEW_REPORTS=$(VIEW_READ)/selftest VIEW_SPEF=$(VIEW_TOP)/crs_top_slow.spef \
	  VIEW_SLICE_LIB=$(VIEW_READ)/selftest/crs_slice_slow.lib \
	  $(view_read) -log $(VIEW_READ)/selftest/views_func_slow.log flow/top/views_timing.tcl > /dev/null 2>&1; then \
	  echo "views-read-selftest: FAIL, the cut view was read"; exit 1; \
	else echo "views-read-selftest: pass, the cut view was refused"; fi
