# Metal-only change on a released part's base layers: start check, the change at each level, its sign-off runs

# The base is a released part's build, as make release-1.2-base leaves it in its work tree, and the change's
# function is the mainline's sources. Release 1.3 was made so, on release 1.2, with the revision register.
ECO_BASE ?= build/releases/1.2/build
ECO_BASE_SLICE := $(ECO_BASE)/flow_slice
ECO_BASE_TOP := $(ECO_BASE)/flow_top
ECO_BASE_LAYOUTS := $(ECO_BASE_SLICE)/final/crs_slice.def $(ECO_BASE_SLICE)/final/crs_slice.gds \
	$(ECO_BASE_TOP)/final/crs_top.def $(ECO_BASE_TOP)/final/crs_top.gds
ECO_BASE_DIGESTS ?= views/start_digests.txt
ECO_BUILD ?= build/eco
ECO_SIGNOFF ?= $(ECO_BUILD)/signoff
ECO_SLICE_FINAL := $(ECO_BUILD)/flow_slice/final
ECO_TOP_FINAL := $(ECO_BUILD)/flow_top/final
ECO_SLICE_VIEWS := $(ECO_BUILD)/flow_slice/views
ECO_LAYPNR ?= laypnr -threads 4 -no_splash -exit
ECO_STAGE_SCRIPTS := flow/eco/revision.tcl flow/eco/pick_spares.py

# The spares of a top cluster each serve cells that no other cluster of their type reaches, so the
# change takes the ones that lengthen the reach least within this distance of the ring node, which the
# ring's capture timing allows (4.8 ns of setup slack at the node's read word in release 1.2).
ECO_TOP_DISTANCE_UM ?= 250
ECO_SLICE_DISTANCE_UM ?= 250

.PHONY: eco-start eco-slice eco-top eco-slice-signoff eco-top-signoff eco-slice-views eco-layout-digests

# Hold the rebuilt base to the released part's committed digests before any change
# The check names the layouts in its recipe and not as prerequisites, so that no rule here builds a base.
eco-start: $(ECO_BUILD)/start.passed

$(ECO_BUILD)/start.passed: $(ECO_BASE_DIGESTS) scripts/layout_digest.py
	@mkdir -p $(@D)
	@rm -f $@
	@for layout in $(ECO_BASE_LAYOUTS); do \
	  test -f $$layout || { echo "eco.mk: $$layout is missing; build the base first (make release-1.2-base)"; exit 1; }; \
	done
	$(PYTHON) scripts/layout_digest.py $(ECO_BASE_LAYOUTS) --check $(ECO_BASE_DIGESTS)
	@touch $@

# Slice change on its final database
eco-slice: $(ECO_SLICE_FINAL)/crs_slice.gds

$(ECO_SLICE_FINAL)/crs_slice.def: $(ECO_BUILD)/start.passed $(ECO_STAGE_SCRIPTS) flow/eco/slice_revision.tcl
	@mkdir -p $(@D)
	@rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_LEVEL=crs_slice ECO_OUT=$(@D) ECO_DB=$(ECO_BASE_SLICE)/final/crs_slice.odb \
	  ECO_LEFS="$(SRAM_DIR)/lef/$(BANK_MACRO).lef" ECO_SPEC=flow/eco/slice_revision.tcl \
	  ECO_MAX_DISTANCE=$(ECO_SLICE_DISTANCE_UM) $(ECO_LAYPNR) -log $(@D)/eco.log flow/eco/revision.tcl
	@grep -q '^eco: crs_slice pass' $(@D)/eco.log || { echo "eco.mk: the slice's change did not finish"; rm -f $@; exit 1; }

$(ECO_SLICE_FINAL)/crs_slice.gds: $(ECO_SLICE_FINAL)/crs_slice.def flow/slice/gds.py
	$(call logged,$(KLAYOUT_PYTHON) flow/slice/gds.py --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --def $< --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(SRAM_DIR)/lef/$(BANK_MACRO).lef --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  --gds $(SRAM_DIR)/gds/$(BANK_MACRO).gds --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_' --top crs_slice \
	  --out $@,$(ECO_SLICE_FINAL)/gds.log)

# Whole sign-off runs of the changed levels
eco-slice-signoff: $(ECO_SLICE_FINAL)/crs_slice.gds slice-synth
	$(SIGNOFF) run signoff/crs_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)/crs_slice

eco-top-signoff: $(ECO_TOP_FINAL)/crs_top.gds top-synth
	@test -f $(ECO_SLICE_VIEWS)/crs_slice_fast.lib || { echo "eco.mk: build the slice's views first (make handoff-slice-views)"; exit 1; }
	$(SIGNOFF) run signoff/crs_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)/crs_top

# Top change on its final database, on the changed slice's abstract
eco-top: $(ECO_TOP_FINAL)/crs_top.gds

$(ECO_TOP_FINAL)/crs_top.def: $(ECO_BUILD)/start.passed $(ECO_STAGE_SCRIPTS) flow/eco/top_revision.tcl
	@test -f $(ECO_SLICE_VIEWS)/crs_slice.lef || { echo "eco.mk: build the slice's views first (make handoff-slice-views)"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_LEVEL=crs_top ECO_OUT=$(@D) ECO_DB=$(ECO_BASE_TOP)/final/crs_top.odb \
	  ECO_LEFS="$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(ECO_SLICE_VIEWS)/crs_slice.lef" \
	  ECO_SPEC=flow/eco/top_revision.tcl ECO_MAX_DISTANCE=$(ECO_TOP_DISTANCE_UM) \
	  $(ECO_LAYPNR) -log $(@D)/eco.log flow/eco/revision.tcl
	@grep -q '^eco: crs_top pass' $(@D)/eco.log || { echo "eco.mk: the top's change did not finish"; rm -f $@; exit 1; }
	@grep -h '^eco: \|^pick_spares: ' $(@D)/eco.log > $(@D)/summary.rpt

$(ECO_TOP_FINAL)/crs_top.gds: $(ECO_TOP_FINAL)/crs_top.def $(ECO_SLICE_FINAL)/crs_slice.gds flow/top/gds.py
	$(call logged,PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen klayout -zz -r flow/top/gds.py \
		-rd def_file=$< -rd slice_lef=$(ECO_SLICE_VIEWS)/crs_slice.lef -rd slice_gds=$(ECO_SLICE_FINAL)/crs_slice.gds \
		-rd out=$@.new,$(ECO_TOP_FINAL)/gds.log)
	@mv $@.new $@

# The changed slice's views, also where the checks of a level above look for them
# The latency view of the stagger check reads the slice's constraints without port drivers, as the views do.
eco-slice-views: handoff-slice-views
	@mkdir -p $(ECO_BUILD)/flow_slice/views
	cp $(HANDOFF_SLICE_VIEWS)/crs_slice.lef $(foreach corner,slow typ fast,$(HANDOFF_SLICE_VIEWS)/crs_slice_$(corner).lib) \
	  $(ECO_BUILD)/flow_slice/views/
	for corner in slow typ fast; do \
	  grep -v -E '^\s*set_driving_cell' $(SLICE_SDC) > $(ECO_BUILD)/flow_slice/views/crs_slice_views_$$corner.sdc; \
	done

# Digests of both changed levels' final DEF and GDS
ECO_LAYOUT_FILES := $(ECO_SLICE_FINAL)/crs_slice.def $(ECO_SLICE_FINAL)/crs_slice.gds \
	$(ECO_TOP_FINAL)/crs_top.def $(ECO_TOP_FINAL)/crs_top.gds
ECO_RELEASE ?= $(ECO_BUILD)/release

eco-layout-digests: $(ECO_LAYOUT_FILES) scripts/layout_digest.py
	@mkdir -p $(ECO_RELEASE)
	$(PYTHON) scripts/layout_digest.py $(ECO_LAYOUT_FILES) --write $(ECO_RELEASE)/layout_digests.txt

# The change's layouts alone, held to a digest list when one is named
# The changed slice's views for the top come from the changed slice's sign-off extraction.
ECO_EXPECTED_DIGESTS ?=
.PHONY: eco-layouts

eco-layouts: eco-start
	$(MAKE) --no-print-directory eco-slice
	$(SIGNOFF) run signoff/crs_slice_eco.toml --only parasitics -j 4 --out $(ECO_SIGNOFF)/crs_slice \
	  > $(ECO_BUILD)/slice_parasitics.log 2>&1 || { tail -5 $(ECO_BUILD)/slice_parasitics.log; exit 1; }
	$(MAKE) --no-print-directory eco-slice-views
	$(MAKE) --no-print-directory eco-top eco-layout-digests
	$(if $(ECO_EXPECTED_DIGESTS),$(PYTHON) scripts/layout_digest.py $(ECO_LAYOUT_FILES) --check $(ECO_EXPECTED_DIGESTS))

# The project's own checks on the changed layouts
# They are the release targets, pointed at the changed databases, the changed levels' sign-off runs and
# folders of their own under the change's build folder. The final DEF and GDS come from the change and not
# from the flow's stages, so make is told not to remake them; what is made from the databases follows them.
# The change rewires no scan pin, so the slice's chains and the floorplan stages are those of the base.
ECO_CHECK_VARS := SLICE_BUILD=$(ECO_BUILD)/flow_slice TOP_BUILD=$(ECO_BUILD)/flow_top SIGNOFF_OUT=$(ECO_SIGNOFF) \
	ANALYSIS=$(ECO_BUILD)/analysis SIMS_BUILD=$(ECO_BUILD)/sims RELEASE_BUILD=$(ECO_RELEASE) \
	SPARES_USED_SLICE=$(ECO_SLICE_FINAL)/spares_used.txt SPARES_USED_TOP=$(ECO_TOP_FINAL)/spares_used.txt \
	OUTLINE_SLICE_BUILD=$(ECO_BASE_SLICE) SLICE_CHAINS=$(ECO_BASE_TOP)/abstract/crs_slice_chains.rpt \
	ECO_CHECKS_START_SLICE=$(ECO_BASE_SLICE) ECO_CHECKS_START_TOP=$(ECO_BASE_TOP)
ECO_KEEP := $(addprefix -o ,$(ECO_LAYOUT_FILES) $(ECO_TOP_FINAL)/summary.rpt)
eco_make = $(MAKE) --no-print-directory $(ECO_KEEP) $(ECO_CHECK_VARS)

.PHONY: eco-checks eco-late-checks eco-handoff

# The spare report runs last: where the change could not keep a reach, it fails, and the miss must be listed
# in signoff/pending (release 1.3's top is).
ECO_RELEASE_CHECKS := scan-sim stagger-sim xprop-sim reset-level-sim bist-campaign bist-campaign-selftest workload-sim \
	top-scan-enable hold-area outline-check spares-selftest spares-checks spares-checks-selftest

eco-checks: $(ECO_LAYOUT_FILES)
	$(eco_make) -j2 $(ECO_RELEASE_CHECKS) revision-sim revision-sim-selftest eco-masks eco-masks-selftest \
	  spares-used-selftest
	$(eco_make) spares || { echo "eco-checks: FAIL, make spares failed; a reach that the change could not keep is a listed miss"; exit 1; }

eco-late-checks: $(ECO_LAYOUT_FILES)
	@test -f $(ECO_SIGNOFF)/crs_top/report.json || { echo "eco.mk: run the changed top's sign-off first"; exit 1; }
	$(eco_make) ir-drop top-arrivals top-arrivals-selftest flat-timing-signoff flat-timing-signoff-selftest

eco-handoff: $(ECO_LAYOUT_FILES)
	@test -f $(ECO_SIGNOFF)/crs_top/report.json || { echo "eco.mk: run the changed top's sign-off first"; exit 1; }
	$(MAKE) --no-print-directory handoff-top-views handoff-check handoff-check-selftest handoff

# The kit's extra DRC rules on each changed GDS, each in a run of its own, and the stricter antenna deck on the
# changed top
.PHONY: eco-extra-drc-slice eco-extra-drc-top eco-antenna-strict

eco-extra-drc-slice: $(ECO_SLICE_FINAL)/crs_slice.gds
	$(SIGNOFF) run signoff/crs_slice_eco.toml --only drc -j 2 --out $(ECO_SIGNOFF)/crs_slice.extra

eco-extra-drc-top: $(ECO_TOP_FINAL)/crs_top.gds
	$(SIGNOFF) run signoff/crs_top_eco_extra.toml --only drc -j 2 --out $(ECO_SIGNOFF)/crs_top.extra

eco-antenna-strict: $(ECO_TOP_FINAL)/crs_top.gds scripts/antenna_strict.py
	$(PYTHON) scripts/antenna_strict.py $< crs_top $(ECO_BUILD)/antenna_strict
