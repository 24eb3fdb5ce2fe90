# Project simulations: scan shift, stagger mode sequence, four-state reset and BIST

SIMS_BUILD ?= build/sims
SLICE_BUILD ?= build/flow_slice
TOP_BUILD ?= build/flow_top
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SIMS_PYTHON ?= python3 -B

POPPY ?= poppy
SIMS_LAYPNR ?= laypnr -threads 3 -no_splash -exit
SIM_SEED ?= 1

# Core period of the grade for the testbench, whose own default is release 1.3's 8.511 ns
# The project's benches hold 7.692 ns as their own constant.
CORE_PERIOD_NS := 7.692

# Kit cell models, read as libraries so that a test's own model of a cell wins
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS = -v $(KIT_VERILOG)/sg13g2_udp.v -v $(KIT_VERILOG)/sg13g2_stdcell.v
SRAM_MODELS := tb/crs_tb_pkg.sv tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
RTL_SOURCES := rtl/crs_pkg.sv $(sort $(filter-out rtl/crs_pkg.sv,$(wildcard rtl/*.sv)))

# Netlists of the latest stage that each level has reached
SLICE_SIM_DB ?= $(firstword $(wildcard $(SLICE_BUILD)/final/crs_slice.odb $(SLICE_BUILD)/route/crs_slice.odb) \
	$(SLICE_BUILD)/place/crs_slice.odb)
TOP_SIM_DB ?= $(firstword $(wildcard $(TOP_BUILD)/final/crs_top.odb $(TOP_BUILD)/route/crs_top.odb \
	$(TOP_BUILD)/cts/crs_top.odb) $(TOP_BUILD)/scan/crs_top.odb)
SLICE_SYNTH_NETLIST ?= $(SLICE_BUILD)/synth/crs_slice.v
TOP_SYNTH_NETLIST ?= $(TOP_BUILD)/synth/crs_top.v
SLICE_SIM_NETLIST := $(SIMS_BUILD)/slice/crs_slice.v
TOP_SIM_NETLIST := $(SIMS_BUILD)/top/crs_top.v
BIST_TOP_NETLIST ?= $(if $(wildcard $(TOP_SIM_DB)),$(TOP_SIM_NETLIST),$(TOP_SYNTH_NETLIST))
BIST_SLICE_NETLIST ?= $(SLICE_SIM_NETLIST)

# Four-state runs of the kit's models without their specify blocks, at most three threads
simulate = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads 3 --seed $(SIM_SEED)
sims_logged = bash -o pipefail -c '{ $(1); } 2>&1 | tee $(2)'

# Run a check that must fail, and pass only on its own failure message
# A crash or a missing file gives no such message, so it fails the self-test too.
expect_failure = bash -c '{ $(1); } > $(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -eq 0 ]; then echo "selftest: FAIL, the check passed on a bad input"; exit 1; fi; \
	if ! grep -Eq "$(3)" $(2); then echo "selftest: FAIL, the check stopped without its failure report"; exit 1; fi; \
	echo "selftest: PASS, the check failed as it must"'

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-selftest scan-sim-port-selftest stagger-sim stagger-sim-selftest \
	xprop-sim xprop-sim-rtl xprop-sim-netlist xprop-sim-selftest bist-sim bist-sim-selftest sims-clean \
	bist-campaign bist-campaign-rtl bist-campaign-selftest \
	reset-level-sim reset-level-sim-rtl reset-level-sim-netlist reset-level-sim-selftest

scan-sim: scan-sim-slice scan-sim-top
scan-sim-slice: $(SIMS_BUILD)/slice/scan.passed
scan-sim-top: $(SIMS_BUILD)/top/scan.passed $(SIMS_BUILD)/top_slow/scan.passed
stagger-sim: $(SIMS_BUILD)/stagger/slow.passed $(SIMS_BUILD)/stagger/fast.passed
xprop-sim: xprop-sim-rtl xprop-sim-netlist
xprop-sim-rtl: $(SIMS_BUILD)/xprop/rtl.passed
xprop-sim-netlist: $(SIMS_BUILD)/xprop/netlist.passed $(SIMS_BUILD)/xprop/layout.passed
reset-level-sim: reset-level-sim-rtl reset-level-sim-netlist
reset-level-sim-rtl: $(SIMS_BUILD)/reset_level/rtl.passed
reset-level-sim-netlist: $(SIMS_BUILD)/reset_level/layout.passed

# Write the netlists of the databases
$(SLICE_SIM_NETLIST): $(SLICE_SIM_DB) tools/sims/write_netlist.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$< NETLIST=$@ $(SIMS_LAYPNR) -log $(@D)/netlist.log tools/sims/write_netlist.tcl

$(TOP_SIM_NETLIST): $(TOP_SIM_DB) tools/sims/write_netlist.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$< NETLIST=$@ $(SIMS_LAYPNR) -log $(@D)/netlist.log tools/sims/write_netlist.tcl

# Trace the chains, then shift through them
# The shift runs even when tracing fails, so that both reports are seen. Spares that a metal-only change used
# are logic, by each level's list. At the top the shift also watches the registers that the code-load and
# epoch inputs reach, whose D pins the shift constraints leave untimed.
scan_run = SPARES_USED=$(if $(filter crs_top,$(3)),$(SPARES_USED_TOP),$(SPARES_USED_SLICE)) \
	$(SIMS_PYTHON) tests/scan/trace_chains.py $(2) --top $(3) \
	$(if $(and $(filter crs_top,$(3)),$(SPARES_USED_SLICE)),--used crs_slice=$(SPARES_USED_SLICE)) --out $(1)/chains.svh; traced=$$?; \
	$(if $(filter crs_top,$(3)),$(SIMS_PYTHON) tests/scan/port_registers.py $(2) --top $(3) --out $(1)/port_registers.svh \
	--report $(1)/port_registers.txt || traced=1;) \
	$(simulate) $(if $(filter crs_top,$(3)),+define+SCAN_TOP) +incdir+$(1) $(4) $(SRAM_MODELS) $(2) \
	tests/scan/scan_shift_tb.sv $(KIT_MODELS) --top scan_shift_tb; shifted=$$?; \
	echo "scan: trace exit $$traced, shift exit $$shifted"; [ $$traced -eq 0 ] && [ $$shifted -eq 0 ]

$(SIMS_BUILD)/slice/scan.passed: $(SLICE_SIM_NETLIST) tests/scan/trace_chains.py tests/scan/scan_shift_tb.sv
	@mkdir -p $(@D)
	@rm -f $@
	$(call sims_logged,$(call scan_run,$(@D),$<,crs_slice),$(@D)/scan.log)
	@touch $@

# Shift the top once with the kit's delay cells, which have no delay there, and once with
# the slow corner's delay in every cell, so that each crossing's lockup latch sees the stagger.
TOP_SCAN_INPUTS := $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST) tests/scan/trace_chains.py tests/scan/port_registers.py \
	tests/scan/scan_shift_tb.sv

$(SIMS_BUILD)/top/scan.passed: $(TOP_SCAN_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	$(call sims_logged,$(call scan_run,$(@D),$(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST),crs_top),$(@D)/scan.log)
	@touch $@

$(SIMS_BUILD)/top_slow/scan.passed: $(TOP_SCAN_INPUTS) tests/scan/delay_cell.sv
	@mkdir -p $(@D)
	@rm -f $@
	$(call sims_logged,$(call scan_run,$(@D),$(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST),crs_top,+define+DELAY_CELL_NS=0.6 tests/scan/delay_cell.sv),$(@D)/scan.log)
	@touch $@

# Expect a slice netlist with two chain wires swapped to fail
scan-sim-selftest: $(SLICE_SIM_NETLIST) tests/scan/swap_chain_wires.py scan-sim-port-selftest
	@mkdir -p $(SIMS_BUILD)/scan_selftest
	$(SIMS_PYTHON) tests/scan/swap_chain_wires.py $< $(SIMS_BUILD)/scan_selftest/crs_slice.v --top crs_slice
	@$(call expect_failure,$(call scan_run,$(SIMS_BUILD)/scan_selftest,$(SIMS_BUILD)/scan_selftest/crs_slice.v,crs_slice),$(SIMS_BUILD)/scan_selftest/scan.log,scan: FAIL)

# Expect a top netlist with one port register's scan enable tied low, by each case, to fail on that register
SCAN_PORT_CASES := $(sort $(wildcard tests/cases/scan_port/*.case))
SCAN_PORT_SELFTEST := $(SIMS_BUILD)/scan_port_selftest

scan-sim-port-selftest: $(TOP_SCAN_INPUTS) tests/scan/tie_scan_enable.py $(SCAN_PORT_CASES)
	@[ -n "$(SCAN_PORT_CASES)" ] || { echo "selftest: FAIL, no tests/cases/scan_port/*.case"; exit 1; }
	@$(foreach case,$(SCAN_PORT_CASES),mkdir -p $(SCAN_PORT_SELFTEST)/$(notdir $(basename $(case))); \
	  echo "selftest: $(case)"; \
	  $(SIMS_PYTHON) tests/scan/tie_scan_enable.py $(TOP_SIM_NETLIST) $(SCAN_PORT_SELFTEST)/$(notdir $(basename $(case)))/crs_top.v \
	    --case $(case) --top crs_top || exit 1; \
	  $(call expect_failure,$(call scan_run,$(SCAN_PORT_SELFTEST)/$(notdir $(basename $(case))),$(SCAN_PORT_SELFTEST)/$(notdir $(basename $(case)))/crs_top.v $(SLICE_SIM_NETLIST),crs_top),$(SCAN_PORT_SELFTEST)/$(notdir $(basename $(case)))/scan.log,scan: FAIL port register .* took a shift edge at .* with SCE 0) || exit 1;)

# Run the stagger through shift, capture and shift again at each corner's delay
# One delay step is six cells: 3.6 ns at the slow corner and 1.52 ns at the fast corner.
STAGGER_SOURCES := tests/scan/delay_cell.sv rtl/crs_pkg.sv rtl/crs_delay_step.sv rtl/crs_clock_mux.sv \
	rtl/crs_clock_stagger.sv rtl/crs_lockup_latch.sv tests/scan/stagger_tb.sv
stagger_run = $(simulate) +define+DELAY_CELL_NS=$(1) $(STAGGER_SOURCES) $(KIT_MODELS) --top stagger_tb +dead_time=$(2)

$(SIMS_BUILD)/stagger/slow.passed: $(STAGGER_SOURCES)
	@mkdir -p $(@D)
	@rm -f $@
	$(call sims_logged,$(call stagger_run,0.6,40),$(@D)/slow.log)
	@touch $@

$(SIMS_BUILD)/stagger/fast.passed: $(STAGGER_SOURCES)
	@mkdir -p $(@D)
	@rm -f $@
	$(call sims_logged,$(call stagger_run,0.25333,40),$(@D)/fast.log)
	@touch $@

# Expect 12 ns of low clock around each scan_en change to drop or add an edge at the slow corner
stagger-sim-selftest: $(STAGGER_SOURCES)
	@mkdir -p $(SIMS_BUILD)/stagger
	@$(call expect_failure,$(call stagger_run,0.6,12),$(SIMS_BUILD)/stagger/selftest.log,(dropped|extra) edge)

# Start from X, reset both domains and watch the outputs
XPROP_BENCH := $(SRAM_MODELS) tests/xprop/xprop_tb.sv
xprop_run = $(simulate) $(1) $(XPROP_BENCH) $(KIT_MODELS) --top xprop_tb

$(SIMS_BUILD)/xprop/rtl.passed: $(RTL_SOURCES) $(XPROP_BENCH)
	@mkdir -p $(@D)
	@rm -f $@
	$(call sims_logged,$(call xprop_run,$(RTL_SOURCES)),$(@D)/rtl.log)
	@touch $@

$(SIMS_BUILD)/xprop/netlist.passed: $(TOP_SYNTH_NETLIST) $(SLICE_SYNTH_NETLIST) $(XPROP_BENCH)
	@mkdir -p $(@D)
	@rm -f $@
	$(call sims_logged,$(call xprop_run,rtl/crs_pkg.sv $(TOP_SYNTH_NETLIST) $(SLICE_SYNTH_NETLIST)),$(@D)/netlist.log)
	@touch $@

$(SIMS_BUILD)/xprop/layout.passed: $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST) $(XPROP_BENCH)
	@mkdir -p $(@D)
	@rm -f $@
	$(call sims_logged,$(call xprop_run,rtl/crs_pkg.sv $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST)),$(@D)/layout.log)
	@touch $@

# Expect a load path whose startup register has no reset to fail
XPROP_MUTANT := $(SIMS_BUILD)/xprop_selftest/crs_load_path.sv

xprop-sim-selftest: $(RTL_SOURCES) $(XPROP_BENCH) tests/xprop/drop_reset.py
	@mkdir -p $(SIMS_BUILD)/xprop_selftest
	$(SIMS_PYTHON) tests/xprop/drop_reset.py rtl/crs_load_path.sv startup $(XPROP_MUTANT)
	@$(call expect_failure,$(call xprop_run,$(filter-out rtl/crs_load_path.sv,$(RTL_SOURCES)) $(XPROP_MUTANT)),$(SIMS_BUILD)/xprop_selftest/xprop.log,xprop: FAIL)

# Run BIST through the ring, one simulator run a case file of tests/cases/bist
# Each case plants its stuck bits, runs BIST and compares BIST_RESULT with the flags that the file
# expects. A case's row (case, plants, expected flags, read flags, verdict) comes from the bench;
# a run that ends without a row, or with an exit status that belies it, is written as FAIL.
# The table rule writes every row, drops the rows that failed so that the next make runs them
# again, and fails if any did. bist-sim is the campaign on the netlists.
BIST_BENCH := $(SRAM_MODELS) tests/bist/bist_tb.sv
bist_run = $(simulate) $(1) $(BIST_BENCH) $(KIT_MODELS) --top bist_tb
BIST_CASE_DIR := tests/cases/bist
BIST_CASES := $(sort $(filter-out $(BIST_CASE_DIR)/selftest_%,$(wildcard $(BIST_CASE_DIR)/*.case)))
BIST_SELFTEST_CASES := $(sort $(wildcard $(BIST_CASE_DIR)/selftest_*.case))
BIST_CAMPAIGN := $(SIMS_BUILD)/bist_campaign
BIST_CAMPAIGN_RTL := $(SIMS_BUILD)/bist_campaign_rtl
BIST_NETLIST_SOURCES = rtl/crs_pkg.sv $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST)
BIST_TABLE_HEADER := $(shell printf '%-30s %-52s %-8s %-8s %s' case plants expected read verdict)

define bist_case_row
@mkdir -p $(@D)
@rm -f $@
@$(call bist_run,$(1)) +case=$< > $(basename $@).log 2>&1; status=$$?; \
	row=$$(sed -n 's/^bist: row //p' $(basename $@).log | tail -n 1); \
	if [ -z "$$row" ]; then row="$* - - - FAIL"; fi; \
	if [ $$status -ne 0 ] && [ "$${row##* }" = PASS ]; then row="$${row%PASS}FAIL"; fi; \
	echo "$$row" > $@; \
	echo "bist-campaign: $* $${row##* }, simulator exit $$status, log $(basename $@).log"; \
	if [ "$${row##* }" != PASS ]; then grep -E '^bist: FAIL|FATAL|[Ee]rror' $(basename $@).log | head -n 20; fi
endef

define bist_table
@{ echo '$(BIST_TABLE_HEADER)'; cat $^; } > $@
@cat $@
@failed=$$(awk '$$NF != "PASS" { print FILENAME }' $^); \
	if [ -n "$$failed" ]; then rm -f $$failed; echo "bist-campaign: FAIL, $$(echo $$failed | wc -w) of $(words $^) cases failed"; exit 1; fi; \
	echo "bist-campaign: PASS, $(words $^) cases"
endef

bist-campaign: $(BIST_CAMPAIGN)/table.txt
bist-campaign-rtl: $(BIST_CAMPAIGN_RTL)/table.txt
bist-sim: bist-campaign

$(BIST_CAMPAIGN)/%.row: $(BIST_CASE_DIR)/%.case $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST) $(BIST_BENCH)
	$(call bist_case_row,$(BIST_NETLIST_SOURCES))

$(BIST_CAMPAIGN_RTL)/%.row: $(BIST_CASE_DIR)/%.case $(RTL_SOURCES) $(BIST_BENCH)
	$(call bist_case_row,$(RTL_SOURCES))

$(BIST_CAMPAIGN)/table.txt: $(patsubst $(BIST_CASE_DIR)/%.case,$(BIST_CAMPAIGN)/%.row,$(BIST_CASES))
	$(bist_table)

$(BIST_CAMPAIGN_RTL)/table.txt: $(patsubst $(BIST_CASE_DIR)/%.case,$(BIST_CAMPAIGN_RTL)/%.row,$(BIST_CASES))
	$(bist_table)

# Expect each self-test case, whose expected flags leave out a planted macro or name one not
# planted, to fail on BIST_RESULT, on the RTL
bist-campaign-selftest: $(RTL_SOURCES) $(BIST_BENCH) $(BIST_SELFTEST_CASES)
	@mkdir -p $(SIMS_BUILD)/bist_campaign_selftest
	@[ -n "$(BIST_SELFTEST_CASES)" ] || { echo "selftest: FAIL, no $(BIST_CASE_DIR)/selftest_*.case"; exit 1; }
	@$(foreach case,$(BIST_SELFTEST_CASES),echo "selftest: $(case)"; \
		$(call expect_failure,$(call bist_run,$(RTL_SOURCES)) +case=$(case),$(SIMS_BUILD)/bist_campaign_selftest/$(notdir $(basename $(case))).log,bist: FAIL .*BIST_RESULT) || exit 1;)

# Expect a bank whose fail flag is never set to fail, on the RTL
BIST_MUTANT := $(SIMS_BUILD)/bist_selftest/crs_bank.sv
BIST_MUTANT_CASE := $(BIST_CASE_DIR)/slice3_bank2_bit5_sa1.case

bist-sim-selftest: $(RTL_SOURCES) $(BIST_BENCH) $(BIST_MUTANT_CASE)
	@mkdir -p $(SIMS_BUILD)/bist_selftest
	sed "s/fail_q <= 1'b1;/fail_q <= 1'b0;/" rtl/crs_bank.sv > $(BIST_MUTANT)
	@! cmp -s rtl/crs_bank.sv $(BIST_MUTANT) || { echo "selftest: FAIL, the fail flag was not changed"; exit 1; }
	@$(call expect_failure,$(call bist_run,$(filter-out rtl/crs_bank.sv,$(RTL_SOURCES)) $(BIST_MUTANT)) +case=$(BIST_MUTANT_CASE),$(SIMS_BUILD)/bist_selftest/bist.log,bist: FAIL .*BIST_RESULT)

# Hold a slice's resets low from power-up with no edge: the clock gates must stay open under reset
RESET_LEVEL_BENCH := $(SRAM_MODELS) tests/reset/reset_level_tb.sv
reset_level_run = $(simulate) $(1) $(RESET_LEVEL_BENCH) $(KIT_MODELS) --top reset_level_tb

$(SIMS_BUILD)/reset_level/rtl.passed: $(RTL_SOURCES) $(RESET_LEVEL_BENCH)
	@mkdir -p $(@D)
	@rm -f $@
	$(call sims_logged,$(call reset_level_run,$(RTL_SOURCES)),$(@D)/rtl.log)
	@touch $@

$(SIMS_BUILD)/reset_level/layout.passed: $(SLICE_SIM_NETLIST) $(RESET_LEVEL_BENCH)
	@mkdir -p $(@D)
	@rm -f $@
	$(call sims_logged,$(call reset_level_run,rtl/crs_pkg.sv $(SLICE_SIM_NETLIST)),$(@D)/layout.log)
	@touch $@

# Expect a channel whose clock gate closes under reset, as before the gate was held open, to fail
RESET_LEVEL_MUTANT := $(SIMS_BUILD)/reset_level_selftest/crs_channel.sv

reset-level-sim-selftest: $(RTL_SOURCES) $(RESET_LEVEL_BENCH)
	@mkdir -p $(SIMS_BUILD)/reset_level_selftest
	sed 's/assign clock_enable = !rst_n || /assign clock_enable = /' rtl/crs_channel.sv > $(RESET_LEVEL_MUTANT)
	@! cmp -s rtl/crs_channel.sv $(RESET_LEVEL_MUTANT) || { echo "selftest: FAIL, the gate enable was not changed"; exit 1; }
	@$(call expect_failure,$(call reset_level_run,$(filter-out rtl/crs_channel.sv,$(RTL_SOURCES)) $(RESET_LEVEL_MUTANT)),$(SIMS_BUILD)/reset_level_selftest/reset_level.log,reset_level: FAIL)

sims-clean:
	rm -rf $(SIMS_BUILD)
