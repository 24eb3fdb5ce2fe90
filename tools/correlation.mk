# Flow and sign-off slack by endpoint class, on one layout and sign-off's extraction of it

CORRELATION_DIR ?= build/correlation
CORRELATION_ODB ?= $(TOP_BUILD)/final/crs_top.odb
CORRELATION_SIGNOFF ?= $(SIGNOFF_OUT)/crs_top
CORRELATION_TABLE_SCRIPT ?= flow/top/hold_slack_table.tcl
CORRELATION_SCENES := $(foreach mode,func shift capture,$(foreach corner,slow typ fast,$(mode)_$(corner)))
correlation_spef = $(CORRELATION_SIGNOFF)/parasitics/$(if $(filter fast,$(1)),fast_1p32V_m40C,$(if $(filter typ,$(1)),typ_1p20V_25C,slow_1p08V_125C)).spef

.PHONY: hold-correlation hold-correlation-selftest

hold-correlation: $(CORRELATION_DIR)/slack_by_class.txt
	@cat $<

$(CORRELATION_DIR)/slack_by_class.txt: $(foreach scene,$(CORRELATION_SCENES),$(CORRELATION_DIR)/class_$(scene).txt) scripts/slack_by_class_summary.tcl
	tclsh scripts/slack_by_class_summary.tcl $@ $(filter %.txt,$^)

# Time one mode and corner a session, as the hold recovery's tables are made
$(CORRELATION_DIR)/class_%.txt: $(CORRELATION_ODB) $(CORRELATION_TABLE_SCRIPT) scripts/slack_by_class.tcl FORCE
	@mkdir -p $(@D)
	$(top_env) STAGE_DB=$(CORRELATION_ODB) TABLE_MODE=$(word 1,$(subst _, ,$*)) TABLE_CORNER=$(word 2,$(subst _, ,$*)) \
		TABLE_SPEF=$(call correlation_spef,$(word 2,$(subst _, ,$*))) TABLE_HOLD_FLOOR=0.12 TABLE_OUT=$(@D)/table_$*.txt \
		CLASS_SIGNOFF_TIMING=$(CORRELATION_SIGNOFF)/timing CLASS_TABLE_SCRIPT=$(CORRELATION_TABLE_SCRIPT) CLASS_OUT=$@ \
		laypnr -threads 1 -no_splash -exit -log $(@D)/class_$*.log scripts/slack_by_class.tcl > /dev/null \
		|| { grep -m3 -i 'error' $(@D)/class_$*.log; exit 1; }
	@grep '^slack by class' $(@D)/class_$*.log

# Point one session at a SPEF that is not there, which must stop it
hold-correlation-selftest:
	@mkdir -p $(CORRELATION_DIR)/selftest
	@if $(MAKE) --no-print-directory CORRELATION_DIR=$(CORRELATION_DIR)/selftest \
	  CORRELATION_SIGNOFF=$(CORRELATION_DIR)/selftest/missing $(CORRELATION_DIR)/selftest/class_func_fast.txt; then \
	  echo "hold-correlation-selftest: FAIL, a session without a SPEF passed"; exit 1; \
	else echo "hold-correlation-selftest: pass, the missing SPEF stopped the session"; fi
