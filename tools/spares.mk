# Spare cells: report at both levels, and the spare class of the scan and hold checks

SPARES_DIR ?= $(ANALYSIS)/spares
SPARES_SLICE_ODB ?= $(SLICE_BUILD)/final/crs_slice.odb
SPARES_TOP_ODB ?= $(TOP_BUILD)/final/crs_top.odb
SPARES_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SPARES_GATE_LIMIT_UM ?= 200
SPARES_FLOP_LIMIT_UM ?= 400
SPARES_SLICE_LIMIT_PCT ?= 3
SPARES_SLICE_AIM_PCT ?= 2
SPARES_TOP_LIMIT_PCT ?= 5

# Ring nodes, each of which needs this many spares of every gate type within the gate limit
SPARES_SLICE_RING_NODE ?= u_ring.u_node
SPARES_TOP_RING_NODE ?= u_top_ring.u_node
SPARES_RING_COUNT ?= 2

# Spares that a metal-only change took into the logic, one list a level; a layout
# made before the change has none
SPARES_USED_SLICE ?=
SPARES_USED_TOP ?=

# The chain, scan-enable and hold checks fail where a level holds fewer spare
# cells than this. Layouts made before the spares hold none.
SPARE_MINIMUM ?= 1
export SPARE_MINIMUM
SPARES_EXPECTED ?= 1

.PHONY: spares spares-selftest spares-checks spares-checks-selftest

# Report
spares_env = PLATFORM_DIR=$(PLATFORM_DIR) SPARE_LIB=$(SPARES_LIB) SPARE_GATE_LIMIT_UM=$(SPARES_GATE_LIMIT_UM) \
	SPARE_FLOP_LIMIT_UM=$(SPARES_FLOP_LIMIT_UM) SPARE_RING_COUNT=$(SPARES_RING_COUNT)
spares_slice = $(spares_env) SPARE_LEVEL=crs_slice SPARE_DB=$(SPARES_SLICE_ODB) SPARE_LEFS="$(ANALYSIS_BANK_LEF)" \
	SPARE_RING_NODE=$(SPARES_SLICE_RING_NODE) \
	SPARE_SHARE_LIMIT_PCT=$(SPARES_SLICE_LIMIT_PCT) SPARE_SHARE_AIM_PCT=$(SPARES_SLICE_AIM_PCT) SPARES_USED=$(SPARES_USED_SLICE)
spares_top = $(spares_env) SPARE_LEVEL=crs_top SPARE_DB=$(SPARES_TOP_ODB) SPARE_LEFS="$(ANALYSIS_QUEUE_LEF) $(ANALYSIS_SLICE_LEF)" \
	SPARE_RING_NODE=$(SPARES_TOP_RING_NODE) \
	SPARE_SHARE_LIMIT_PCT=$(SPARES_TOP_LIMIT_PCT) SPARES_USED=$(SPARES_USED_TOP)
spares_run = rm -f $(2).log; $(1) SPARE_REPORT=$(2).txt $(LAYPNR) -log $(2).log scripts/spare_cells.tcl > /dev/null

spares:
	@mkdir -p $(SPARES_DIR)
	@status=0; \
	$(call spares_run,$(spares_slice),$(SPARES_DIR)/crs_slice) || status=1; \
	grep '^spares:' $(SPARES_DIR)/crs_slice.log; grep -q '^spares: crs_slice PASS$$' $(SPARES_DIR)/crs_slice.log || status=1; \
	$(call spares_run,$(spares_top),$(SPARES_DIR)/crs_top) || status=1; \
	grep '^spares:' $(SPARES_DIR)/crs_top.log; grep -q '^spares: crs_top PASS$$' $(SPARES_DIR)/crs_top.log || status=1; \
	exit $$status

# Run a check that must fail, and pass only on its own failure message
# A crash or a missing file gives no such message, so it fails the self-test too.
spares_expect_failure = { $(1); } > $(2).out 2>&1; status=$$?; \
	cat $(2).out $(2).log 2>/dev/null | grep -E '$(3)' | head -n 3; \
	if [ $$status -eq 0 ]; then echo "$(4): self-test FAIL, the check passed on a bad input"; exit 1; fi; \
	if ! cat $(2).out $(2).log 2>/dev/null | grep -Eq '$(3)'; then \
	  echo "$(4): self-test FAIL, the check stopped without its failure report"; exit 1; fi; \
	echo "$(4): self-test pass, $(5)"
SPARES_SELFTEST := $(SPARES_DIR)/selftest

# A lowered bound, a spare flip-flop half tied, one left on the root net, the
# NAND gates moved away from the ring node and a missing database must each fail
# the report
spares-selftest:
	@mkdir -p $(SPARES_SELFTEST)
	@$(call spares_expect_failure,$(call spares_run,$(spares_slice) SPARE_GATE_LIMIT_UM=1,$(SPARES_SELFTEST)/bound),$(SPARES_SELFTEST)/bound,^spares: crs_slice distance_um .* FAIL$$,spares,a bound of 1 um was refused)
	@$(call spares_expect_failure,$(call spares_run,$(spares_slice) SPARE_BREAK=open,$(SPARES_SELFTEST)/open),$(SPARES_SELFTEST)/open,^spares: crs_slice fault spare_.* SCE is open FAIL$$,spares,the open scan enable was caught)
	@$(call spares_expect_failure,$(call spares_run,$(spares_top) SPARE_BREAK=root,$(SPARES_SELFTEST)/root),$(SPARES_SELFTEST)/root,^spares: crs_top clock spare_.* on the root net .* FAIL$$,spares,the flip-flop on the root net was caught)
	@$(call spares_expect_failure,$(call spares_run,$(spares_top) SPARE_BREAK=ring,$(SPARES_SELFTEST)/ring),$(SPARES_SELFTEST)/ring,^spares: crs_top ring_node u_top_ring.u_node nand 0 within .* FAIL$$,spares,the ring node without NAND gates was caught)
	@$(call spares_expect_failure,$(call spares_run,$(spares_top) SPARE_DB=$(SPARES_SELFTEST)/none.odb,$(SPARES_SELFTEST)/none),$(SPARES_SELFTEST)/none,^spares: crs_top input .*none.odb missing FAIL$$,spares,the missing database was refused)

# Spare class of the other checks
# Each check runs on the final layouts with at least SPARES_EXPECTED spare cells
# a level. The chain trace reads the netlists that the scan simulation writes.
spares_hold_area = $(hold_env) HOLD_PATTERN='$(HOLD_PATTERN)' $(if $(filter crs_top,$(1)),HOLD_LIMIT_PCT=$(HOLD_TOP_LIMIT_PCT) \
	HOLD_LEVEL=crs_top HOLD_DB=$(SPARES_TOP_ODB) HOLD_LEFS="$(ANALYSIS_QUEUE_LEF) $(ANALYSIS_SLICE_LEF)" \
	SPARES_USED=$(or $(3),$(SPARES_USED_TOP)), \
	HOLD_LEVEL=crs_slice HOLD_DB=$(SPARES_SLICE_ODB) HOLD_LEFS="$(ANALYSIS_BANK_LEF)" SPARES_USED=$(or $(3),$(SPARES_USED_SLICE))) \
	HOLD_OUT=$(2).txt \
	$(LAYPNR) -log $(2).log scripts/hold_area.tcl > /dev/null
spares_hold_cells = $(margins_hold_cells) HOLD_DB=$(SPARES_TOP_ODB) HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_COUNT=$(1) SPARES_USED=$(or $(3),$(SPARES_USED_TOP)) \
	HOLD_REPORT=$(2).txt $(LAYPNR) -log $(2).log scripts/hold_cells_by_endpoint.tcl > /dev/null
spares_scan_enable = $(top_env) STAGE_DB=$(SPARES_TOP_ODB) SPARES_USED=$(or $(2),$(SPARES_USED_TOP)) $(LAYPNR) -log $(1).log flow/top/scan_enable_check.tcl > /dev/null
spares_chains = SPARES_USED=$(or $(4),$(if $(filter crs_top,$(3)),$(SPARES_USED_TOP),$(SPARES_USED_SLICE))) \
	$(SIMS_PYTHON) tests/scan/trace_chains.py $(1) \
	$(if $(and $(filter crs_top,$(3)),$(SPARES_USED_SLICE)),--used crs_slice=$(SPARES_USED_SLICE)) --out $(2).svh

spares-checks: $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST)
	@mkdir -p $(SPARES_DIR)/checks
	@export SPARE_MINIMUM=$(SPARES_EXPECTED); status=0; \
	$(call spares_chains,$(SLICE_SIM_NETLIST) --top crs_slice,$(SPARES_DIR)/checks/chains_slice,crs_slice) \
	  > $(SPARES_DIR)/checks/chains_slice.log 2>&1 || status=1; \
	grep -E '^trace: (spares|FAIL|every)' $(SPARES_DIR)/checks/chains_slice.log; \
	$(call spares_chains,$(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST) --top crs_top,$(SPARES_DIR)/checks/chains_top,crs_top) \
	  > $(SPARES_DIR)/checks/chains_top.log 2>&1 || status=1; \
	grep -E '^trace: (spares|FAIL|every)' $(SPARES_DIR)/checks/chains_top.log; \
	$(call spares_scan_enable,$(SPARES_DIR)/checks/scan_enable) || status=1; \
	grep '^scan enable' $(SPARES_DIR)/checks/scan_enable.log; \
	for level in crs_slice crs_top; do \
	  if [ $$level = crs_slice ]; then $(call spares_hold_area,crs_slice,$(SPARES_DIR)/checks/hold_area_crs_slice) || status=1; \
	  else $(call spares_hold_area,crs_top,$(SPARES_DIR)/checks/hold_area_crs_top) || status=1; fi; \
	  grep '^hold_area' $(SPARES_DIR)/checks/hold_area_$$level.log; \
	done; \
	$(call spares_hold_cells,$(SPARES_DIR)/checks/hold_area_crs_top.txt,$(SPARES_DIR)/checks/hold_cells) || status=1; \
	grep '^hold_cells: \(spare\|total\|FAIL\)' $(SPARES_DIR)/checks/hold_cells.log; \
	[ $$status = 0 ] && echo "spares-checks: pass" || { echo "spares-checks: FAIL"; exit 1; }

# One spare flip-flop half tied must fail each check, and so must a chain
# trace that asks for more spares than the layout holds
SPARES_UNTIED := $(SPARES_SELFTEST)/crs_slice_untied.v

spares-checks-selftest: $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST) tests/scan/untie_spare.py
	@mkdir -p $(SPARES_SELFTEST)
	@$(SIMS_PYTHON) tests/scan/untie_spare.py $(SLICE_SIM_NETLIST) $(SPARES_UNTIED)
	@export SPARE_MINIMUM=$(SPARES_EXPECTED); $(call spares_expect_failure,$(call spares_chains,$(SPARES_UNTIED) --top crs_slice,$(SPARES_SELFTEST)/chains_untied),$(SPARES_SELFTEST)/chains_untied,^trace: FAIL spare_.*/SCE is open,chain trace,the open scan enable was caught)
	@$(call spares_expect_failure,$(call spares_chains,$(SLICE_SIM_NETLIST) --top crs_slice --spares 1000000,$(SPARES_SELFTEST)/chains_few),$(SPARES_SELFTEST)/chains_few,^trace: FAIL .* spare cells where at least 1000000 are expected,chain trace,too few spares were caught)
	@export SPARE_MINIMUM=$(SPARES_EXPECTED) SPARE_BREAK=open; $(call spares_expect_failure,$(call spares_scan_enable,$(SPARES_SELFTEST)/scan_enable),$(SPARES_SELFTEST)/scan_enable,^scan enable: spare FAIL. spare_.* SCE is open,scan enable,the open scan enable was caught)
	@export SPARE_MINIMUM=$(SPARES_EXPECTED) SPARE_BREAK=open; $(call spares_expect_failure,$(call spares_hold_area,crs_slice,$(SPARES_SELFTEST)/hold_area),$(SPARES_SELFTEST)/hold_area,^hold_area: crs_slice: spare FAIL. spare_.* SCE is open,hold area,the open scan enable was caught)
	@SPARE_MINIMUM=$(SPARES_EXPECTED) $(call spares_hold_area,crs_top,$(SPARES_SELFTEST)/hold_count)
	@export SPARE_MINIMUM=$(SPARES_EXPECTED) SPARE_BREAK=open; $(call spares_expect_failure,$(call spares_hold_cells,$(SPARES_SELFTEST)/hold_count.txt,$(SPARES_SELFTEST)/hold_cells),$(SPARES_SELFTEST)/hold_cells,^hold_cells: spare FAIL. spare_.* SCE is open,hold cells,the open scan enable was caught)

# Release 1.2's top, whose clusters each hold one gate of a type, must fail the
# reach around the ring node once its nearest spares are taken, as release 1.3's
# change found. make release-1.3 rebuilds it in its work tree.
SPARES_RING_CASE ?= build/releases/1.3/build
SPARES_RING_SELFTEST := $(SPARES_SELFTEST)/ring_case
.PHONY: spares-ring-selftest

spares-ring-selftest:
	@mkdir -p $(SPARES_SELFTEST)
	@test -f $(SPARES_RING_CASE)/flow_top/final/crs_top.odb || \
	  { echo "spares: self-test FAIL, $(SPARES_RING_CASE)/flow_top/final/crs_top.odb is missing (make release-1.3)"; exit 1; }
	@$(call spares_expect_failure,$(call spares_run,$(spares_top) SPARE_DB=$(SPARES_RING_CASE)/flow_top/final/crs_top.odb \
	  SPARE_LEFS="$(ANALYSIS_QUEUE_LEF) $(SPARES_RING_CASE)/flow_slice/views/crs_slice.lef",$(SPARES_RING_SELFTEST)),$(SPARES_RING_SELFTEST),^spares: crs_top ring_reach_um [a-z]+ [0-9.]+ limit .* FAIL$$,spares,release 1.2's top lost the reach around its ring node)

# Plan the spares again on a copy of a placement that holds spares, with the current scripts and the
# level's settings, for a layout made before a change of the plan (SPARES_REPLAN_SLICE_DB,
# SPARES_REPLAN_TOP_DB). The top reads the slice's abstract named by SPARES_REPLAN_SLICE_LEF.
SPARES_REPLAN := $(SPARES_DIR)/replan
SPARES_REPLAN_SLICE_DB ?= $(SLICE_BUILD)/place/crs_slice.odb
SPARES_REPLAN_TOP_DB ?= $(TOP_BUILD)/scan/crs_top.odb
SPARES_REPLAN_SLICE_LEF ?= $(ANALYSIS_SLICE_LEF)
SPARES_REPLAN_SLICE_LIB ?= $(ANALYSIS_SLICE_LIB)
.PHONY: spares-replan

spares-replan: scripts/spare_replan.tcl flow/spares.tcl flow/spare_sites.py
	@mkdir -p $(SPARES_REPLAN)
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_LEVEL=crs_slice SPARE_DB=$(SPARES_REPLAN_SLICE_DB) SPARE_OUT=$(SPARES_REPLAN)/crs_slice \
	  $(LAYPNR) -log $(SPARES_REPLAN)/crs_slice.log scripts/spare_replan.tcl > /dev/null
	PLATFORM_DIR=$(PLATFORM_DIR) SPARE_LEVEL=crs_top SPARE_DB=$(SPARES_REPLAN_TOP_DB) SPARE_OUT=$(SPARES_REPLAN)/crs_top \
	  SLICE_LEF=$(SPARES_REPLAN_SLICE_LEF) SLICE_LIB=$(SPARES_REPLAN_SLICE_LIB) \
	  $(LAYPNR) -log $(SPARES_REPLAN)/crs_top.log scripts/spare_replan.tcl > /dev/null
	@grep -h '^spares: ' $(SPARES_REPLAN)/crs_slice.log $(SPARES_REPLAN)/crs_top.log
