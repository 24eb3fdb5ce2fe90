# Hand-off views on sign-off's extraction, and their check

# Inputs: each level's final database and the sign-off out folder that holds its extraction
HANDOFF_SLICE_DB ?= build/flow_slice/final/crs_slice.odb
HANDOFF_SLICE_SIGNOFF ?= build/signoff/crs_slice
HANDOFF_TOP_DB ?= build/flow_top/final/crs_top.odb
HANDOFF_TOP_SIGNOFF ?= build/signoff/crs_top
HANDOFF_SLICE_NETLIST ?= $(dir $(HANDOFF_SLICE_DB))crs_slice.v
HANDOFF_SLICE_GDS ?= $(dir $(HANDOFF_SLICE_DB))crs_slice.gds
HANDOFF_TOP_NETLIST ?= $(dir $(HANDOFF_TOP_DB))crs_top.v
HANDOFF_TOP_GDS ?= $(dir $(HANDOFF_TOP_DB))crs_top.gds
HANDOFF_SLICE_SDC ?= constraints/crs_slice.sdc
HANDOFF_TOP_SDC ?= constraints/crs_top.sdc
HANDOFF_TOP_SDC_FILES ?= $(HANDOFF_TOP_SDC) constraints/crs_top_stagger.sdc

# Outputs
HANDOFF_OUT ?= build/release20
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_OUT)/views/crs_slice
HANDOFF_TOP_VIEWS ?= $(HANDOFF_OUT)/views/crs_top
HANDOFF_CHECKS ?= $(HANDOFF_OUT)/views/checks
HANDOFF_DIR ?= $(HANDOFF_OUT)/handoff

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYPNR ?= laypnr -threads 4 -no_splash -exit
PYTHON ?= python3

HANDOFF_CORNERS := slow typ fast
HANDOFF_SLICE_MODES := func shift capture
handoff_suffix = $(if $(filter fast,$(1)),fast_1p32V_m40C,$(if $(filter typ,$(1)),typ_1p20V_25C,slow_1p08V_125C))

handoff_slice_libs := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/crs_slice_$(corner).lib)
handoff_slice_spefs := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/crs_slice_$(corner).spef)
handoff_slice_sdcs := $(foreach mode,$(HANDOFF_SLICE_MODES),$(HANDOFF_SLICE_VIEWS)/crs_slice_$(mode).sdc)
handoff_slice_env = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DB=$(HANDOFF_SLICE_DB) HANDOFF_SDC=$(HANDOFF_SLICE_SDC) \
	HANDOFF_VIEWS=$(HANDOFF_SLICE_VIEWS)

.PHONY: handoff handoff-slice-views handoff-top-views handoff-check handoff-check-selftest

handoff-slice-views: $(HANDOFF_SLICE_VIEWS)/crs_slice.lef $(handoff_slice_libs) $(handoff_slice_spefs) $(handoff_slice_sdcs)

# Copy sign-off's extraction of each corner
define handoff_spef_rules
$(HANDOFF_SLICE_VIEWS)/crs_slice_$(1).spef: $(HANDOFF_SLICE_SIGNOFF)/parasitics/$(call handoff_suffix,$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_TOP_VIEWS)/crs_top_$(1).spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_suffix,$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rules,$(corner))))

# Slice abstract and timing models, one corner a session
$(handoff_slice_libs): $(HANDOFF_SLICE_VIEWS)/crs_slice_%.lib: $(HANDOFF_SLICE_VIEWS)/crs_slice_%.spef $(HANDOFF_SLICE_DB) \
	$(HANDOFF_SLICE_SDC) flow/handoff/slice_views.tcl
	$(handoff_slice_env) HANDOFF_CORNER=$* $(LAYPNR) -log $(@D)/views_$*.log flow/handoff/slice_views.tcl > /dev/null
	@grep '^slice views' $(@D)/views_$*.log

$(HANDOFF_SLICE_VIEWS)/crs_slice.lef: $(HANDOFF_SLICE_VIEWS)/crs_slice_slow.lib
	@test -f $@ || { echo "handoff.mk: $@ was not written with $<"; exit 1; }
	@touch $@

# Slice constraints of each mode, with every corner on its own extraction
$(handoff_slice_sdcs): $(HANDOFF_SLICE_VIEWS)/crs_slice_%.sdc: $(handoff_slice_spefs) $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_SDC) \
	flow/handoff/slice_mode_sdc.tcl
	$(handoff_slice_env) HANDOFF_MODE=$* $(LAYPNR) -log $(@D)/mode_sdc_$*.log flow/handoff/slice_mode_sdc.tcl > /dev/null
	@grep '^slice mode sdc' $(@D)/mode_sdc_$*.log

# Top abstract and timing models: each mode that the chip times the block in, one corner a session
HANDOFF_TOP_MODES := func shift
HANDOFF_TOP_SDC_MODES := func shift capture
handoff_top_libs := $(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/crs_top_$(mode)_$(corner).lib))
handoff_top_spefs := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/crs_top_$(corner).spef)
handoff_top_sdcs := $(foreach mode,$(HANDOFF_TOP_SDC_MODES),$(HANDOFF_TOP_VIEWS)/crs_top_$(mode).sdc)
handoff_top_env = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SDC=$(HANDOFF_TOP_SDC) \
	HANDOFF_VIEWS=$(HANDOFF_TOP_VIEWS) HANDOFF_SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS)

handoff-top-views: $(HANDOFF_TOP_VIEWS)/crs_top.lef $(handoff_top_libs) $(handoff_top_spefs) $(handoff_top_sdcs)

$(handoff_top_libs): $(HANDOFF_TOP_VIEWS)/crs_top_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SDC_FILES) $(handoff_top_spefs) \
	$(handoff_slice_libs) $(HANDOFF_SLICE_VIEWS)/crs_slice.lef flow/handoff/top_views.tcl
	@mkdir -p $(@D)
	$(handoff_top_env) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(LAYPNR) -log $(@D)/views_$*.log flow/handoff/top_views.tcl > /dev/null
	@grep '^top views' $(@D)/views_$*.log

$(HANDOFF_TOP_VIEWS)/crs_top.lef: $(HANDOFF_TOP_VIEWS)/crs_top_func_slow.lib
	@test -f $@ || { echo "handoff.mk: $@ was not written with $<"; exit 1; }
	@touch $@

# Top constraints of each mode, with every corner on its own extraction and slice models
$(handoff_top_sdcs): $(HANDOFF_TOP_VIEWS)/crs_top_%.sdc: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SDC_FILES) $(handoff_top_spefs) \
	$(handoff_slice_libs) $(HANDOFF_SLICE_VIEWS)/crs_slice.lef flow/handoff/top_mode_sdc.tcl
	@mkdir -p $(@D)
	$(handoff_top_env) HANDOFF_MODE=$* $(LAYPNR) -log $(@D)/mode_sdc_$*.log flow/handoff/top_mode_sdc.tcl > /dev/null
	@grep '^top mode sdc' $(@D)/mode_sdc_$*.log

# Models against flat timing of the block
# Both sides read the same sign-off extraction and the top's constraints in each mode, with every port budget
# counted from the clock's edge at the block's pin. The flat run is the reference and its slack is not judged;
# a run that does not finish still fails. Bound: a model may be at most 10 ps optimistic, and its pessimism is
# reported.
HANDOFF_BOUND ?= 0.010
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_SLICE_CHECK_MODES := func shift capture
handoff_libs_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
handoff_libs_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
handoff_flat_dir := $(HANDOFF_CHECKS)/flat
handoff_chip_dir := $(HANDOFF_CHECKS)/chip
handoff_slices_dir := $(HANDOFF_CHECKS)/slices
handoff_views = $(HANDOFF_SLICE_VIEWS)/crs_slice.lef $(handoff_slice_libs) $(handoff_slice_spefs) \
	$(HANDOFF_TOP_VIEWS)/crs_top.lef $(handoff_top_libs) $(handoff_top_spefs) $(handoff_top_sdcs)
handoff_flat_env = FLAT_DIR=$(handoff_flat_dir)/netlists FLAT_INSTANCES="u_slice0 u_slice1 u_slice2 u_slice3" \
	FLAT_REPORTS=$(handoff_flat_dir) FLAT_SDC=flow/handoff/pin_budgets.sdc FLAT_POINTS=flow/handoff/flat_points.tcl \
	FLAT_PROPAGATE=1 FLAT_UNJUDGED=1
handoff_slices_env = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_SLICE_LEF=$(HANDOFF_SLICE_VIEWS)/crs_slice.lef \
	VIEW_NETLIST=$(HANDOFF_TOP_NETLIST) VIEW_SDC=flow/handoff/pin_budgets.sdc
handoff_chip_env = PLATFORM_DIR=$(PLATFORM_DIR) CHIP_LEF=$(HANDOFF_TOP_VIEWS)/crs_top.lef \
	CHIP_NETLIST=$(handoff_chip_dir)/crs_chip.v
handoff_compare = $(PYTHON) scripts/handoff_check.py compare --bound $(HANDOFF_BOUND) --flat $(handoff_flat_dir) \
	--corners $(HANDOFF_CHECK_CORNERS)
handoff_compare_top = $(handoff_compare) --name "top models" --model-prefix chip --suffix ports --modes $(HANDOFF_TOP_MODES)
handoff_compare_slices = $(handoff_compare) --name "slice models" --model-prefix views --suffix points \
	--modes $(HANDOFF_SLICE_CHECK_MODES)

handoff-check: $(handoff_views)
	@mkdir -p $(handoff_flat_dir)/netlists $(handoff_chip_dir) $(handoff_slices_dir)
	@for netlist in $(HANDOFF_SLICE_NETLIST) $(HANDOFF_TOP_NETLIST); do \
	  test -f $$netlist || { echo "handoff-check: FAIL, $$netlist is missing"; exit 1; }; \
	  ln -sf $$(realpath $$netlist) $(handoff_flat_dir)/netlists/; \
	done
	$(PYTHON) scripts/handoff_check.py wrapper --netlist $(HANDOFF_TOP_NETLIST) --out $(handoff_chip_dir)/crs_chip.v
	@for mode in $(HANDOFF_TOP_MODES); do \
	  $(PYTHON) scripts/handoff_check.py chip-sdc --sdc $(HANDOFF_TOP_VIEWS)/crs_top_$$mode.sdc \
	    --out $(handoff_chip_dir)/crs_chip_$$mode.sdc || exit 1; \
	done
	@status=0; for corner in $(HANDOFF_CHECK_CORNERS); do for mode in $(HANDOFF_SLICE_CHECK_MODES); do \
	  echo "handoff-check: $$mode $$corner flat"; \
	  libs="$(handoff_libs_slow)"; [ $$corner = fast ] && libs="$(handoff_libs_fast)"; \
	  $(handoff_flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_SLICE_SPEF=$(HANDOFF_SLICE_VIEWS)/crs_slice_$$corner.spef FLAT_TOP_SPEF=$(HANDOFF_TOP_VIEWS)/crs_top_$$corner.spef \
	    $(LAYPNR) -log $(handoff_flat_dir)/flat_$${mode}_$$corner.log scripts/flat_timing.tcl > /dev/null || status=1; \
	  grep '^flat_timing: .*WNS' $(handoff_flat_dir)/flat_$${mode}_$$corner.log; \
	  echo "handoff-check: $$mode $$corner, top from the slice models"; \
	  $(handoff_slices_env) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_REPORTS=$(handoff_slices_dir) \
	    VIEW_SPEF=$(HANDOFF_TOP_VIEWS)/crs_top_$$corner.spef VIEW_SLICE_LIB=$(HANDOFF_SLICE_VIEWS)/crs_slice_$$corner.lib \
	    $(LAYPNR) -log $(handoff_slices_dir)/views_$${mode}_$$corner.log flow/top/views_timing.tcl > /dev/null || status=1; \
	  grep '^views_timing: .*WNS' $(handoff_slices_dir)/views_$${mode}_$$corner.log; \
	done; done; \
	for corner in $(HANDOFF_CHECK_CORNERS); do for mode in $(HANDOFF_TOP_MODES); do \
	  echo "handoff-check: $$mode $$corner, block from its model"; \
	  $(handoff_chip_env) CHIP_MODE=$$mode CHIP_CORNER=$$corner CHIP_REPORTS=$(handoff_chip_dir) \
	    CHIP_SDC=$(handoff_chip_dir)/crs_chip_$$mode.sdc CHIP_LIB=$(HANDOFF_TOP_VIEWS)/crs_top_$${mode}_$$corner.lib \
	    $(LAYPNR) -log $(handoff_chip_dir)/chip_$${mode}_$$corner.log flow/handoff/chip_timing.tcl > /dev/null || status=1; \
	  grep '^chip timing: wrote' $(handoff_chip_dir)/chip_$${mode}_$$corner.log; \
	done; done; \
	[ $$status = 0 ] || { echo "handoff-check: FAIL, a timing run did not finish"; exit 1; }
	@status=0; \
	$(handoff_compare_slices) --model $(handoff_slices_dir) --out $(HANDOFF_CHECKS)/slice_models.txt > $(HANDOFF_CHECKS)/slice_models.log \
	  || status=1; \
	sed -n '/^slice models: model minus/,$$p' $(HANDOFF_CHECKS)/slice_models.log; \
	$(handoff_compare_top) --model $(handoff_chip_dir) --out $(HANDOFF_CHECKS)/top_models.txt > $(HANDOFF_CHECKS)/top_models.log \
	  || status=1; \
	sed -n '/^top models: model minus/,$$p' $(HANDOFF_CHECKS)/top_models.log; \
	[ $$status = 0 ] && echo "handoff-check: pass, tables in $(HANDOFF_CHECKS)" || { echo "handoff-check: FAIL"; exit 1; }

# Judge one self-test run, which passes only on the check's own failure
handoff_selftest_compare = status=0; log=$(HANDOFF_CHECKS)/selftest/$(2).log; \
	$(1) --modes func --corners slow --model $(HANDOFF_CHECKS)/selftest/$(2) --out $(HANDOFF_CHECKS)/selftest/$(2).txt \
	  > $$log || status=$$?; \
	grep -m1 -A3 ': FAIL,' $$log; \
	if [ $$status = 1 ] && grep -q 'FAIL, model optimistic' $$log; then \
	  echo "handoff-check-selftest: $(3) pass, the fast models at the slow corner were caught"; \
	else echo "handoff-check-selftest: $(3) FAIL, the fast models at the slow corner gave exit $$status"; exit 1; fi

# Time each level at the slow corner from its fast models, which must fail as optimistic
handoff-check-selftest: $(handoff_views)
	@mkdir -p $(HANDOFF_CHECKS)/selftest/chip $(HANDOFF_CHECKS)/selftest/slices
	@for points in flat_func_slow.points flat_func_slow.ports; do \
	  test -f $(handoff_flat_dir)/$$points || { echo "handoff-check-selftest: run handoff-check first"; exit 1; }; \
	done
	$(handoff_chip_env) CHIP_MODE=func CHIP_CORNER=slow CHIP_REPORTS=$(HANDOFF_CHECKS)/selftest/chip \
	  CHIP_SDC=$(handoff_chip_dir)/crs_chip_func.sdc CHIP_LIB=$(HANDOFF_TOP_VIEWS)/crs_top_func_fast.lib \
	  $(LAYPNR) -log $(HANDOFF_CHECKS)/selftest/chip/chip_func_slow.log flow/handoff/chip_timing.tcl > /dev/null
	$(handoff_slices_env) VIEW_MODE=func VIEW_CORNER=slow VIEW_REPORTS=$(HANDOFF_CHECKS)/selftest/slices \
	  VIEW_SPEF=$(HANDOFF_TOP_VIEWS)/crs_top_slow.spef VIEW_SLICE_LIB=$(HANDOFF_SLICE_VIEWS)/crs_slice_fast.lib \
	  $(LAYPNR) -log $(HANDOFF_CHECKS)/selftest/slices/views_func_slow.log flow/top/views_timing.tcl > /dev/null
	@$(call handoff_selftest_compare,$(handoff_compare_top),chip,top models)
	@$(call handoff_selftest_compare,$(handoff_compare_slices),slices,slice models)

# Collect both levels' hand-off files once the models pass their check
handoff_files = $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_NETLIST) $(HANDOFF_SLICE_VIEWS)/crs_slice.lef $(handoff_slice_libs) \
	$(handoff_slice_spefs) $(handoff_slice_sdcs) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_VIEWS)/crs_top.lef \
	$(handoff_top_libs) $(handoff_top_spefs) $(handoff_top_sdcs)

handoff: handoff-check $(handoff_slice_sdcs)
	@mkdir -p $(HANDOFF_DIR)
	cp $(handoff_files) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(handoff_files)) > SHA256SUMS
	@echo "handoff: $(words $(handoff_files)) files in $(HANDOFF_DIR)"

# Copy the small views of both levels into views/release20/, for chip integration
# The SPEF, the GDS and the netlists stay in the build's hand-off folder.
HANDOFF_COMMITTED := views/release20
HANDOFF_COMMIT_FILES := crs_slice.lef crs_slice_slow.lib crs_slice_typ.lib crs_slice_fast.lib crs_slice_func.sdc \
	crs_slice_shift.sdc crs_slice_capture.sdc crs_top.lef $(foreach mode,func shift,$(foreach corner,slow typ fast,crs_top_$(mode)_$(corner).lib)) \
	crs_top_func.sdc crs_top_shift.sdc crs_top_capture.sdc
.PHONY: handoff-commit

handoff-commit:
	@for view in $(HANDOFF_COMMIT_FILES); do \
	  test -f $(HANDOFF_DIR)/$$view || { echo "handoff-commit: $(HANDOFF_DIR)/$$view is missing; run make handoff"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_COMMITTED)/crs_slice $(HANDOFF_COMMITTED)/crs_top
	@for view in $(HANDOFF_COMMIT_FILES); do \
	  case $$view in crs_slice*) level=crs_slice;; *) level=crs_top;; esac; \
	  cp $(HANDOFF_DIR)/$$view $(HANDOFF_COMMITTED)/$$level/; echo "handoff-commit: $(HANDOFF_COMMITTED)/$$level/$$view"; \
	done
