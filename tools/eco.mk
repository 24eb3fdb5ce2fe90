# Metal-only change on release 2.0's base layers: patched sources, start check, the change at each level,
# its sign-off runs and the rehearsal
# Outside the build and CI since the layout of the reset-mended RTL, which is built from the RTL; these rules
# run at commit 29dd4c8, where the Makefile includes them.

# The base is release 2.0's own routed databases, held to the digests that release 2.0's run writes
ECO_BASE ?= build
ECO_BASE_SLICE ?= $(ECO_BASE)/flow_slice
ECO_BASE_TOP ?= $(ECO_BASE)/flow_top
ECO_BASE_LAYOUTS = $(ECO_BASE_SLICE)/final/crs_slice.def $(ECO_BASE_SLICE)/final/crs_slice.gds \
	$(ECO_BASE_TOP)/final/crs_top.def $(ECO_BASE_TOP)/final/crs_top.gds
ECO_BASE_DIGESTS ?= views/release20/layout_digests.txt
# The change keeps the slice's outline and pins, and its abstract covers every routing layer, so the base's
# abstract serves the top's change
ECO_SLICE_LEF ?= $(ECO_BASE_SLICE)/views/crs_slice.lef
ECO_BUILD ?= build/eco
ECO_SIGNOFF ?= $(ECO_BUILD)/signoff
ECO_SLICE_FINAL := $(ECO_BUILD)/flow_slice/final
ECO_TOP_FINAL := $(ECO_BUILD)/flow_top/final
ECO_SLICE_VIEWS := $(ECO_BUILD)/flow_slice/views
ECO_LAYPNR ?= laypnr -threads 4 -no_splash -exit
ECO_STAGE_SCRIPTS := flow/eco/revision.tcl flow/eco/pick_spares.py flow/eco/find_net.py

# The change's gates may take spares this far from the registers they serve; the ring's capture path from
# the ring inputs to the read word allows it
ECO_TOP_DISTANCE_UM ?= 250
ECO_SLICE_DISTANCE_UM ?= 250

# The change, as a patch on a copy of rtl/ and the change list of each level
ECO_PATCHES ?= eco/rehearsal_rtl.patch
ECO_SLICE_SPEC ?= flow/eco/slice_revision.tcl
ECO_TOP_SPEC ?= flow/eco/top_revision.tcl

# Bench runs that the copy's design files leave out, for a change that the locked bench's tables do not hold
ECO_BENCH_LEFT_OUT ?=

.PHONY: eco-source eco-synth eco-start eco-start-selftest eco-base-digests eco-slice eco-top eco-slice-signoff eco-top-signoff \
	eco-slice-views eco-layout-digests FORCE

# Patched sources
# rtl/ is copied and patched in a staging folder; tb/ stays the locked bench and is read where it stands.
# GNU patch leaves no reject file with -r - and takes no fuzz with --fuzz=0, so a hunk that does not fit
# exactly stops the copy. Only files whose content changed are replaced, so synthesis is not redone.
ECO_SOURCE := $(ECO_BUILD)/source
ECO_STAGE := $(ECO_BUILD)/source.new
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_SLICE_SOURCES := $(addprefix $(ECO_SOURCE)/,$(SLICE_SOURCES))
ECO_TOP_SOURCES := $(addprefix $(ECO_SOURCE)/,$(TOP_SOURCES))

define eco_design_copy
import json, os, sys
source_file, target_file, prefix, stage, left_out = sys.argv[1:6]
design = json.load(open(source_file))
design["files"] = [prefix + name if name.startswith("rtl/") else name for name in design["files"]]
bench = design["bench"]
bench["files"] = [prefix + name if name.startswith("rtl/") else name for name in bench["files"]]
dropped = [run for run in bench["plusargs"] if run in left_out.split()]
bench["plusargs"] = [run for run in bench["plusargs"] if run not in dropped]
for run in left_out.split():
    if run not in dropped:
        sys.exit(f"eco-source: {source_file} has no bench run {run} to leave out")
for name in design["files"] + bench["files"]:
    local = stage + name[len(prefix):] if name.startswith(prefix) else name
    if not os.path.isfile(local):
        sys.exit(f"eco-source: {target_file} names {name}, which is missing")
json.dump(design, open(target_file, "w"), indent=2)
print(f"eco-source: {target_file.removesuffix('.new')}, {len(bench['plusargs'])} bench runs" + (f", left out {' '.join(dropped)}" if dropped else ""))
endef
export eco_design_copy

eco-synth: $(ECO_SYNTH)/slice/crs_slice.v $(ECO_SYNTH)/top/crs_top.v

eco-source: $(ECO_SOURCE)/design.json $(ECO_SOURCE)/designs/crs_slice.json

$(ECO_SOURCE)/patched.stamp: $(wildcard rtl/*.sv) $(ECO_PATCHES)
	@rm -rf $(ECO_STAGE)
	@mkdir -p $(ECO_STAGE)
	@cp -r rtl $(ECO_STAGE)/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch_file"; \
	  patch -d $(ECO_STAGE) -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch_file \
	    || { echo "eco-source: FAIL, $$patch_file does not apply to rtl/"; exit 1; }; \
	done
	@mkdir -p $(ECO_SOURCE)
	@set -o pipefail; rsync -r --checksum --delete --exclude patched.stamp --exclude '*.json' --exclude designs \
	  --itemize-changes $(ECO_STAGE)/ $(ECO_SOURCE)/ \
	  | sed -n -e 's/^>f[^ ]* /eco-source: new content in /p' -e 's/^\*deleting */eco-source: removed /p'
	@rm -rf $(ECO_STAGE)
	@touch $@
	@echo "eco-source: patched sources in $(ECO_SOURCE)"

# Point the design files at the copy, each rewritten only when it changes
$(ECO_SOURCE)/design.json $(ECO_SOURCE)/designs/crs_slice.json: $(ECO_SOURCE)/%.json: %.json $(ECO_SOURCE)/patched.stamp FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c "$$eco_design_copy" $< $@.new $(ECO_SOURCE)/ $(ECO_SOURCE)/ "$(ECO_BENCH_LEFT_OUT)"
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(sort $(ECO_SLICE_SOURCES) $(ECO_TOP_SOURCES)): $(ECO_SOURCE)/patched.stamp ;

# File lists, rewritten only when they change
$(ECO_SYNTH)/slice/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_SLICE_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/top/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesise the patched copy with the mainline's script, the top with the slices as black boxes
$(ECO_SYNTH)/slice/crs_slice.v: $(ECO_SYNTH)/slice/files.f $(ECO_SLICE_SOURCES) $(SLICE_SDC) tools/synth.tcl
	$(call logged,$(GATESYN) tools/synth.tcl crs_slice $< $(@D),$(@D)/synth.log)

$(ECO_SYNTH)/top/crs_top.v: $(ECO_SYNTH)/top/files.f $(ECO_TOP_SOURCES) $(TOP_SDC_FILES) tools/synth.tcl
	$(call logged,$(GATESYN) tools/synth.tcl crs_top $< $(@D) crs_slice,$(@D)/synth.log)

# Hold the base to its digest list before any change
# The list and the layouts are named in the recipe and not as prerequisites, so that no rule here builds a base.
eco-start: $(ECO_BUILD)/start.passed

eco_start_check = test -f $(1) || { echo "eco-start: FAIL, the digest list $(1) is missing"; exit 1; }; \
	for layout in $(ECO_BASE_LAYOUTS); do \
	  test -f $$layout || { echo "eco-start: FAIL, $$layout is missing"; exit 1; }; \
	done; \
	$(PYTHON) scripts/layout_digest.py $(ECO_BASE_LAYOUTS) --check $(1)

$(ECO_BUILD)/start.passed: scripts/layout_digest.py FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@$(call eco_start_check,$(ECO_BASE_DIGESTS))
	@echo "eco-start: pass, $(ECO_BASE) matches $(ECO_BASE_DIGESTS)"
	@touch $@

# A missing list and a list with one digest changed must each stop the start check
ECO_START_SELFTEST := $(ECO_BUILD)/selftest/start

eco-start-selftest: scripts/layout_digest.py
	@mkdir -p $(ECO_START_SELFTEST)
	@if ( $(call eco_start_check,$(ECO_START_SELFTEST)/none.txt) ) > $(ECO_START_SELFTEST)/missing.log 2>&1; then \
	  echo "eco-start-selftest: FAIL, a missing digest list passed"; exit 1; fi
	@grep -q 'digest list .* is missing' $(ECO_START_SELFTEST)/missing.log \
	  || { cat $(ECO_START_SELFTEST)/missing.log; echo "eco-start-selftest: FAIL, no report of the missing list"; exit 1; }
	@$(PYTHON) scripts/layout_digest.py $(ECO_BASE_LAYOUTS) --write $(ECO_START_SELFTEST)/changed.txt > /dev/null
	@$(PYTHON) -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  open(path, "w").write(re.sub(r"^(.)(\S+  crs_top\.def)$$", lambda m: ("1" if m[1] == "0" else "0") + m[2], text, flags=re.M))' \
	  $(ECO_START_SELFTEST)/changed.txt
	@if ( $(call eco_start_check,$(ECO_START_SELFTEST)/changed.txt) ) > $(ECO_START_SELFTEST)/changed.log 2>&1; then \
	  echo "eco-start-selftest: FAIL, a changed digest passed"; exit 1; fi
	@grep -q 'crs_top.def' $(ECO_START_SELFTEST)/changed.log \
	  || { cat $(ECO_START_SELFTEST)/changed.log; echo "eco-start-selftest: FAIL, no report of the changed digest"; exit 1; }
	@echo "eco-start-selftest: pass, the missing list and the changed digest each stopped the start check"

# Digests of the base as it stands, for a run on a base whose release has written no list yet
eco-base-digests: scripts/layout_digest.py
	@mkdir -p $(ECO_BUILD)
	$(PYTHON) scripts/layout_digest.py $(ECO_BASE_LAYOUTS) --write $(ECO_BUILD)/base_digests.txt

# Slice change on its final database
eco-slice: $(ECO_SLICE_FINAL)/crs_slice.gds

$(ECO_SLICE_FINAL)/crs_slice.def: $(ECO_BUILD)/start.passed $(ECO_STAGE_SCRIPTS) $(ECO_SLICE_SPEC)
	@mkdir -p $(@D)
	@rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_LEVEL=crs_slice ECO_OUT=$(@D) ECO_DB=$(ECO_BASE_SLICE)/final/crs_slice.odb \
	  ECO_LEFS="$(SRAM_DIR)/lef/$(BANK_MACRO).lef" ECO_SPEC=$(ECO_SLICE_SPEC) \
	  ECO_MAX_DISTANCE=$(ECO_SLICE_DISTANCE_UM) $(ECO_LAYPNR) -log $(@D)/eco.log flow/eco/revision.tcl > /dev/null
	@grep -h '^eco: \|^pick_spares: \|^find_net: ' $(@D)/eco.log > $(@D)/summary.rpt
	@grep -q '^eco: crs_slice pass' $(@D)/eco.log || { cat $(@D)/summary.rpt; echo "eco.mk: the slice's change did not finish"; rm -f $@; exit 1; }

$(ECO_SLICE_FINAL)/crs_slice.gds: $(ECO_SLICE_FINAL)/crs_slice.def flow/slice/gds.py
	$(call logged,$(KLAYOUT_PYTHON) flow/slice/gds.py --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --def $< --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(SRAM_DIR)/lef/$(BANK_MACRO).lef --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  --gds $(SRAM_DIR)/gds/$(BANK_MACRO).gds --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_' --top crs_slice \
	  --out $@,$(ECO_SLICE_FINAL)/gds.log)

# Top change on its final database
eco-top: $(ECO_TOP_FINAL)/crs_top.gds

$(ECO_TOP_FINAL)/crs_top.def: $(ECO_BUILD)/start.passed $(ECO_STAGE_SCRIPTS) $(ECO_TOP_SPEC)
	@test -f $(ECO_SLICE_LEF) || { echo "eco.mk: the slice's abstract $(ECO_SLICE_LEF) is missing"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_LEVEL=crs_top ECO_OUT=$(@D) ECO_DB=$(ECO_BASE_TOP)/final/crs_top.odb \
	  ECO_LEFS="$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(ECO_SLICE_LEF)" \
	  ECO_SPEC=$(ECO_TOP_SPEC) ECO_MAX_DISTANCE=$(ECO_TOP_DISTANCE_UM) \
	  $(ECO_LAYPNR) -log $(@D)/eco.log flow/eco/revision.tcl > /dev/null
	@grep -h '^eco: \|^pick_spares: \|^find_net: ' $(@D)/eco.log > $(@D)/summary.rpt
	@grep -q '^eco: crs_top pass' $(@D)/eco.log || { cat $(@D)/summary.rpt; echo "eco.mk: the top's change did not finish"; rm -f $@; exit 1; }

$(ECO_TOP_FINAL)/crs_top.gds: $(ECO_TOP_FINAL)/crs_top.def $(ECO_SLICE_FINAL)/crs_slice.gds flow/top/gds.py
	$(call logged,PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen klayout -zz -r flow/top/gds.py \
		-rd def_file=$< -rd slice_lef=$(ECO_SLICE_LEF) -rd slice_gds=$(ECO_SLICE_FINAL)/crs_slice.gds \
		-rd out=$@.new,$(ECO_TOP_FINAL)/gds.log)
	@mv $@.new $@

# Sign-off variables of the change: its base, its layouts and the changed slice's views
ECO_SIGNOFF_SLICE_VIEWS ?= $(ECO_BUILD)/views/crs_slice
ECO_SLICE_SIGNOFF_VARS = -D base=$(ECO_BASE_SLICE) -D layout=$(ECO_SLICE_FINAL) -D source=$(ECO_SOURCE) \
	-D synth=$(ECO_SYNTH)
ECO_TOP_SIGNOFF_VARS = -D base=$(ECO_BASE_TOP) -D layout=$(ECO_TOP_FINAL) -D source=$(ECO_SOURCE) \
	-D synth=$(ECO_SYNTH) -D slice_gds=$(ECO_SLICE_FINAL)/crs_slice.gds -D slice_views=$(ECO_SIGNOFF_SLICE_VIEWS) \
	-D slice_report=$(ECO_SIGNOFF)/crs_slice/report.json

# Whole sign-off runs of the changed levels
eco-slice-signoff: $(ECO_SLICE_FINAL)/crs_slice.gds eco-synth eco-source
	$(SIGNOFF) run signoff/crs_slice_eco.toml $(ECO_SLICE_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(ECO_SIGNOFF)/crs_slice

eco-top-signoff: $(ECO_TOP_FINAL)/crs_top.gds eco-synth eco-source
	@test -f $(ECO_BUILD)/views/crs_slice/crs_slice_fast.lib || { echo "eco.mk: build the changed slice's views first (make handoff-slice-views)"; exit 1; }
	$(SIGNOFF) run signoff/crs_top_eco.toml $(ECO_TOP_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(ECO_SIGNOFF)/crs_top

# The changed slice's views, also where the checks of a level above look for them
# The latency view of the stagger check reads the slice's constraints without port drivers, as the views do.
eco-slice-views: handoff-slice-views
	@mkdir -p $(ECO_SLICE_VIEWS)
	cp $(HANDOFF_SLICE_VIEWS)/crs_slice.lef $(foreach corner,slow typ fast,$(HANDOFF_SLICE_VIEWS)/crs_slice_$(corner).lib) \
	  $(ECO_SLICE_VIEWS)/
	for corner in slow typ fast; do \
	  grep -v -E '^\s*set_driving_cell' $(SLICE_SDC) > $(ECO_SLICE_VIEWS)/crs_slice_views_$$corner.sdc; \
	done

# Digests of both changed levels' final DEF and GDS
ECO_LAYOUT_FILES := $(ECO_SLICE_FINAL)/crs_slice.def $(ECO_SLICE_FINAL)/crs_slice.gds \
	$(ECO_TOP_FINAL)/crs_top.def $(ECO_TOP_FINAL)/crs_top.gds
ECO_RELEASE ?= $(ECO_BUILD)/release

eco-layout-digests: $(ECO_LAYOUT_FILES) scripts/layout_digest.py
	@mkdir -p $(ECO_RELEASE)
	$(PYTHON) scripts/layout_digest.py $(ECO_LAYOUT_FILES) --write $(ECO_RELEASE)/layout_digests.txt

# The project's own checks on the changed layouts
# They are the release targets, pointed at the changed databases, the changed levels' sign-off runs and
# folders of their own under the change's build folder. The final DEF and GDS come from the change and not
# from the flow's stages, so make is told not to remake them; what is made from the databases follows them.
# The change rewires no scan pin, so the slice's chains and the floorplan stages are those of the base.
ECO_CHECK_VARS = SLICE_BUILD=$(ECO_BUILD)/flow_slice TOP_BUILD=$(ECO_BUILD)/flow_top SIGNOFF_OUT=$(ECO_SIGNOFF) \
	ANALYSIS=$(ECO_BUILD)/analysis SIMS_BUILD=$(ECO_BUILD)/sims RELEASE_BUILD=$(ECO_RELEASE) \
	SPARES_USED_SLICE=$(ECO_SLICE_FINAL)/spares_used.txt SPARES_USED_TOP=$(ECO_TOP_FINAL)/spares_used.txt \
	OUTLINE_SLICE_BUILD=$(ECO_BASE_SLICE) SLICE_CHAINS=$(ECO_BASE_TOP)/abstract/crs_slice_chains.rpt \
	ECO_CHECKS_START_SLICE=$(ECO_BASE_SLICE) ECO_CHECKS_START_TOP=$(ECO_BASE_TOP)
ECO_KEEP := $(addprefix -o ,$(ECO_LAYOUT_FILES) $(ECO_TOP_FINAL)/summary.rpt)
eco_make = $(MAKE) --no-print-directory $(ECO_KEEP) $(ECO_CHECK_VARS)

.PHONY: eco-checks eco-late-checks eco-handoff

# The spare report runs last: where the change could not keep a reach, it fails, and the miss must be listed
# in signoff/pending.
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
	$(SIGNOFF) run signoff/crs_slice_eco.toml $(ECO_SLICE_SIGNOFF_VARS) --only drc -j 2 --out $(ECO_SIGNOFF)/crs_slice.extra

eco-extra-drc-top: $(ECO_TOP_FINAL)/crs_top.gds
	$(SIGNOFF) run signoff/crs_top_eco_extra.toml $(ECO_TOP_SIGNOFF_VARS) --only drc -j 2 --out $(ECO_SIGNOFF)/crs_top.extra

eco-antenna-strict: $(ECO_TOP_FINAL)/crs_top.gds scripts/antenna_strict.py
	$(PYTHON) scripts/antenna_strict.py $< crs_top $(ECO_BUILD)/antenna_strict

# Rehearsal of the stage on a release 2.0 build: metal revision 1 on base layers 2.0
# The change takes REVISION from 0x00002000 to 0x00002001 at every node. The locked bench's table holds no
# such release, so the sign-off bench runs the other runs of the design file, ring_load must fail on the
# REVISION reads alone, at every node, and the gate-level read holds the changed netlists to the value below.
# Judged by frozen and equiv at both levels, the bench, the gate-level read and make spares; not a release.
REHEARSAL := $(ECO_BUILD)/rehearsal
REHEARSAL_REVISION := 00002001
REHEARSAL_BENCH_REVISION := 00002000
REHEARSAL_LEFT_OUT := +test=ring_load
REHEARSAL_VARS = ECO_BENCH_LEFT_OUT=$(REHEARSAL_LEFT_OUT) ECO_BASE=$(ECO_BASE) ECO_BASE_SLICE=$(ECO_BASE_SLICE) \
	ECO_BASE_TOP=$(ECO_BASE_TOP) ECO_BASE_DIGESTS=$(ECO_BASE_DIGESTS) ECO_SLICE_LEF=$(ECO_SLICE_LEF) \
	ECO_BUILD=$(ECO_BUILD) ECO_SIGNOFF_SLICE_VIEWS=$(ECO_BASE_SLICE)/views
rehearsal_make = $(MAKE) --no-print-directory $(REHEARSAL_VARS)
REHEARSAL_SIGNOFF_JOBS ?= 4
.PHONY: rehearsal rehearsal-layouts rehearsal-frozen-equiv rehearsal-bench rehearsal-ring-load rehearsal-revision \
	rehearsal-spares

# Run one step into its own log and note its verdict in the summary
rehearsal_step = echo "rehearsal: $(1) running, $(REHEARSAL)/$(1).log"; \
	if { $(2); } > $(REHEARSAL)/$(1).log 2>&1; then echo "rehearsal: $(1) pass" >> $(REHEARSAL)/steps.txt; \
	else echo "rehearsal: $(1) FAIL, $(REHEARSAL)/$(1).log" >> $(REHEARSAL)/steps.txt; status=1; fi; \
	tail -n 1 $(REHEARSAL)/steps.txt

rehearsal:
	@rm -rf $(REHEARSAL)
	@mkdir -p $(REHEARSAL)
	@echo "rehearsal: base $(ECO_BASE_SLICE) and $(ECO_BASE_TOP), digests $(ECO_BASE_DIGESTS)" > $(REHEARSAL)/steps.txt
	@status=0; \
	$(call rehearsal_step,start,$(rehearsal_make) eco-start eco-start-selftest); \
	if [ $$status = 0 ]; then \
	  $(call rehearsal_step,layouts,$(rehearsal_make) rehearsal-layouts); \
	fi; \
	if [ $$status = 0 ]; then \
	  $(call rehearsal_step,frozen_equiv,$(rehearsal_make) rehearsal-frozen-equiv); \
	  $(call rehearsal_step,bench,$(rehearsal_make) rehearsal-bench); \
	  $(call rehearsal_step,ring_load,$(rehearsal_make) rehearsal-ring-load); \
	  $(call rehearsal_step,revision,$(rehearsal_make) rehearsal-revision); \
	  $(call rehearsal_step,spares,$(rehearsal_make) rehearsal-spares); \
	else \
	  echo "rehearsal: no change was made, so frozen, equiv, the bench, the read and the spares were not run" >> $(REHEARSAL)/steps.txt; \
	fi; \
	$(PYTHON) flow/eco/rehearsal_summary.py $(REHEARSAL) --signoff $(ECO_SIGNOFF) --slice $(ECO_SLICE_FINAL) \
	  --top $(ECO_TOP_FINAL) --out $(REHEARSAL)/summary.txt || status=1; \
	cat $(REHEARSAL)/summary.txt; \
	exit $$status

# Both levels changed, the slice first
rehearsal-layouts:
	$(MAKE) --no-print-directory eco-source eco-synth
	$(MAKE) --no-print-directory eco-slice
	$(MAKE) --no-print-directory eco-top

# frozen, equiv and the goals of both changed levels, each into its own folder
# The top reads the slices by the base's views, whose pins and outline the change keeps.
rehearsal-frozen-equiv:
	@status=0; \
	$(SIGNOFF) run signoff/crs_slice_eco.toml --only frozen,equiv -v $(ECO_SLICE_SIGNOFF_VARS) \
	  -j $(REHEARSAL_SIGNOFF_JOBS) --out $(ECO_SIGNOFF)/crs_slice.rehearsal || status=1; \
	$(SIGNOFF) run signoff/crs_top_eco.toml --only frozen,equiv -v $(ECO_TOP_SIGNOFF_VARS) \
	  -j $(REHEARSAL_SIGNOFF_JOBS) --out $(ECO_SIGNOFF)/crs_top.rehearsal || status=1; \
	exit $$status

# The locked bench on the changed RTL, without ring_load
rehearsal-bench: eco-source
	$(SIGNOFF) run signoff/crs_top_eco.toml --only lock,design,bench -v $(ECO_TOP_SIGNOFF_VARS) \
	  -j $(REHEARSAL_SIGNOFF_JOBS) --out $(ECO_SIGNOFF)/crs_top.bench

# ring_load of the locked bench on the changed RTL, which must fail on the REVISION reads alone, at every node
REHEARSAL_RING_REPORT = $(REVISION_PLACE) read $(REHEARSAL_REVISION), expected $(REHEARSAL_BENCH_REVISION) for release 2\.0
REHEARSAL_RING_ALSO = $(REVISION_PLACE) read $(REHEARSAL_REVISION): bits 7:0 are not zero on release 2\.0, which makes new base layers

rehearsal-ring-load: BENCH_RELEASE_PERIOD = 7.692
rehearsal-ring-load: eco-source
	@mkdir -p $(REHEARSAL)
	$(call bench_release_failure,$(ECO_TOP_SOURCES),2.0,$(REHEARSAL)/ring_load_run.log,$(REHEARSAL_RING_REPORT),$(RING_NODES),$(REHEARSAL_RING_ALSO))

# REVISION read through the ring of the changed netlists, against the rehearsal's value
# The read's testbench takes the expected value from the run (+revision=), as the release checks give it theirs.
rehearsal-revision: $(ECO_TOP_FINAL)/crs_top.v $(ECO_SLICE_FINAL)/crs_slice.v tests/revision/revision_tb.sv
	@mkdir -p $(REHEARSAL)/revision
	$(call sims_logged,$(simulate) $(ECO_SOURCE)/rtl/crs_pkg.sv $(ECO_TOP_FINAL)/crs_top.v $(ECO_SLICE_FINAL)/crs_slice.v \
	  $(SRAM_MODELS) tests/revision/revision_tb.sv $(KIT_MODELS) --top revision_tb +revision=$(REHEARSAL_REVISION),$(REHEARSAL)/revision/revision.log)

# The spare report on the changed layouts, with the spares that the change used counted as cells, and its
# self-tests on them
# A base that an earlier change made carries its own list, which counts too.
rehearsal-spares:
	@mkdir -p $(REHEARSAL)
	@for level in slice top; do \
	  base=$$( [ $$level = slice ] && echo $(ECO_BASE_SLICE) || echo $(ECO_BASE_TOP) ); \
	  changed=$$( [ $$level = slice ] && echo $(ECO_SLICE_FINAL) || echo $(ECO_TOP_FINAL) ); \
	  cat $$changed/spares_used.txt $$(ls $$base/final/spares_used.txt 2>/dev/null) > $(REHEARSAL)/spares_used_$$level.txt || exit 1; \
	done
	$(MAKE) -k --no-print-directory spares spares-selftest ANALYSIS=$(ECO_BUILD)/analysis SLICE_BUILD=$(ECO_BASE_SLICE) \
	  TOP_BUILD=$(ECO_BASE_TOP) SPARES_SLICE_ODB=$(ECO_SLICE_FINAL)/crs_slice.odb SPARES_TOP_ODB=$(ECO_TOP_FINAL)/crs_top.odb \
	  SPARES_USED_SLICE=$(REHEARSAL)/spares_used_slice.txt SPARES_USED_TOP=$(REHEARSAL)/spares_used_top.txt
