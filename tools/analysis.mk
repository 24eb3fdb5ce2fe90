# Project checks beyond sign-off: IR drop in both modes, flat timing, hold buffers, outline

SLICE_BUILD ?= build/flow_slice
TOP_BUILD ?= build/flow_top
ANALYSIS ?= build/analysis
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYPNR ?= laypnr -threads 3 -no_splash -exit
PYTHON ?= python3

# Each check reads the latest database of a level
analysis_stages := final route grt cts scan place
analysis_stage = $(firstword $(foreach stage,$(analysis_stages),$(if $(wildcard $(1)/$(stage)/$(2).odb),$(stage))))
ANALYSIS_SLICE_STAGE := $(call analysis_stage,$(SLICE_BUILD),crs_slice)
ANALYSIS_TOP_STAGE := $(call analysis_stage,$(TOP_BUILD),crs_top)
ANALYSIS_SLICE_ODB := $(SLICE_BUILD)/$(ANALYSIS_SLICE_STAGE)/crs_slice.odb
ANALYSIS_SLICE_DEF := $(SLICE_BUILD)/$(ANALYSIS_SLICE_STAGE)/crs_slice.def
ANALYSIS_TOP_ODB := $(TOP_BUILD)/$(ANALYSIS_TOP_STAGE)/crs_top.odb
ANALYSIS_TOP_DEF := $(TOP_BUILD)/$(ANALYSIS_TOP_STAGE)/crs_top.def

# The slice's own views once written, else the abstract of its placement
ifneq ($(wildcard $(SLICE_BUILD)/views/crs_slice.lef),)
ANALYSIS_SLICE_LEF := $(SLICE_BUILD)/views/crs_slice.lef
ANALYSIS_SLICE_LIB := $(firstword $(wildcard $(SLICE_BUILD)/views/crs_slice_typ.lib $(SLICE_BUILD)/views/crs_slice_slow.lib))
else
ANALYSIS_SLICE_LEF := $(TOP_BUILD)/abstract/crs_slice.lef
ANALYSIS_SLICE_LIB := $(TOP_BUILD)/abstract/crs_slice_slow.lib
endif

ANALYSIS_BANK := RM_IHPSG13_1P_512x32_c2_bm_bist
ANALYSIS_QUEUE := RM_IHPSG13_1P_256x64_c2_bm_bist
ANALYSIS_BANK_LEF := $(SRAM_DIR)/lef/$(ANALYSIS_BANK).lef
ANALYSIS_QUEUE_LEF := $(PLATFORM_DIR)/lef/$(ANALYSIS_QUEUE).lef
ANALYSIS_SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3

analysis_logged = bash -o pipefail -c '$(1) 2>&1 | tee $(2)'

.PHONY: ir-drop ir-drop-slice ir-drop-top ir-drop-selftest flat-timing flat-timing-selftest \
	hold-area hold-area-selftest outline-check outline-check-selftest analysis analysis-selftest analysis-clean \
	flat-timing-signoff flat-timing-signoff-selftest

analysis: ir-drop flat-timing hold-area outline-check
analysis-selftest: ir-drop-selftest flat-timing-selftest hold-area-selftest outline-check-selftest

# IR drop
# Limits are the specification's shares of the 2% drop, as a percentage of 1.2 V.
IR_SLICE_LIMIT ?= 0.8
IR_TOP_LIMIT ?= 1.2
IR_FUNC_ACTIVITY ?= 0.2
# The sustained workload replaces the default functional activity: first the
# power of each instance from a sign-off run on the same database, else a VCD
# or SAIF of the workload with the scope of each level in it.
SIGNOFF_OUT ?= build/signoff
IR_SLICE_POWER_TABLE ?= $(wildcard $(SIGNOFF_OUT)/crs_slice/power/instances.tsv)
IR_TOP_POWER_TABLE ?= $(wildcard $(SIGNOFF_OUT)/crs_top/power/instances.tsv)
IR_WORKLOAD ?=
IR_SLICE_SCOPE ?= crs_top_tb/dut/u_slice0
IR_TOP_SCOPE ?= crs_top_tb/dut
IR_DIR := $(ANALYSIS)/ir
ir_env = PLATFORM_DIR=$(PLATFORM_DIR) IR_FUNC_ACTIVITY=$(IR_FUNC_ACTIVITY) IR_WORKLOAD=$(IR_WORKLOAD)
ir_slice_env = $(ir_env) IR_LEVEL=crs_slice IR_DB=$(ANALYSIS_SLICE_ODB) IR_SDC=constraints/crs_slice.sdc IR_WORKLOAD_SCOPE=$(IR_SLICE_SCOPE) \
	IR_INSTANCE_POWER=$(IR_SLICE_POWER_TABLE) \
	IR_LEFS="$(ANALYSIS_BANK_LEF)" IR_LIBS="$(SRAM_DIR)/lib/$(ANALYSIS_BANK)_typ_1p20V_25C.lib"
ir_top_env = $(ir_env) IR_LEVEL=crs_top IR_DB=$(ANALYSIS_TOP_ODB) IR_SDC=constraints/crs_top.sdc IR_WORKLOAD_SCOPE=$(IR_TOP_SCOPE) \
	IR_INSTANCE_POWER=$(IR_TOP_POWER_TABLE) \
	IR_LEFS="$(ANALYSIS_QUEUE_LEF) $(ANALYSIS_SLICE_LEF)" \
	IR_LIBS="$(PLATFORM_DIR)/lib/$(ANALYSIS_QUEUE)_typ_1p20V_25C.lib $(ANALYSIS_SLICE_LIB)" IR_BLOCK_MASTER=crs_slice

ir-drop: ir-drop-slice ir-drop-top

ir-drop-slice:
	@mkdir -p $(IR_DIR)/crs_slice
	@echo "ir-drop: slice from $(ANALYSIS_SLICE_ODB), feed points from $(ANALYSIS_TOP_DEF)"
	$(PYTHON) scripts/ir_drop.py sources --level crs_slice --top-def $(ANALYSIS_TOP_DEF) --slice-def $(ANALYSIS_SLICE_DEF) --out $(IR_DIR)/crs_slice
	for mode in func shift; do \
	  $(ir_slice_env) IR_MODE=$$mode IR_OUT=$(IR_DIR)/crs_slice/$$mode IR_SOURCES=$(IR_DIR)/crs_slice \
	    $(LAYPNR) -log $(IR_DIR)/crs_slice/ir_$$mode.log scripts/ir_drop.tcl > /dev/null || status=1; \
	  grep '^ir_drop' $(IR_DIR)/crs_slice/ir_$$mode.log; \
	done; exit $${status:-0}
	$(PYTHON) scripts/ir_drop.py report --level crs_slice --limit $(IR_SLICE_LIMIT) --out $(IR_DIR)/crs_slice

# The top takes each slice's power in the same mode from the slice's run.
ir-drop-top: ir-drop-slice
	@mkdir -p $(IR_DIR)/crs_top
	@echo "ir-drop: top from $(ANALYSIS_TOP_ODB)"
	$(PYTHON) scripts/ir_drop.py sources --level crs_top --top-def $(ANALYSIS_TOP_DEF) --out $(IR_DIR)/crs_top
	for mode in func shift; do \
	  $(ir_top_env) IR_MODE=$$mode IR_OUT=$(IR_DIR)/crs_top/$$mode IR_SOURCES=$(IR_DIR)/crs_top \
	    IR_BLOCK_POWER=$(IR_DIR)/crs_slice/$$mode/power.txt \
	    $(LAYPNR) -log $(IR_DIR)/crs_top/ir_$$mode.log scripts/ir_drop.tcl > /dev/null || status=1; \
	  grep -E '^ir_drop|PSM-9098' $(IR_DIR)/crs_top/ir_$$mode.log; \
	done; \
	$(PYTHON) scripts/ir_drop.py report --level crs_top --limit $(IR_TOP_LIMIT) --out $(IR_DIR)/crs_top && exit $${status:-0}

# Feed the slice at its first ten feed points alone, which must break the limit
ir-drop-selftest:
	@mkdir -p $(IR_DIR)/selftest
	$(PYTHON) scripts/ir_drop.py sources --level crs_slice --top-def $(ANALYSIS_TOP_DEF) --slice-def $(ANALYSIS_SLICE_DEF) \
	  --out $(IR_DIR)/selftest --keep 10
	$(ir_slice_env) IR_MODE=func IR_OUT=$(IR_DIR)/selftest/func IR_SOURCES=$(IR_DIR)/selftest \
	  $(LAYPNR) -log $(IR_DIR)/selftest/ir_func.log scripts/ir_drop.tcl > /dev/null
	$(ir_slice_env) IR_MODE=shift IR_OUT=$(IR_DIR)/selftest/shift IR_SOURCES=$(IR_DIR)/selftest \
	  $(LAYPNR) -log $(IR_DIR)/selftest/ir_shift.log scripts/ir_drop.tcl > /dev/null
	@if $(PYTHON) scripts/ir_drop.py report --level crs_slice --limit $(IR_SLICE_LIMIT) --out $(IR_DIR)/selftest; then \
	  echo "ir-drop-selftest: FAIL, a slice fed from one pin passed"; exit 1; \
	else echo "ir-drop-selftest: pass, the starved slice was caught"; fi

# Flat timing
FLAT_DIR := $(ANALYSIS)/flat
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
flat_libs_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/$(ANALYSIS_BANK)_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(ANALYSIS_QUEUE)_slow_1p08V_125C.lib
flat_libs_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/$(ANALYSIS_BANK)_fast_1p32V_m55C.lib $(PLATFORM_DIR)/lib/$(ANALYSIS_QUEUE)_fast_1p32V_m55C.lib
# Clocks are propagated only when both levels have their trees, since an
# ideal top clock against a built slice tree would count the slice's insertion
# delay as skew.
tree_stages := cts grt route final
FLAT_PROPAGATE := $(if $(and $(filter $(ANALYSIS_SLICE_STAGE),$(tree_stages)),$(filter $(ANALYSIS_TOP_STAGE),$(tree_stages))),1,0)
FLAT_SDC ?= $(or $(TOP_SDC),constraints/crs_top.sdc)
flat_env = FLAT_DIR=$(FLAT_DIR) FLAT_INSTANCES="$(ANALYSIS_SLICE_INSTANCES)" FLAT_REPORTS=$(FLAT_DIR) FLAT_SDC=$(FLAT_SDC) \
	FLAT_PROPAGATE=$(FLAT_PROPAGATE)

$(FLAT_DIR)/crs_slice.spef: $(ANALYSIS_SLICE_ODB) scripts/flat_parasitics.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) FLAT_LEVEL=crs_slice FLAT_OUT=$(@D) FLAT_LEFS="$(ANALYSIS_BANK_LEF)" FLAT_DB=$< \
	  $(LAYPNR) -log $(@D)/crs_slice_parasitics.log scripts/flat_parasitics.tcl > /dev/null

$(FLAT_DIR)/crs_top.spef: $(ANALYSIS_TOP_ODB) scripts/flat_parasitics.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) FLAT_LEVEL=crs_top FLAT_OUT=$(@D) FLAT_LEFS="$(ANALYSIS_QUEUE_LEF) $(ANALYSIS_SLICE_LEF)" FLAT_DB=$< \
	  $(LAYPNR) -log $(@D)/crs_top_parasitics.log scripts/flat_parasitics.tcl > /dev/null

flat-timing: $(FLAT_DIR)/crs_slice.spef $(FLAT_DIR)/crs_top.spef
	@echo "flat-timing: slice $(ANALYSIS_SLICE_ODB) ($$(cut -d' ' -f1 $(FLAT_DIR)/crs_slice.parasitics)), top $(ANALYSIS_TOP_ODB) ($$(cut -d' ' -f1 $(FLAT_DIR)/crs_top.parasitics)), clocks $(if $(filter 1,$(FLAT_PROPAGATE)),propagated,ideal)"
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  libs="$(flat_libs_slow)"; [ $$corner = fast ] && libs="$(flat_libs_fast)"; \
	  $(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    $(LAYPNR) -log $(FLAT_DIR)/flat_$${mode}_$$corner.log scripts/flat_timing.tcl > /dev/null || status=1; \
	  grep -E '^flat_timing' $(FLAT_DIR)/flat_$${mode}_$$corner.log; \
	done; done; \
	printf '%-8s %-5s %10s %10s %10s %10s\n' mode corner setup_wns setup_tns hold_wns hold_tns | tee $(FLAT_DIR)/flat_timing.txt; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  awk -v m=$$mode -v c=$$corner '{v[$$1]=$$2} END {printf "%-8s %-5s %10s %10s %10s %10s\n", m, c, v["setup_wns_ns"], v["setup_tns_ns"], v["hold_wns_ns"], v["hold_tns_ns"]}' \
	    $(FLAT_DIR)/flat_$${mode}_$$corner.txt | tee -a $(FLAT_DIR)/flat_timing.txt; \
	done; done; \
	[ $$status = 0 ] && echo "flat-timing: $(if $(filter 1,$(FLAT_UNJUDGED)),every run finished, slack not judged,pass)" \
	  || { echo "flat-timing: FAIL, negative slack or a run that did not finish"; exit 1; }

# Flat timing on the sign-off runs' wires and port budgets, each corner with its own RC as sign-off
# extracts it; it follows both whole runs, whose extraction and constraints it reads
FLAT_SIGNOFF_DIR := $(FLAT_DIR)/signoff

flat-timing-signoff: $(FLAT_DIR)/crs_slice.spef $(FLAT_DIR)/crs_top.spef
	@mkdir -p $(FLAT_SIGNOFF_DIR)
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  libs="$(flat_libs_slow)"; [ $$corner = fast ] && libs="$(flat_libs_fast)"; \
	  sc=slow_1p08V_125C; [ $$corner = fast ] && sc=fast_1p32V_m40C; \
	  $(flat_env) FLAT_REPORTS=$(FLAT_SIGNOFF_DIR) FLAT_SLICE_SPEF=$(SIGNOFF_OUT)/crs_slice/parasitics/$$sc.spef \
	    FLAT_TOP_SPEF=$(SIGNOFF_OUT)/crs_top/parasitics/$$sc.spef FLAT_BUDGETS=$(SIGNOFF_OUT)/crs_top/timing/$$mode/$$sc/effective.sdc \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    $(LAYPNR) -log $(FLAT_SIGNOFF_DIR)/flat_$${mode}_$$corner.log scripts/flat_timing.tcl > /dev/null || status=1; \
	  grep -E '^flat_timing' $(FLAT_SIGNOFF_DIR)/flat_$${mode}_$$corner.log; \
	done; done; \
	printf '%-8s %-5s %10s %10s %10s %10s\n' mode corner setup_wns setup_tns hold_wns hold_tns | tee $(FLAT_SIGNOFF_DIR)/flat_timing.txt; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  awk -v m=$$mode -v c=$$corner '{v[$$1]=$$2} END {printf "%-8s %-5s %10s %10s %10s %10s\n", m, c, v["setup_wns_ns"], v["setup_tns_ns"], v["hold_wns_ns"], v["hold_tns_ns"]}' \
	    $(FLAT_SIGNOFF_DIR)/flat_$${mode}_$$corner.txt | tee -a $(FLAT_SIGNOFF_DIR)/flat_timing.txt; \
	done; done; \
	[ $$status = 0 ] && echo "flat-timing-signoff: pass" || { echo "flat-timing-signoff: FAIL, negative slack or a run that did not finish"; exit 1; }

# A missing sign-off extraction must stop the run
flat-timing-signoff-selftest: $(FLAT_DIR)/crs_slice.spef $(FLAT_DIR)/crs_top.spef
	@mkdir -p $(FLAT_SIGNOFF_DIR)/selftest
	@if $(flat_env) FLAT_REPORTS=$(FLAT_SIGNOFF_DIR)/selftest FLAT_SLICE_SPEF=$(FLAT_SIGNOFF_DIR)/selftest/none.spef \
	  FLAT_TOP_SPEF=$(SIGNOFF_OUT)/crs_top/parasitics/slow_1p08V_125C.spef FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(flat_libs_slow)" \
	  $(LAYPNR) -log $(FLAT_SIGNOFF_DIR)/selftest/flat.log scripts/flat_timing.tcl > /dev/null; then \
	  echo "flat-timing-signoff-selftest: FAIL, a missing extraction passed"; exit 1; \
	else grep -m1 'is missing' $(FLAT_SIGNOFF_DIR)/selftest/flat.log; echo "flat-timing-signoff-selftest: pass, the missing extraction was refused"; fi

# Double the late delays in one run, which must then fail
flat-timing-selftest: $(FLAT_DIR)/crs_slice.spef $(FLAT_DIR)/crs_top.spef
	@mkdir -p $(FLAT_DIR)/selftest
	@if $(flat_env) FLAT_REPORTS=$(FLAT_DIR)/selftest FLAT_SELF_TEST=1 FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(flat_libs_slow)" \
	  $(LAYPNR) -log $(FLAT_DIR)/selftest/flat.log scripts/flat_timing.tcl > /dev/null; then \
	  echo "flat-timing-selftest: FAIL, doubled delays passed"; exit 1; \
	else grep '^flat_timing' $(FLAT_DIR)/selftest/flat.log; echo "flat-timing-selftest: pass, doubled delays were caught"; fi

# Hold buffers
# Hold repair names the buffers that it adds hold*; on extracted wires it also
# turns other buffers into delay cells, so every delay cell counts too, less
# the stagger's delay line.
HOLD_PATTERN ?= hold*
HOLD_DELAY_CELLS ?= sg13g2_dly*
HOLD_EXCLUDE ?= u_stagger.*
HOLD_LIMIT_PCT ?= 10
HOLD_TOP_LIMIT_PCT ?= 7
HOLD_DIR := $(ANALYSIS)/hold
hold_env = PLATFORM_DIR=$(PLATFORM_DIR) HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) HOLD_DELAY_CELLS='$(HOLD_DELAY_CELLS)' HOLD_EXCLUDE='$(HOLD_EXCLUDE)'

hold-area:
	@mkdir -p $(HOLD_DIR)
	@status=0; \
	$(hold_env) HOLD_LEVEL=crs_slice HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_DB=$(ANALYSIS_SLICE_ODB) HOLD_LEFS="$(ANALYSIS_BANK_LEF)" \
	  SPARES_USED=$(SPARES_USED_SLICE) \
	  HOLD_OUT=$(HOLD_DIR)/crs_slice.txt $(LAYPNR) -log $(HOLD_DIR)/crs_slice.log scripts/hold_area.tcl > /dev/null || status=1; \
	grep '^hold_area' $(HOLD_DIR)/crs_slice.log; \
	$(hold_env) HOLD_LIMIT_PCT=$(HOLD_TOP_LIMIT_PCT) HOLD_LEVEL=crs_top HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_DB=$(ANALYSIS_TOP_ODB) HOLD_LEFS="$(ANALYSIS_QUEUE_LEF) $(ANALYSIS_SLICE_LEF)" \
	  SPARES_USED=$(SPARES_USED_TOP) HOLD_OUT=$(HOLD_DIR)/crs_top.txt $(LAYPNR) -log $(HOLD_DIR)/crs_top.log scripts/hold_area.tcl > /dev/null || status=1; \
	grep '^hold_area' $(HOLD_DIR)/crs_top.log; \
	exit $$status

# Count every cell as a hold buffer, which must break the limit
hold-area-selftest:
	@mkdir -p $(HOLD_DIR)/selftest
	@if $(hold_env) HOLD_LEVEL=crs_slice HOLD_PATTERN='*' HOLD_DB=$(ANALYSIS_SLICE_ODB) HOLD_LEFS="$(ANALYSIS_BANK_LEF)" \
	  HOLD_OUT=$(HOLD_DIR)/selftest/crs_slice.txt $(LAYPNR) -log $(HOLD_DIR)/selftest/crs_slice.log scripts/hold_area.tcl > /dev/null; then \
	  echo "hold-area-selftest: FAIL, every cell counted passed"; exit 1; \
	else grep '^hold_area' $(HOLD_DIR)/selftest/crs_slice.log; echo "hold-area-selftest: pass, the overfull count was caught"; fi

# Slice utilization and channels
OUTLINE_DIR := $(ANALYSIS)/outline
# A metal-only change has no floorplan or placement of its own: it takes those of the layout it changed.
OUTLINE_SLICE_BUILD ?= $(SLICE_BUILD)
outline_check = $(PYTHON) scripts/slice_outline.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(ANALYSIS_BANK_LEF) \
	--lef $(ANALYSIS_QUEUE_LEF) --lef $(ANALYSIS_SLICE_LEF) --slice-def floorplan=$(OUTLINE_SLICE_BUILD)/floorplan/crs_slice.def \
	--top-def $(ANALYSIS_TOP_DEF)

outline-check:
	@mkdir -p $(OUTLINE_DIR)
	$(call analysis_logged,$(outline_check) --slice-def place=$(OUTLINE_SLICE_BUILD)/place/crs_slice.def \
	  $(if $(wildcard $(SLICE_BUILD)/final/crs_slice.def),--slice-def final=$(SLICE_BUILD)/final/crs_slice.def),$(OUTLINE_DIR)/outline.log)

outline-check-selftest:
	@mkdir -p $(OUTLINE_DIR)
	$(call analysis_logged,$(outline_check) --self-test --scratch $(OUTLINE_DIR),$(OUTLINE_DIR)/selftest.log)

analysis-clean:
	rm -rf $(ANALYSIS)
