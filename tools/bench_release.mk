# Testbench release table self-tests

BENCH_RELEASE_BUILD ?= build/bench/release
BENCH_RELEASE_CASES := tests/cases/revision
BENCH_RELEASE_PERIOD ?= $(CORE_PERIOD_NS)

# Run the register test of one release on a list of RTL files
# The release is a string define, so its quotes are escaped for the shell that runs the command.
bench_release_run = $(simulate) +define+CRS_RELEASE=\"$(2)\" $(1) $(SRAM_MODELS) tb/crs_top_tb.sv $(KIT_MODELS) \
	--top crs_top_tb +test=ring_load +period_ns=$(BENCH_RELEASE_PERIOD)

bench_release_rtl = $(patsubst rtl/%,$(BENCH_RELEASE_BUILD)/$(1)/rtl/%,$(RTL_SOURCES))
BENCH_RELEASE_SUMMARY := BENCH FAIL run ring_load: [0-9]+ mismatches, 0 macro rule violations

# Expect a failure with its own message from every node named, and no failure but the lines allowed
# $(1) RTL files, $(2) release, $(3) log, $(4) the failure, $(5) nodes that must report it, $(6) lines also allowed
define bench_release_failure
@$(call expect_failure,$(call bench_release_run,$(1),$(2)),$(3),$(4))
@for node in $(5); do \
  grep "BENCH FAIL" $(3) | grep -E "$(4)" | grep -qF "node $$node " \
    || { echo "bench-release-selftest: FAIL, no report from node $$node"; exit 1; }; \
done
@if grep "BENCH FAIL" $(3) | grep -v -E "$(4)|$(BENCH_RELEASE_SUMMARY)$(if $(6),|$(6))"; then \
  echo "bench-release-selftest: FAIL, other failures above"; exit 1; fi
@echo "bench-release-selftest: PASS, $(notdir $(basename $(3))) failed with its own report alone"
endef

# Copy the RTL and apply one deliberate bug
# --fuzz=0 and -r - make a patch that no longer fits stop the self-test, with no reject file left behind.
$(BENCH_RELEASE_BUILD)/%/patched.stamp: $(BENCH_RELEASE_CASES)/%.patch $(RTL_SOURCES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl $(@D)/
	@echo "bench-release-selftest: applying $<"
	@patch -d $(@D) -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - < $< \
	  || { echo "bench-release-selftest: FAIL, $< does not apply to rtl/"; exit 1; }
	@touch $@

.PHONY: bench-release-selftest bench-release-pass bench-release-wrong-value bench-release-missing \
	bench-release-unknown bench-release-high-bits bench-release-previous bench-release-metal bench-release-before

bench-release-selftest: bench-release-pass bench-release-wrong-value bench-release-missing bench-release-unknown \
	bench-release-high-bits bench-release-previous bench-release-metal bench-release-before

# Reports that each case must give
# The values that the testbench expects stay in its table, so the reports match them as any eight digits.
RING_NODES := 0 1 2 3 4
REVISION_WORD := [0-9a-f]{8}
REVISION_PLACE := REVISION( after a write)? \(node [0-4] register [67]\)
TOP_REVISION_PLACE := REVISION( after a write)? \(node 0 register 7\)
WRONG_VALUE_REPORT := $(REVISION_PLACE) read 00002100, expected $(REVISION_WORD) for release 2\.0
MISSING_REPORT := $(REVISION_PLACE) is missing: the read returned its own data, and release 2\.0 has the register
UNKNOWN_REPORT := BENCH FAIL cycle 0: release 9\.9 is not in the REVISION table
HIGH_BITS_REPORT := $(TOP_REVISION_PLACE) read 0001[0-9a-f]{4}: bits 31:16 are not zero
HIGH_BITS_ALSO := $(TOP_REVISION_PLACE) read 0001[0-9a-f]{4}, expected $(REVISION_WORD) for release 2\.0
PREVIOUS_REPORT := $(REVISION_PLACE) read 00002000, expected $(REVISION_WORD) for release 1\.3
METAL_REPORT := $(REVISION_PLACE) read 00002001: bits 7:0 are not zero on release 2\.0, which makes new base layers
METAL_ALSO := $(REVISION_PLACE) read 00002001, expected $(REVISION_WORD) for release 2\.0
BEFORE_REPORT := read of no register (7 in node 0|6 in node [1-4]) returned $(REVISION_WORD)

# Pass release 2.0 on the merged RTL
bench-release-pass: $(RTL_SOURCES) $(SRAM_MODELS) tb/crs_top_tb.sv
	@mkdir -p $(BENCH_RELEASE_BUILD)
	@echo "bench-release-selftest: release 2.0 on the merged RTL at $(BENCH_RELEASE_PERIOD) ns"
	@$(call bench_release_run,$(RTL_SOURCES),2.0) > $(BENCH_RELEASE_BUILD)/pass.log 2>&1; status=$$?; \
	  grep -E "REVISION|BENCH|clock period" $(BENCH_RELEASE_BUILD)/pass.log; \
	  if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(BENCH_RELEASE_BUILD)/pass.log \
	    || ! grep -qx "BENCH PASS" $(BENCH_RELEASE_BUILD)/pass.log; then \
	    echo "bench-release-selftest: FAIL, release 2.0 did not pass on the merged RTL (exit $$status)"; exit 1; fi
	@echo "bench-release-selftest: PASS, release 2.0 passed on the merged RTL"

# Expect a wrong value to fail at every node, before and after the write
bench-release-wrong-value: $(BENCH_RELEASE_BUILD)/wrong_value/patched.stamp $(SRAM_MODELS) tb/crs_top_tb.sv
	@echo "bench-release-selftest: release 2.0 on RTL whose REVISION reads 00002100"
	$(call bench_release_failure,$(call bench_release_rtl,wrong_value),2.0,$(BENCH_RELEASE_BUILD)/wrong_value.log,$(WRONG_VALUE_REPORT),$(RING_NODES))

# Expect a build without the register to fail at every node
bench-release-missing: $(BENCH_RELEASE_BUILD)/missing_register/patched.stamp $(SRAM_MODELS) tb/crs_top_tb.sv
	@echo "bench-release-selftest: release 2.0 on RTL without REVISION"
	$(call bench_release_failure,$(call bench_release_rtl,missing_register),2.0,$(BENCH_RELEASE_BUILD)/missing_register.log,$(MISSING_REPORT),$(RING_NODES))

# Expect a release that the table does not hold to stop the run at once
bench-release-unknown: $(RTL_SOURCES) $(SRAM_MODELS) tb/crs_top_tb.sv
	@mkdir -p $(BENCH_RELEASE_BUILD)
	@echo "bench-release-selftest: release 9.9 on the merged RTL"
	$(call bench_release_failure,$(RTL_SOURCES),9.9,$(BENCH_RELEASE_BUILD)/unknown_release.log,$(UNKNOWN_REPORT),)

# Expect bits 31:16 set at the top node to fail the form check there
bench-release-high-bits: $(BENCH_RELEASE_BUILD)/high_bits/patched.stamp $(SRAM_MODELS) tb/crs_top_tb.sv
	@echo "bench-release-selftest: release 2.0 on RTL whose top REVISION sets bit 16"
	$(call bench_release_failure,$(call bench_release_rtl,high_bits),2.0,$(BENCH_RELEASE_BUILD)/high_bits.log,$(HIGH_BITS_REPORT),0,$(HIGH_BITS_ALSO))

# Expect release 1.3 named on release 2.0's RTL to fail on the value at every node
bench-release-previous: $(RTL_SOURCES) $(SRAM_MODELS) tb/crs_top_tb.sv
	@mkdir -p $(BENCH_RELEASE_BUILD)
	@echo "bench-release-selftest: release 1.3 on the merged RTL"
	$(call bench_release_failure,$(RTL_SOURCES),1.3,$(BENCH_RELEASE_BUILD)/previous_release.log,$(PREVIOUS_REPORT),$(RING_NODES))

# Expect a metal revision on a release with new base layers to fail the form check at every node
bench-release-metal: $(BENCH_RELEASE_BUILD)/metal_revision/patched.stamp $(SRAM_MODELS) tb/crs_top_tb.sv
	@echo "bench-release-selftest: release 2.0 on RTL whose REVISION reads 00002001"
	$(call bench_release_failure,$(call bench_release_rtl,metal_revision),2.0,$(BENCH_RELEASE_BUILD)/metal_revision.log,$(METAL_REPORT),$(RING_NODES),$(METAL_ALSO))

# Expect a release without the register to find one at the REVISION index of every node
bench-release-before: $(RTL_SOURCES) $(SRAM_MODELS) tb/crs_top_tb.sv
	@mkdir -p $(BENCH_RELEASE_BUILD)
	@echo "bench-release-selftest: release 1.2 on the merged RTL"
	$(call bench_release_failure,$(RTL_SOURCES),1.2,$(BENCH_RELEASE_BUILD)/before_revision.log,$(BEFORE_REPORT),$(RING_NODES))
