# Hold cells by endpoint and port register skew on the routed top

MARGINS_DIR := $(ANALYSIS)/margins
MARGINS_LAYPNR ?= laypnr -threads 4 -no_splash -exit
MARGINS_TOP_ODB ?= $(TOP_BUILD)/final/crs_top.odb
MARGINS_PARASITICS ?= $(or $(SIGNOFF_OUT),build/signoff)/crs_top/parasitics
MARGINS_SLICE_VIEWS ?= $(SLICE_BUILD)/views
MARGINS_MODES := func shift capture
MARGINS_CORNERS := slow typ fast

.PHONY: margins-hold-cells margins-hold-cells-selftest margins-port-skew margins-port-skew-selftest

# Hold cells
margins_hold_env = PLATFORM_DIR=$(PLATFORM_DIR) HOLD_DELAY_CELLS='$(HOLD_DELAY_CELLS)' HOLD_EXCLUDE='$(HOLD_EXCLUDE)' \
	HOLD_DB=$(MARGINS_TOP_ODB) HOLD_LEFS="$(ANALYSIS_QUEUE_LEF) $(ANALYSIS_SLICE_LEF)"
margins_hold_count = $(margins_hold_env) HOLD_LEVEL=crs_top HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	HOLD_OUT=$(MARGINS_DIR)/hold_area_top.txt $(MARGINS_LAYPNR) -log $(MARGINS_DIR)/hold_area_top.log scripts/hold_area.tcl > /dev/null
margins_hold_cells = $(margins_hold_env) HOLD_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	HOLD_COUNT=$(MARGINS_DIR)/hold_area_top.txt

margins-hold-cells:
	@mkdir -p $(MARGINS_DIR)
	@$(margins_hold_count); grep '^hold_area' $(MARGINS_DIR)/hold_area_top.log
	@$(margins_hold_cells) HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_REPORT=$(MARGINS_DIR)/hold_cells.txt \
	  $(MARGINS_LAYPNR) -log $(MARGINS_DIR)/hold_cells.log scripts/hold_cells_by_endpoint.tcl > /dev/null; \
	status=$$?; grep '^hold_cells' $(MARGINS_DIR)/hold_cells.log; exit $$status

# Count only the hold* names by their first digit, which must break the match with the hold-area count
margins-hold-cells-selftest:
	@mkdir -p $(MARGINS_DIR)/selftest
	@$(margins_hold_count)
	@if $(margins_hold_cells) HOLD_PATTERN='hold1*' HOLD_REPORT=$(MARGINS_DIR)/selftest/hold_cells.txt \
	  $(MARGINS_LAYPNR) -log $(MARGINS_DIR)/selftest/hold_cells.log scripts/hold_cells_by_endpoint.tcl > /dev/null; then \
	  echo "margins-hold-cells-selftest: FAIL, a short count passed"; exit 1; \
	else grep 'FAIL' $(MARGINS_DIR)/selftest/hold_cells.log; echo "margins-hold-cells-selftest: pass, the short count was caught"; fi

# Port register skew
margins_skew_env = PLATFORM_DIR=$(PLATFORM_DIR) SKEW_DB=$(MARGINS_TOP_ODB) SKEW_SLICE_LEF=$(ANALYSIS_SLICE_LEF) \
	SKEW_SLICE_VIEWS=$(MARGINS_SLICE_VIEWS) SKEW_SDC=constraints/crs_top.sdc SKEW_OFFSETS=signoff/crs_top.common.toml

# Sessions run two at a time, one mode and corner each
margins-port-skew:
	@mkdir -p $(MARGINS_DIR)/skew
	@status=0; for corner in $(MARGINS_CORNERS); do for mode in $(MARGINS_MODES); do \
	  echo "$$mode $$corner"; done; done | xargs -P 2 -L 1 sh -c '$(margins_skew_env) SKEW_PARASITICS=$(MARGINS_PARASITICS) \
	    SKEW_MODE=$$0 SKEW_CORNER=$$1 SKEW_REPORT=$(MARGINS_DIR)/skew/$${0}_$$1.txt \
	    $(MARGINS_LAYPNR) -log $(MARGINS_DIR)/skew/$${0}_$$1.log scripts/port_register_skew.tcl > /dev/null' || status=1; \
	grep -h '^port_skew.*\(worst\|FAIL\)' $(MARGINS_DIR)/skew/*.log; \
	printf '%-8s %-5s %9s %9s %10s  %s\n' mode corner worst_ns mean_ns arrival_ns register | tee $(MARGINS_DIR)/port_skew.txt; \
	for corner in $(MARGINS_CORNERS); do for mode in $(MARGINS_MODES); do \
	  awk -v m=$$mode -v c=$$corner '/^registers on clk/ {mean = $$(NF - 1)} /^worst/ {r = $$5; sub(/,$$/, "", r); printf "%-8s %-5s %9s %9s %10s  %s\n", m, c, $$2, mean, $$NF, r}' \
	    $(MARGINS_DIR)/skew/$${mode}_$$corner.txt | tee -a $(MARGINS_DIR)/port_skew.txt; \
	done; done; exit $$status

# Point the session at a folder without parasitics, which must fail
margins-port-skew-selftest:
	@mkdir -p $(MARGINS_DIR)/selftest
	@if $(margins_skew_env) SKEW_PARASITICS=$(MARGINS_DIR)/selftest SKEW_MODE=shift SKEW_CORNER=slow \
	  SKEW_REPORT=$(MARGINS_DIR)/selftest/port_skew.txt \
	  $(MARGINS_LAYPNR) -log $(MARGINS_DIR)/selftest/port_skew.log scripts/port_register_skew.tcl > /dev/null; then \
	  echo "margins-port-skew-selftest: FAIL, a session without parasitics passed"; exit 1; \
	else grep 'FAIL' $(MARGINS_DIR)/selftest/port_skew.log; echo "margins-port-skew-selftest: pass, the missing parasitics were caught"; fi
