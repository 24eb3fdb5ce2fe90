# Checks of the metal-only change: masks, the REVISION read on the netlists, the used spares
# Outside the build and CI since the layout of the reset-mended RTL; these rules run at commit 29dd4c8, where
# the Makefile includes them. The drop-in check and the REVISION read's run stand in tools/dropin.mk.

ECO_BUILD ?= build/eco
ECO_CHECKS_SLICE := $(ECO_BUILD)/flow_slice/final
ECO_CHECKS_TOP := $(ECO_BUILD)/flow_top/final

# The base's final files, named apart from SLICE_BUILD and TOP_BUILD because the
# checks of the change point those at the changed levels; the base is release 2.0's build
ECO_CHECKS_START_SLICE ?= build/flow_slice
ECO_CHECKS_START_TOP ?= build/flow_top

.PHONY: eco-masks eco-masks-selftest revision-sim revision-sim-selftest eco-spare-maps spares-used-selftest

# Masks
# Each level's released GDS is compared with its changed GDS layer by layer. A change
# below Metal1, or outside the metal stack, fails.
MASKS_DIR ?= $(ECO_BUILD)/analysis/masks
MASKS_SLICE_BEFORE ?= $(ECO_CHECKS_START_SLICE)/final/crs_slice.gds
MASKS_TOP_BEFORE ?= $(ECO_CHECKS_START_TOP)/final/crs_top.gds
MASKS_SLICE_AFTER ?= $(ECO_CHECKS_SLICE)/crs_slice.gds
MASKS_TOP_AFTER ?= $(ECO_CHECKS_TOP)/crs_top.gds
MASKS_THREADS ?= 4
mask_compare = $(KLAYOUT_PYTHON) scripts/mask_compare.py $(1) $(2) --level $(3) --out $(4).txt --threads $(MASKS_THREADS) \
	--lyp $(PLATFORM_DIR)/sg13g2.lyp --map $(PLATFORM_DIR)/sg13g2.map
mask_logged = set -o pipefail; $(call mask_compare,$(1),$(2),$(3),$(4)) 2>&1 | tee $(4).log

eco-masks: scripts/mask_compare.py
	@mkdir -p $(MASKS_DIR)
	@status=0; \
	$(call mask_logged,$(MASKS_SLICE_BEFORE),$(MASKS_SLICE_AFTER),crs_slice,$(MASKS_DIR)/crs_slice) || status=1; \
	$(call mask_logged,$(MASKS_TOP_BEFORE),$(MASKS_TOP_AFTER),crs_top,$(MASKS_DIR)/crs_top) || status=1; \
	[ $$status = 0 ] && echo "eco-masks: pass, masks listed in $(MASKS_DIR)" || { echo "eco-masks: FAIL"; exit 1; }

# Move one Activ shape in a copy of the slice's GDS, which must fail, and one Metal2
# shape, which must pass with Metal2 listed as changed
MASKS_SELFTEST := $(MASKS_DIR)/selftest

eco-masks-selftest: scripts/mask_compare.py tests/masks/move_shape.py
	@mkdir -p $(MASKS_SELFTEST)
	@$(KLAYOUT_PYTHON) tests/masks/move_shape.py $(MASKS_SLICE_BEFORE) $(MASKS_SELFTEST)/crs_slice_activ.gds --layer 1/0
	@$(call expect_failure,$(call mask_compare,$(MASKS_SLICE_BEFORE),$(MASKS_SELFTEST)/crs_slice_activ.gds,crs_slice,$(MASKS_SELFTEST)/activ),$(MASKS_SELFTEST)/activ.log,^masks: crs_slice FAIL. base layer Activ.drawing)
	@$(KLAYOUT_PYTHON) tests/masks/move_shape.py $(MASKS_SLICE_BEFORE) $(MASKS_SELFTEST)/crs_slice_metal2.gds --layer 10/0
	@$(call mask_compare,$(MASKS_SLICE_BEFORE),$(MASKS_SELFTEST)/crs_slice_metal2.gds,crs_slice,$(MASKS_SELFTEST)/metal2) \
	  > $(MASKS_SELFTEST)/metal2.log 2>&1 || { cat $(MASKS_SELFTEST)/metal2.log; echo "eco-masks-selftest: FAIL, a moved Metal2 shape failed"; exit 1; }
	@grep -q '^masks: crs_slice changed Metal2$$' $(MASKS_SELFTEST)/metal2.log \
	  || { cat $(MASKS_SELFTEST)/metal2.log; echo "eco-masks-selftest: FAIL, the moved Metal2 shape was not listed alone"; exit 1; }
	@grep '^masks: crs_slice changed' $(MASKS_SELFTEST)/metal2.log
	@echo "eco-masks-selftest: pass, the moved Activ shape failed and the moved Metal2 shape was listed"

# REVISION read through the ring of the netlists
# The change's make gives the value that its part must read as REVISION_EXPECTED. There is no default, so a
# change that names none fails.
REVISION_DIR ?= $(ECO_BUILD)/sims/revision
REVISION_TOP_NETLIST ?= $(ECO_CHECKS_TOP)/crs_top.v
REVISION_SLICE_NETLIST ?= $(ECO_CHECKS_SLICE)/crs_slice.v

revision-sim: $(REVISION_TOP_NETLIST) $(REVISION_SLICE_NETLIST) $(REVISION_BENCH)
	@mkdir -p $(REVISION_DIR)
	$(call sims_logged,$(call revision_run,$(REVISION_TOP_NETLIST),$(REVISION_SLICE_NETLIST),$(REVISION_EXPECTED)),$(REVISION_DIR)/revision.log)

# Expect the released netlists, which have no REVISION, to pass its frames unchanged
REVISION_START_TOP := $(ECO_CHECKS_START_TOP)/final/crs_top.v
REVISION_START_SLICE := $(ECO_CHECKS_START_SLICE)/final/crs_slice.v

revision-sim-selftest: $(REVISION_START_TOP) $(REVISION_START_SLICE) $(REVISION_BENCH)
	@mkdir -p $(REVISION_DIR)/selftest
	@$(call expect_failure,$(call revision_run,$(REVISION_START_TOP),$(REVISION_START_SLICE),$(REVISION_EXPECTED)),$(REVISION_DIR)/selftest/revision.log,^revision: FAIL node 0 register 7 before the write read .* the frame passed unchanged)

# Spare maps of the changed layouts, with the used spares ringed, for the floorplan document
SPARE_MAPS_DIR ?= doc
SPARE_MAPS_SLICE_DEF ?= $(ECO_CHECKS_SLICE)/crs_slice.def
SPARE_MAPS_TOP_DEF ?= $(ECO_CHECKS_TOP)/crs_top.def
SPARE_MAPS_SLICE_USED ?= $(ECO_CHECKS_SLICE)/spares_used.txt
SPARE_MAPS_TOP_USED ?= $(ECO_CHECKS_TOP)/spares_used.txt
# The change keeps the slice's outline, so the released slice LEF sizes its instances
SPARE_MAPS_SLICE_LEF ?= $(ECO_CHECKS_START_SLICE)/views/crs_slice.lef

eco-spare-maps: $(SPARE_MAPS_SLICE_DEF) $(SPARE_MAPS_TOP_DEF) $(SPARE_MAPS_SLICE_USED) $(SPARE_MAPS_TOP_USED) scripts/spare_map.py
	@mkdir -p $(SPARE_MAPS_DIR)
	$(PYTHON) scripts/spare_map.py $(SPARE_MAPS_SLICE_DEF) $(SPARE_MAPS_DIR)/spares_used_slice.png --width 800 \
		--used $(SPARE_MAPS_SLICE_USED) --lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
		--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
	$(PYTHON) scripts/spare_map.py $(SPARE_MAPS_TOP_DEF) $(SPARE_MAPS_DIR)/spares_used_top.png --width 1600 \
		--used $(SPARE_MAPS_TOP_USED) --lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
		--lef $(PLATFORM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --lef $(SPARE_MAPS_SLICE_LEF)

# Used spares in the spare class
# A list that names a spare neither level holds must fail every check, and so must
# one that names a spare still tied off as placed. Both run on the released layouts.
SPARES_USED_SELFTEST := $(SPARES_DIR)/used_selftest
SPARES_UNKNOWN := tests/cases/spares/used_unknown.txt
SPARES_TIED := tests/cases/spares/used_tied.txt
spares_unknown_pattern = spare_f99_nand7 is listed as used.* is no instance of crs_(slice|top)
spares_tied_pattern = spare_f0_or0 is listed as used but is still fully tied off

spares-used-selftest: $(SLICE_SIM_NETLIST) $(TOP_SIM_NETLIST) $(SPARES_UNKNOWN) $(SPARES_TIED)
	@mkdir -p $(SPARES_USED_SELFTEST)
	@$(call spares_expect_failure,$(call spares_run,$(spares_slice) SPARES_USED=$(SPARES_UNKNOWN),$(SPARES_USED_SELFTEST)/report_unknown),$(SPARES_USED_SELFTEST)/report_unknown,^spares: crs_slice used $(spares_unknown_pattern) FAIL$$,spares,the unknown spare was refused)
	@$(call spares_expect_failure,$(call spares_chains,$(SLICE_SIM_NETLIST) --top crs_slice,$(SPARES_USED_SELFTEST)/chains_unknown,crs_slice,$(SPARES_UNKNOWN)),$(SPARES_USED_SELFTEST)/chains_unknown,^trace: FAIL $(spares_unknown_pattern),chain trace,the unknown spare was refused)
	@$(call spares_expect_failure,$(call spares_scan_enable,$(SPARES_USED_SELFTEST)/scan_enable_unknown,$(SPARES_UNKNOWN)),$(SPARES_USED_SELFTEST)/scan_enable_unknown,^scan enable: spare FAIL. $(spares_unknown_pattern),scan enable,the unknown spare was refused)
	@$(call spares_expect_failure,$(call spares_hold_area,crs_slice,$(SPARES_USED_SELFTEST)/hold_area_unknown,$(SPARES_UNKNOWN)),$(SPARES_USED_SELFTEST)/hold_area_unknown,^hold_area: crs_slice: spare FAIL. $(spares_unknown_pattern),hold area,the unknown spare was refused)
	@$(call spares_hold_area,crs_top,$(SPARES_USED_SELFTEST)/hold_count)
	@$(call spares_expect_failure,$(call spares_hold_cells,$(SPARES_USED_SELFTEST)/hold_count.txt,$(SPARES_USED_SELFTEST)/hold_cells_unknown,$(SPARES_UNKNOWN)),$(SPARES_USED_SELFTEST)/hold_cells_unknown,^hold_cells: spare FAIL. $(spares_unknown_pattern),hold cells,the unknown spare was refused)
	@$(call spares_expect_failure,$(call spares_run,$(spares_top) SPARES_USED=$(SPARES_TIED),$(SPARES_USED_SELFTEST)/report_tied),$(SPARES_USED_SELFTEST)/report_tied,^spares: crs_top used $(spares_tied_pattern) FAIL$$,spares,the spare still tied off was caught)
	@$(call spares_expect_failure,$(call spares_chains,$(SLICE_SIM_NETLIST) --top crs_slice,$(SPARES_USED_SELFTEST)/chains_tied,crs_slice,$(SPARES_TIED)),$(SPARES_USED_SELFTEST)/chains_tied,^trace: FAIL $(spares_tied_pattern),chain trace,the spare still tied off was caught)
	@$(call spares_expect_failure,$(call spares_scan_enable,$(SPARES_USED_SELFTEST)/scan_enable_tied,$(SPARES_TIED)),$(SPARES_USED_SELFTEST)/scan_enable_tied,^scan enable: spare FAIL. $(spares_tied_pattern),scan enable,the spare still tied off was caught)
