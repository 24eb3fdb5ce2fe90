# Reset domain cases of the top on the RTL, one simulator run a case
# Every case runs even when another fails. A case passes only on a zero exit with its PASS line, and
# only then leaves its marker.

# core_reset_status_snapshot runs the status crossing alone, with its own bench. core_reset_code_write runs
# a generic gate netlist of the slice, written by Yosys (tools/README.rst gives the reason), in
# CODE_WRITE_LAYOUTS layouts of random delays side by side, with its own bench.

RESET_DOMAIN_BENCH := $(SRAM_MODELS) tests/resets/reset_domains_tb.sv
STATUS_CROSSING_BENCH := $(filter %/crs_ring_status.sv,$(RTL_SOURCES)) tests/resets/status_crossing_tb.sv
RESET_DOMAIN_CASES := core_reset_command core_reset_read ring_reset_read core_reset_macro_pins core_reset_status_snapshot \
	core_reset_code_write
RESET_DOMAIN_BUILD := $(SIMS_BUILD)/resets
RESET_DOMAIN_MARKERS := $(foreach case,$(RESET_DOMAIN_CASES),$(RESET_DOMAIN_BUILD)/$(case).passed)
CODE_WRITE_LAYOUTS ?= 12
CODE_WRITE_NETLIST := $(RESET_DOMAIN_BUILD)/code_write/crs_slice_generic.v
CODE_WRITE_LAYOUT_NETLIST := $(RESET_DOMAIN_BUILD)/code_write/crs_slice_layouts.v
CODE_WRITE_BENCH := $(SRAM_MODELS) tests/resets/generic_cells.sv tests/resets/code_write_reset_tb.sv
reset_domain_run = $(if $(filter core_reset_status_snapshot,$(1)), \
	$(simulate) $(STATUS_CROSSING_BENCH) --top status_crossing_tb, \
	$(if $(filter core_reset_code_write,$(1)), \
	$(simulate) -G LAYOUTS=$(CODE_WRITE_LAYOUTS) $(CODE_WRITE_LAYOUT_NETLIST) $(CODE_WRITE_BENCH) $(KIT_MODELS) \
	--top code_write_reset_tb, \
	$(simulate) $(RTL_SOURCES) $(RESET_DOMAIN_BENCH) $(KIT_MODELS) --top reset_domains_tb +case=$(1)))

.PHONY: reset-domain-sim

reset-domain-sim:
	@$(MAKE) --no-print-directory -k $(RESET_DOMAIN_MARKERS); \
	failed=; for case in $(RESET_DOMAIN_CASES); do \
	  [ -f $(RESET_DOMAIN_BUILD)/$$case.passed ] || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-domain-sim: FAIL,$$failed; logs in $(RESET_DOMAIN_BUILD)"; exit 1; fi; \
	echo "reset-domain-sim: PASS, $(words $(RESET_DOMAIN_CASES)) cases"

$(RESET_DOMAIN_BUILD)/%.passed: $(RTL_SOURCES) $(RESET_DOMAIN_BENCH) $(STATUS_CROSSING_BENCH)
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	$(call sims_logged,$(call reset_domain_run,$*),$(@D)/$*.log); status=$$?; \
	echo "reset-domain-sim: $* simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(@D)/$*.log"; \
	[ $$status -eq 0 ] && grep -qx 'resets: PASS $*' $(@D)/$*.log || { echo "reset-domain-sim: $* did not pass"; exit 1; }
	@touch $@

# Synthesize the slice to generic gates, then give each layout its delays
$(CODE_WRITE_NETLIST): $(RTL_SOURCES) tools/sims/generic_netlist.tcl
	@mkdir -p $(@D)
	TMPDIR=/tmp GENERIC_TOP=crs_slice GENERIC_SOURCES="$(RTL_SOURCES)" GENERIC_NETLIST=$@ \
	  yosys -q -l $(@D)/synth.log -c tools/sims/generic_netlist.tcl

$(CODE_WRITE_LAYOUT_NETLIST): $(CODE_WRITE_NETLIST) tests/resets/layout_delays.py
	$(SIMS_PYTHON) tests/resets/layout_delays.py $< $@ --layouts $(CODE_WRITE_LAYOUTS)

$(RESET_DOMAIN_BUILD)/core_reset_code_write.passed: $(CODE_WRITE_LAYOUT_NETLIST) $(CODE_WRITE_BENCH)
