# Top flow: synthesis, slice abstract, floorplan, placement, scan, trees, routing and sign-off

TOP_BUILD ?= build/flow_top
SLICE_BUILD ?= build/flow_slice
TOP_SOURCES ?= rtl/crs_pkg.sv $(sort $(filter-out rtl/crs_pkg.sv,$(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/crs_top.sdc
TOP_SDC_FILES := $(TOP_SDC) $(wildcard constraints/crs_top_*.sdc)
SLICE_SDC ?= constraints/crs_slice.sdc
SLICE_DB ?= $(SLICE_BUILD)/place/crs_slice.odb
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_LEF := $(PLATFORM_DIR)/lef

GATESYN ?= gatesyn
LAYPNR ?= laypnr -threads 4 -no_splash -exit
OPENROAD ?= openroad -threads 4 -no_splash -exit
PYTHON ?= python3

# The slice's timing models, characterised on sign-off's extraction of the routed slice at each corner
# They are handoff-slice-views of the slice's final database and of the sign-off run that holds its
# parasitics, and signoff/crs_top.common.toml's crs_slice macro reads the same folder, so the top's flow
# and its sign-off time the slice alike. Before the slice is routed the top takes an abstract of its placement.
SLICE_MODEL_DB ?= $(SLICE_BUILD)/final/crs_slice.odb
SLICE_MODEL_SIGNOFF ?= $(SLICE_SIGNOFF)
SLICE_MODELS ?= $(SLICE_BUILD)/models
ifneq ($(wildcard $(SLICE_MODEL_DB))$(filter command line,$(origin SLICE_LEF)),)
SLICE_LEF ?= $(SLICE_MODELS)/crs_slice.lef
SLICE_LIB ?= $(SLICE_MODELS)/crs_slice_slow.lib
else
SLICE_LEF ?= $(TOP_BUILD)/abstract/crs_slice.lef
SLICE_LIB ?= $(TOP_BUILD)/abstract/crs_slice_slow.lib
SLICE_ABSTRACT := $(TOP_BUILD)/abstract/crs_slice.lef
endif
SLICE_GDS ?= $(SLICE_BUILD)/final/crs_slice.gds

# Sign-off reads the slice from the same folders as the flow
top_signoff_vars = -D slice_models=$(SLICE_MODELS) -D slice_gds=$(SLICE_GDS) -D slice_report=$(SIGNOFF_OUT)/crs_slice/report.json

# The slice's chain segments, from its routed database once written
SLICE_CHAIN_DB ?= $(firstword $(wildcard $(SLICE_MODEL_DB)) $(SLICE_DB))
SLICE_CHAINS ?= $(TOP_BUILD)/abstract/crs_slice_chains.rpt

# The top's stages follow the slice's views through a checksum, so that the
# top never starts the slice's own rules
SLICE_VIEWS := $(SLICE_LEF) $(foreach corner,slow typ fast,$(subst _slow.lib,_$(corner).lib,$(SLICE_LIB)))
SLICE_SUM := $(TOP_BUILD)/abstract/slice_views.sum

top_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_CHAINS=$(SLICE_CHAINS)
top_logged = bash -o pipefail -c '$(1) 2>&1 | tee $(2)'

.PHONY: top-slice-models top-eco top-synth top-abstract top-floorplan top-place top-timing top-image top-check top-clean FORCE \
	top-scan top-cts top-route top-final top-gds top-signoff top-arrivals top-arrivals-selftest top-picture \
	top-scan-enable top-timing-final top-recover top-input-padding

top-synth: $(TOP_BUILD)/synth/crs_top.v
top-abstract: $(TOP_BUILD)/abstract/crs_slice.lef
top-floorplan: $(TOP_BUILD)/floorplan/crs_top.def
top-place: $(TOP_BUILD)/place/crs_top.def top-timing
top-timing: $(TOP_BUILD)/place/timing_func.rpt $(TOP_BUILD)/place/timing_capture.rpt
top-image: $(TOP_BUILD)/place/crs_top.png
top-check: $(TOP_BUILD)/scan/check_floorplan.log

# File list, rewritten only when the sources change
$(TOP_BUILD)/synth/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis, with the slices as black boxes
$(TOP_BUILD)/synth/crs_top.v: $(TOP_BUILD)/synth/files.f $(TOP_SOURCES) $(TOP_SDC_FILES) tools/synth.tcl
	$(call top_logged,$(GATESYN) tools/synth.tcl crs_top $< $(@D) crs_slice,$(@D)/synth.log)

# Slice abstract from its placement, one view a corner
$(TOP_BUILD)/abstract/crs_slice.lef $(TOP_BUILD)/abstract/crs_slice_slow.lib &: $(SLICE_DB) $(SLICE_SDC) flow/top/slice_abstract.tcl
	@mkdir -p $(TOP_BUILD)/abstract
	for corner in slow typ fast; do \
		PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DIR=$(TOP_BUILD)/abstract ABSTRACT_CORNER=$$corner SLICE_DB=$(SLICE_DB) \
			SLICE_SDC=$(SLICE_SDC) $(LAYPNR) -log $(TOP_BUILD)/abstract/abstract_$$corner.log flow/top/slice_abstract.tcl \
			|| exit 1; \
	done

# Checksum of the slice's views and database, rewritten only when they change
$(SLICE_SUM): FORCE $(or $(SLICE_ABSTRACT),$(SLICE_VIEWS))
	@mkdir -p $(@D)
	@md5sum $(SLICE_VIEWS) $(SLICE_CHAIN_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Slice models from the routed slice and its sign-off extraction, through the hand-off rules
slice_model_files := $(SLICE_MODELS)/crs_slice.lef $(foreach corner,slow typ fast,$(SLICE_MODELS)/crs_slice_$(corner).lib)
slice_model_spefs := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(SLICE_MODEL_SIGNOFF)/parasitics/$(corner).spef)
# The hand-off rules write the same files in a make of their own, which must not read this rule again
ifndef SLICE_MODELS_INNER
top-slice-models: $(slice_model_files)
$(slice_model_files) &: $(SLICE_MODEL_DB) $(slice_model_spefs) $(SLICE_SDC) flow/handoff/slice_views.tcl
	$(MAKE) --no-print-directory handoff-slice-views SLICE_MODELS_INNER=1 HANDOFF_SLICE_DB=$(SLICE_MODEL_DB) \
		HANDOFF_SLICE_SIGNOFF=$(SLICE_MODEL_SIGNOFF) HANDOFF_SLICE_VIEWS=$(SLICE_MODELS)
endif

# Slice chain segments, which the top's chains take one each
$(SLICE_CHAINS): $(SLICE_SUM) flow/top/slice_chains.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SLICE_DB=$(SLICE_CHAIN_DB) CHAIN_REPORT=$@.new \
		$(LAYPNR) -log $(TOP_BUILD)/abstract/slice_chains.log flow/top/slice_chains.tcl
	@mv $@.new $@

# Each stage reads the database of the one before and writes its own
top_floorplan_scripts := $(addprefix flow/top/,setup.tcl floorplan.tcl scan_swap.tcl pins.tcl pdn.tcl)
top_stage_scripts := flow/top/scenes.tcl flow/top/via_resistance.tcl

$(TOP_BUILD)/floorplan/crs_top.def: $(TOP_BUILD)/synth/crs_top.v $(SLICE_SUM) $(TOP_SDC_FILES) $(top_floorplan_scripts)
	@mkdir -p $(@D)
	$(top_env) TOP_NETLIST=$< $(LAYPNR) -log $(@D)/floorplan.log flow/top/floorplan.tcl

$(TOP_BUILD)/place/crs_top.def: $(TOP_BUILD)/floorplan/crs_top.def $(TOP_SDC_FILES) flow/top/setup.tcl flow/top/place.tcl \
  flow/top/via_resistance.tcl
	@mkdir -p $(@D)
	$(top_env) $(LAYPNR) -log $(@D)/place.log flow/top/place.tcl

# Scan chains, stitched by place
top-scan: $(TOP_BUILD)/scan/crs_top.def
$(TOP_BUILD)/scan/crs_top.def: $(TOP_BUILD)/place/crs_top.def $(SLICE_CHAINS) flow/top/setup.tcl flow/top/scan.tcl \
  flow/top/scan_stitch.tcl flow/spares.tcl flow/spare_sites.py
	@mkdir -p $(@D)
	$(top_env) $(LAYPNR) -log $(@D)/scan.log flow/top/scan.tcl

# Clock trees, then setup and hold at both corners in every mode
top-cts: $(TOP_BUILD)/cts/crs_top.def
$(TOP_BUILD)/cts/crs_top.def: $(TOP_BUILD)/scan/crs_top.def $(SLICE_SUM) $(TOP_SDC_FILES) $(top_stage_scripts) flow/top/cts.tcl
	@mkdir -p $(@D)
	$(top_env) STAGE_DB=$(TOP_BUILD)/scan/crs_top.odb $(LAYPNR) -log $(@D)/cts.log flow/top/cts.tcl

# Global route, antennas and detailed route
top-route: $(TOP_BUILD)/route/crs_top.def
$(TOP_BUILD)/route/crs_top.def: $(TOP_BUILD)/cts/crs_top.def $(TOP_SDC_FILES) $(top_stage_scripts) flow/top/route.tcl tools/hooks/routed_repair.tcl
	@mkdir -p $(@D)
	$(top_env) STAGE_DB=$(TOP_BUILD)/cts/crs_top.odb CLOCK_TREE_BUILT=1 ROUTED_REPAIR_HOOK=tools/hooks/routed_repair.tcl \
	  $(LAYPNR) -log $(@D)/route.log flow/top/route.tcl

# Fill, final database, netlist and timing
top-final: $(TOP_BUILD)/final/summary.rpt
# The final stage writes the DEF and the report together, so the GDS follows every new final layout
$(TOP_BUILD)/final/summary.rpt $(TOP_BUILD)/final/crs_top.def &: $(TOP_BUILD)/pad/crs_top.def $(TOP_SDC_FILES) $(top_stage_scripts) flow/top/final.tcl
	@mkdir -p $(@D)
	$(top_env) STAGE_DB=$(TOP_BUILD)/pad/crs_top.odb CLOCK_TREE_BUILT=1 $(LAYPNR) -log $(@D)/final.log flow/top/final.tcl

# Hold recovery in two rounds, each on sign-off's extraction of the layout before it, timed one mode
# and corner a session: the first takes out the hold cells that sign-off's slack can spare and pads the
# endpoints under the floor, the second pads what the first left under it
recover_spef = $(1)/signoff/parasitics/$(if $(filter fast,$(2)),fast_1p32V_m40C,$(if $(filter typ,$(2)),typ_1p20V_25C,slow_1p08V_125C)).spef
recover_tables = $(foreach mode,func shift capture,$(foreach corner,slow typ fast,$(1)/tables/slack_$(mode)_$(corner).txt))

define recover_round
$(2)/signoff/parasitics/fast_1p32V_m40C.spef: $(1)/crs_top.def
	@mkdir -p $(2)
	$$(SIGNOFF) run signoff/crs_top.toml --only parasitics -D layout=$(1) $$(top_signoff_vars) -j 4 --out $(2)/signoff \
		> $(2)/parasitics.log 2>&1 || { tail -5 $(2)/parasitics.log; exit 1; }
	@test -f $$(call recover_spef,$(2),slow) -a -f $$(call recover_spef,$(2),typ) -a -f $$@

$$(call recover_tables,$(2)): $(2)/tables/slack_%.txt: $(2)/signoff/parasitics/fast_1p32V_m40C.spef flow/top/hold_slack_table.tcl
	@mkdir -p $$(@D)
	$$(top_env) STAGE_DB=$(1)/crs_top.odb TABLE_MODE=$$(word 1,$$(subst _, ,$$*)) TABLE_CORNER=$$(word 2,$$(subst _, ,$$*)) \
		TABLE_SPEF=$$(call recover_spef,$(2),$$(word 2,$$(subst _, ,$$*))) TABLE_HOLD_FLOOR=0.12 TABLE_OUT=$$@.new \
		laypnr -threads 1 -no_splash -exit -log $$(@D)/slack_$$*.log flow/top/hold_slack_table.tcl > /dev/null
	@mv $$@.new $$@

$(2)/crs_top.def: $$(call recover_tables,$(2)) $$(TOP_SDC_FILES) $$(top_stage_scripts) flow/top/hold_recovery.tcl
	$$(top_env) STAGE_DB=$(1)/crs_top.odb CLOCK_TREE_BUILT=1 TABLE_DIR=$(2)/tables RECOVER_STEP=$(3) RECOVER_OUT=$(2) \
		$$(LAYPNR) -log $(2)/recover.log flow/top/hold_recovery.tcl
endef

top-recover: $(TOP_BUILD)/pad/crs_top.def
$(eval $(call recover_round,$(TOP_BUILD)/eco,$(TOP_BUILD)/recover,remove))
$(eval $(call recover_round,$(TOP_BUILD)/recover,$(TOP_BUILD)/pad,pad))

# Hold slack and padding of the code-load and epoch inputs in each mode and corner, on a sign-off run's
# extraction of the final layout
PADDING_DIR ?= $(TOP_BUILD)/padding
PADDING_SPEFS ?= $(SIGNOFF_OUT)/crs_top/parasitics
top-input-padding: $(TOP_BUILD)/final/summary.rpt flow/top/hold_slack_table.tcl
	@mkdir -p $(PADDING_DIR)
	@for mode in func shift capture; do for corner in slow typ fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C;; typ) spef=typ_1p20V_25C;; fast) spef=fast_1p32V_m40C;; esac; \
	  $(top_env) STAGE_DB=$(TOP_BUILD)/final/crs_top.odb TABLE_MODE=$$mode TABLE_CORNER=$$corner \
	    TABLE_SPEF=$(PADDING_SPEFS)/$$spef.spef TABLE_HOLD_FLOOR=0.05 \
	    TABLE_OUT=$(PADDING_DIR)/cells_$${mode}_$$corner.txt TABLE_INPUTS=$(PADDING_DIR)/inputs_$${mode}_$$corner.txt \
	    laypnr -threads 1 -no_splash -exit -log $(PADDING_DIR)/inputs_$${mode}_$$corner.log flow/top/hold_slack_table.tcl \
	    > /dev/null || exit 1; \
	  awk -v mode=$$mode -v corner=$$corner '{ n++; if (n == 1 || $$2 < worst) { worst = $$2; at = $$1 } \
	    padding += $$3; if ($$3 > most) most = $$3 } \
	    END { printf "input padding: %-7s %-4s worst hold %7.3f ns at %-14s padding mean %.3f ns, most %.3f ns, %d inputs\n", \
	    mode, corner, worst, at, padding / n, most, n }' $(PADDING_DIR)/inputs_$${mode}_$$corner.txt; \
	done; done

# ECO on the routed layout: limits with sign-off's margin, the last hold misses, new routes
top-eco: $(TOP_BUILD)/eco/crs_top.def
$(TOP_BUILD)/eco/crs_top.def: $(TOP_BUILD)/route/crs_top.def $(TOP_SDC_FILES) $(top_stage_scripts) flow/top/eco.tcl
	@mkdir -p $(@D)
	$(top_env) STAGE_DB=$(TOP_BUILD)/route/crs_top.odb CLOCK_TREE_BUILT=1 $(LAYPNR) -log $(@D)/eco.log flow/top/eco.tcl

# Layout, merged with the slice's, the kit's cells and the queue macro
top-gds: $(TOP_BUILD)/final/crs_top.gds
$(TOP_BUILD)/final/crs_top.gds: $(TOP_BUILD)/final/crs_top.def $(SLICE_SUM) flow/top/gds.py
	$(call top_logged,PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen klayout -zz -r flow/top/gds.py \
		-rd def_file=$(TOP_BUILD)/final/crs_top.def -rd slice_lef=$(SLICE_LEF) -rd slice_gds=$(SLICE_GDS) \
		-rd out=$@.new,$(TOP_BUILD)/final/gds.log)
	@mv $@.new $@

# Stagger gaps at the fast corner and latch windows at the slow one, on the
# wires that sign-off extracts (minimum RC fast, maximum RC slow), so they
# follow the whole runs; the slice's inner latency comes from a view of its
# own written on the same wires
ARRIVAL_DIR := $(TOP_BUILD)/arrivals
ARRIVAL_TOP_SPEFS ?= $(SIGNOFF_OUT)/crs_top/parasitics
ARRIVAL_SLICE_SPEFS ?= $(SIGNOFF_OUT)/crs_slice/parasitics
arrival_spef = $(if $(filter fast,$(1)),fast_1p32V_m40C,slow_1p08V_125C).spef
SLICE_VIEW_SDCS ?= $(SLICE_BUILD)/views
slice_latency_view = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(SLICE_BUILD) VIEW_CORNER=$(1) \
	SLICE_DB=$(SLICE_MODEL_DB) VIEW_SDC=$(SLICE_VIEW_SDCS)/crs_slice_views_$(1).sdc \
	VIEW_SPEF=$(ARRIVAL_SLICE_SPEFS)/$(call arrival_spef,$(1)) VIEW_OUT=$(ARRIVAL_DIR)/crs_slice_$(1).lib \
	$(LAYPNR) -log $(ARRIVAL_DIR)/slice_latency_$(1).log flow/top/slice_latency_view.tcl > /dev/null
top_arrivals = $(top_env) STAGE_DB=$(TOP_BUILD)/final/crs_top.odb ARRIVAL_CORNER=$(1) \
	ARRIVAL_SPEF=$(or $(3),$(ARRIVAL_TOP_SPEFS))/$(call arrival_spef,$(1)) SLICE_LATENCY_LIB=$(ARRIVAL_DIR)/crs_slice_$(1).lib \
	ARRIVAL_REPORT=$(ARRIVAL_DIR)/$(2).rpt $(LAYPNR) -log $(ARRIVAL_DIR)/$(2).log flow/top/stagger_arrivals.tcl > /dev/null

top-arrivals: $(TOP_BUILD)/final/summary.rpt flow/top/stagger_arrivals.tcl flow/top/slice_latency_view.tcl
	@mkdir -p $(ARRIVAL_DIR)
	@rm -f $(ARRIVAL_DIR)/*.rpt
	$(call slice_latency_view,fast)
	$(call slice_latency_view,slow)
	@status=0; \
	$(call top_arrivals,slow,stagger_slow) || status=1; \
	cat $(ARRIVAL_DIR)/stagger_slow.rpt; grep '^stagger arrivals: \(FAIL\|pass\)' $(ARRIVAL_DIR)/stagger_slow.log; \
	$(call top_arrivals,fast,stagger_fast) || status=1; \
	cat $(ARRIVAL_DIR)/stagger_fast.rpt; grep '^stagger arrivals: \(FAIL\|pass\)' $(ARRIVAL_DIR)/stagger_fast.log; \
	exit $$status

# A bound above one delay step and a missing input must both fail
top-arrivals-selftest: $(TOP_BUILD)/final/summary.rpt flow/top/stagger_arrivals.tcl
	@mkdir -p $(ARRIVAL_DIR)/selftest
	@if LEAST_SEPARATION=2.0 $(call top_arrivals,fast,selftest/raised); then \
		echo "stagger arrivals: self-test FAIL, 2.0 ns passed"; exit 1; \
	else \
		grep '^stagger arrivals: FAIL' $(ARRIVAL_DIR)/selftest/raised.log; \
		echo "stagger arrivals: self-test pass, 2.0 ns was refused"; \
	fi
	@if $(call top_arrivals,fast,selftest/missing,$(ARRIVAL_DIR)/selftest/none); then \
		echo "stagger arrivals: self-test FAIL, a missing extraction passed"; exit 1; \
	else \
		grep 'is missing' $(ARRIVAL_DIR)/selftest/missing.log; \
		echo "stagger arrivals: self-test pass, the missing extraction was refused"; \
	fi

# Every scan flip-flop's and slice's scan enable follows scan_en in the final
# layout, which is what makes the functional paths between groups dead in
# shift; the same check with one enable tied low must fail
top_scan_enable = $(top_env) STAGE_DB=$(TOP_BUILD)/final/crs_top.odb SPARES_USED=$(SPARES_USED_TOP) $(LAYPNR)

top-scan-enable: $(TOP_BUILD)/final/summary.rpt flow/top/scan_enable_check.tcl
	$(top_scan_enable) -log $(TOP_BUILD)/final/scan_enable.log flow/top/scan_enable_check.tcl
	@if BREAK_SCAN_ENABLE=1 $(top_scan_enable) -log $(TOP_BUILD)/final/scan_enable_broken.log \
		flow/top/scan_enable_check.tcl > /dev/null 2>&1; then \
		echo "scan enable: self-test FAIL, a tied enable passed"; exit 1; \
	else \
		echo "scan enable: self-test pass, the tied enable was caught"; \
	fi

# Picture of the routed top
top-picture: $(TOP_BUILD)/final/crs_top.png
$(TOP_BUILD)/final/crs_top.png: $(TOP_BUILD)/final/crs_top.def flow/top/image.tcl
	$(top_env) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -log $(TOP_BUILD)/final/image.log flow/top/image.tcl

# Sign-off of the routed top, whole; it waits for the slice's whole run
top-signoff: $(TOP_BUILD)/final/crs_top.gds
	@test -f $(SIGNOFF_OUT)/crs_slice/report.json || { echo "top.mk: run the slice's sign-off first"; exit 1; }
	$(SIGNOFF) run signoff/crs_top.toml $(top_signoff_vars) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/crs_top

# Worst setup and hold of the top's endpoint classes (queue, load path, dispatcher, epoch, output, ring, BIST),
# in func and capture at each corner, on the top's whole run's extraction (shift leaves the functional data
# pins untimed); a report, not a check
CLASS_DIR ?= $(TOP_BUILD)/classes
.PHONY: top-class-slack
top-class-slack: $(TOP_BUILD)/final/crs_top.odb flow/top/class_slack.tcl
	@mkdir -p $(CLASS_DIR)
	@for mode in func capture; do for corner in slow typ fast; do \
	  $(top_env) SIGNOFF_MODE=$$mode CLASS_CORNER=$$corner CLASS_DB=$(TOP_BUILD)/final/crs_top.odb \
	    CLASS_SPEFS=$(SIGNOFF_OUT)/crs_top/parasitics CLASS_OUT=$(CLASS_DIR)/$${mode}_$$corner.txt \
	    $(LAYPNR) -log $(CLASS_DIR)/$${mode}_$$corner.log flow/top/class_slack.tcl > /dev/null || exit 1; \
	  echo "top-class-slack: $$mode $$corner"; cat $(CLASS_DIR)/$${mode}_$$corner.txt; \
	done; done

# The kit's extra DRC rules on the top's final GDS, in a run of its own beside the others (about 105 minutes,
# the maximum rule set on one core); the slices stand as black boxes, each checked with the extra rules in
# its own whole run
.PHONY: top-extra-drc slice-extra-drc
top-extra-drc: $(TOP_BUILD)/final/crs_top.gds
	@test -f $(SIGNOFF_OUT)/crs_slice/report.json || { echo "top.mk: run the slice's sign-off first"; exit 1; }
	$(SIGNOFF) run signoff/crs_top_extra.toml $(top_signoff_vars) --only drc -j 2 --out $(SIGNOFF_OUT)/crs_top_extra

# The same rules on the slice's final GDS: a run without the release bars keeps them (about 50 minutes)
slice-extra-drc: $(SLICE_BUILD)/final/crs_slice.gds
	$(SIGNOFF) run signoff/crs_slice.toml --only drc -j 2 --out $(SIGNOFF_OUT)/crs_slice_extra

$(TOP_BUILD)/place/timing_%.rpt: $(TOP_BUILD)/place/crs_top.def flow/top/timing.tcl
	$(top_env) SIGNOFF_MODE=$* $(LAYPNR) -log $(TOP_BUILD)/place/timing_$*.log flow/top/timing.tcl
	@mv $(TOP_BUILD)/place/timing_$*_slow.rpt $@

# Final timing, a session for each mode and corner
top_timing_final := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(TOP_BUILD)/final/timing_$(mode)_$(corner).rpt))
top-timing-final: $(top_timing_final)
$(TOP_BUILD)/final/timing_%.rpt: $(TOP_BUILD)/final/summary.rpt flow/top/timing.tcl
	$(top_env) TIMING_STAGE=final SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
		$(LAYPNR) -log $(TOP_BUILD)/final/timing_$*.log flow/top/timing.tcl

$(TOP_BUILD)/place/crs_top.png: $(TOP_BUILD)/place/crs_top.def
	$(top_env) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -log $(TOP_BUILD)/place/image.log flow/top/image.tcl

# Floorplan and scan targets, and one turned macro that must fail them
# The check reads the stitched placement, since the flip-flops are scan twins
# from the floorplan on and the chains need their report.
top_check = $(PYTHON) scripts/check_floorplan.py $< --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	--lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --lef $(SLICE_LEF) \
	--settings flow/top/place.tcl --halo 15 3.78 --chains $(TOP_BUILD)/scan/chains.rpt

$(TOP_BUILD)/scan/check_floorplan.log: $(TOP_BUILD)/scan/crs_top.def scripts/check_floorplan.py
	$(call top_logged,( $(top_check) && $(top_check) --self-test ),$@.new)
	@mv $@.new $@

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/abstract $(TOP_BUILD)/floorplan $(TOP_BUILD)/place $(TOP_BUILD)/scan \
		$(TOP_BUILD)/cts $(TOP_BUILD)/route $(TOP_BUILD)/eco $(TOP_BUILD)/recover $(TOP_BUILD)/pad $(TOP_BUILD)/final \
		$(TOP_BUILD)/arrivals
