# Drop-in check against release 1.3, and the REVISION read through the ring of a pair of netlists

# REVISION read: the release's make gives the value that its netlists must read; a call that names none fails
REVISION_BENCH := $(SRAM_MODELS) tests/revision/revision_tb.sv
revision_run = $(simulate) rtl/crs_pkg.sv $(1) $(2) $(REVISION_BENCH) $(KIT_MODELS) --top revision_tb $(if $(3),+revision=$(3))

# Drop-in check against release 1.3
# The top's final DEF must keep release 1.3's ports, pin shapes, pin order and outline. make release-1.3
# leaves release 1.3's final DEF in its work tree.
DROPIN_LAYOUT ?= $(TOP_BUILD)/final
DROPIN_START ?= build/releases/1.3/build/eco/flow_top/final/crs_top.def
DROPIN_SLICE_LEF ?= $(SLICE_BUILD)/views/crs_slice.lef
DROPIN_OUT ?= $(SIGNOFF_OUT)/crs_top.dropin
DROPIN_SELFTEST := build/dropin/selftest
DROPIN_PIN ?= epoch_strobe
.PHONY: dropin dropin-selftest

dropin_run = $(SIGNOFF) run signoff/crs_top_dropin.toml --only frozen -v -j 4 -D layout=$(1) -D release13=$(DROPIN_START) \
	-D slice_lef=$(DROPIN_SLICE_LEF) --out $(2) > $(2).log 2>&1; \
	grep -E '^(PASS|FAIL|ERROR) +frozen|^ +(pass|fail|error) |^SIGNOFF' $(2).log; \
	$(PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["frozen"]["status"] != "pass")' \
	  $(2)/report.json 2>/dev/null

dropin:
	@test -f $(DROPIN_START) || { echo "dropin: FAIL, $(DROPIN_START) is missing (make release-1.3)"; exit 1; }
	@test -f $(DROPIN_LAYOUT)/crs_top.def || { echo "dropin: FAIL, $(DROPIN_LAYOUT)/crs_top.def is missing"; exit 1; }
	@mkdir -p $(dir $(DROPIN_OUT))
	@$(call dropin_run,$(DROPIN_LAYOUT),$(DROPIN_OUT)) && echo "dropin: pass, $(DROPIN_LAYOUT)/crs_top.def keeps release 1.3's ports, pins, pin order and outline" \
	  || { echo "dropin: FAIL, see $(DROPIN_OUT).log"; exit 1; }

# Release 1.3's DEF must pass against itself, and a copy with one pin moved must fail
# The sign-off command refuses a start that equals the layout byte for byte, so the first copy carries one
# comment line more than its start.
dropin-selftest: tests/dropin/edit_def.py
	@test -f $(DROPIN_START) || { echo "dropin-selftest: FAIL, $(DROPIN_START) is missing (make release-1.3)"; exit 1; }
	@mkdir -p $(DROPIN_SELFTEST)/same $(DROPIN_SELFTEST)/moved
	@$(PYTHON) tests/dropin/edit_def.py $(DROPIN_START) $(DROPIN_SELFTEST)/same/crs_top.def --note "copy of release 1.3's final DEF"
	@$(call dropin_run,$(DROPIN_SELFTEST)/same,$(DROPIN_SELFTEST)/same_run) \
	  || { echo "dropin-selftest: FAIL, release 1.3's own DEF did not pass"; exit 1; }
	@$(PYTHON) tests/dropin/edit_def.py $(DROPIN_START) $(DROPIN_SELFTEST)/moved/crs_top.def --move-pin $(DROPIN_PIN)
	@if $(call dropin_run,$(DROPIN_SELFTEST)/moved,$(DROPIN_SELFTEST)/moved_run); then \
	  echo "dropin-selftest: FAIL, a moved pin passed"; exit 1; fi
	@grep -q 'fail pins: 1 changes: $(DROPIN_PIN) ' $(DROPIN_SELFTEST)/moved_run.log \
	  || { echo "dropin-selftest: FAIL, the moved pin was not the one reported"; exit 1; }
	@echo "dropin-selftest: pass, release 1.3's DEF passed and the copy with $(DROPIN_PIN) moved failed on it alone"
