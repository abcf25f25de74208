# release 1.0 rebuilt from its own commit: the start database of the 1.1 ECO at the
# top, and the layout that the partition must equal
RELEASE_1_0 := 9528a7a84b839b48160f10a7e0c216ab080d44b3
REL10 := build/release-1.0
# the released layouts were built on eight threads, and a rebuild must match them
REL10_THREADS := 8
REL10_FILES := $(addprefix $(REL10)/build/,wce_top/6_final.odb wce_top/6_final.def wce_top/6_final.v \
  wce_top/1_synth.v wce_top/5_place.def wce_top/scan_chains.tsv wce_pgroup/6_final.def)

.PHONY: release-1.0
release-1.0: $(REL10)/check.txt

$(REL10)/src/Makefile:
	@git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null || { echo "release-1.0: FAIL (commit $(RELEASE_1_0)" \
	  "is not in this clone's history, which a shallow clone lacks; the 1.1 top is an ECO on its database)"; exit 1; }
	rm -rf $(REL10)/src && mkdir -p $(REL10)/src $(REL10)/build
	git archive $(RELEASE_1_0) | tar -x -C $(REL10)/src
	ln -sfn ../build $(REL10)/src/build

$(REL10)/built.txt: $(REL10)/src/Makefile
	$(MAKE) -C $(REL10)/src top-eco pg-views pg-gds THREADS=$(REL10_THREADS) CPUS=$(CPUS) > $(REL10)/build.log 2>&1 \
	  || { tail -20 $(REL10)/build.log; echo "release-1.0: FAIL (the release commit did not build, $(REL10)/build.log)"; exit 1; }
	echo $(RELEASE_1_0) > $@

# the rebuilt files against the released ones
$(REL10)/check.txt: $(REL10)/built.txt eco/release-1.0.sha256
	@cd $(REL10)/build && grep -v '^#' $(CURDIR)/eco/release-1.0.sha256 | sha256sum -c - > ../check.log 2>&1 \
	  || { cat ../check.log; echo "release-1.0: FAIL (the rebuild differs from the released layout)"; exit 1; }
	@cp $(REL10)/check.log $@
	@echo "release-1.0: PASS ($$(grep -c ': OK' $@) files equal to the release)"

$(REL10_FILES): $(REL10)/check.txt

# release 1.1 rebuilt from its own commit: the start database of a later ECO at the top
RELEASE_1_1 := a9aa6abb3f000ad7ace48ef61165a4ad175b42ad
REL11 := build/release-1.1
# the start of the 1.2 metal-only ECO: the routed 1.1 top, with its DEF beside it
METAL_START ?= $(REL11)/build/wce_top/7_eco.odb
METAL_START_DEF = $(METAL_START:.odb=.def)
ECO_SPARES ?= eco/release-1.2/wce_top.spares.tcl
REL11_THREADS := 8
REL11_FILES := $(addprefix $(REL11)/build/wce_top/,7_eco.odb 7_eco.def 7_eco.v 1_synth.v scan_chains.tsv \
  reports/eco_changes_1.1.txt)

.PHONY: release-1.1
release-1.1: $(REL11)/check.txt

$(REL11)/src/Makefile:
	@git cat-file -e $(RELEASE_1_1)^{commit} 2>/dev/null || { echo "release-1.1: FAIL (commit $(RELEASE_1_1)" \
	  "is not in this clone's history, which a shallow clone lacks; a later top is an ECO on its database)"; exit 1; }
	rm -rf $(REL11)/src && mkdir -p $(REL11)/src $(REL11)/build
	git archive $(RELEASE_1_1) | tar -x -C $(REL11)/src
	ln -sfn ../build $(REL11)/src/build

# The release commit builds its own partition and reads release 1.0 through a link
# to the checked rebuild above. Its make takes that check as old (-o), so that a
# check written later rebuilds neither 1.0 nor the 1.1 top there.
$(REL11)/built.txt: $(REL11)/src/Makefile $(REL10)/check.txt
	rm -rf $(REL11)/build/release-1.0 && ln -s ../../release-1.0 $(REL11)/build/release-1.0
	$(MAKE) -C $(REL11)/src top-eco top-synth THREADS=$(REL11_THREADS) CPUS=$(CPUS) -o build/release-1.0/check.txt \
	  > $(REL11)/build.log 2>&1 \
	  || { tail -20 $(REL11)/build.log; echo "release-1.1: FAIL (the release commit did not build, $(REL11)/build.log)"; exit 1; }
	echo $(RELEASE_1_1) > $@

$(REL11)/check.txt: $(REL11)/built.txt eco/release-1.1.sha256
	@cd $(REL11)/build && grep -v '^#' $(CURDIR)/eco/release-1.1.sha256 | sha256sum -c - > ../check.log 2>&1 \
	  || { cat ../check.log; echo "release-1.1: FAIL (the rebuild differs from the released layout)"; exit 1; }
	@cp $(REL11)/check.log $@
	@echo "release-1.1: PASS ($$(grep -c ': OK' $@) files equal to the release)"

$(REL11_FILES): $(REL11)/check.txt

# the 1.1 top: the released top, patched by the ECO in two stages
build/wce_top/6_final.odb: $(REL10)/check.txt
	@mkdir -p build/wce_top/reports
	cp $(REL10)/build/wce_top/6_final.odb $(REL10)/build/wce_top/6_final.def $(REL10)/build/wce_top/6_final.v \
	  build/wce_top/
	cp $(REL10)/build/wce_top/scan_chains.tsv build/wce_top/scan_chains_1.0.tsv

ECO_STAGE_INPUTS := flow/eco_procs.tcl flow/eco_guard.tcl flow/common.tcl flow/wce_top.cfg.tcl constraints/wce_top.func.sdc \
  constraints/wce_top.shift.sdc $(PG_VIEWS) build/wce_pgroup/clock_latency.tcl

.PHONY: top-apply top-eco
top-apply: build/wce_top/7_apply.odb
build/wce_top/7_apply.odb: build/wce_top/6_final.odb $(ECO_PATCH) flow/eco_apply.tcl $(ECO_STAGE_INPUTS)
	$(call stage_env,wce_top,eco_apply) ECO_PATCH=$(ECO_PATCH) $(PNR) -log build/wce_top/reports/7_apply.log \
	  flow/eco_apply.tcl > /dev/null || (tail -20 build/wce_top/reports/7_apply.log; exit 1)

top-eco: build/wce_top/7_eco.odb
build/wce_top/7_eco.odb: build/wce_top/7_apply.odb flow/eco_close.tcl flow/eco_check.tcl $(ECO_STAGE_INPUTS)
	$(call stage_env,wce_top,eco_close) $(PNR) -log build/wce_top/reports/7_eco.log \
	  flow/eco_close.tcl > /dev/null || (tail -20 build/wce_top/reports/7_eco.log; exit 1)
	$(call eco_check,wce_top,7_eco)
	cp build/wce_top/eco/scan_chains.tsv build/wce_top/scan_chains.tsv
	cat build/wce_top/reports/eco_apply_changes.txt build/wce_top/reports/eco_close_changes.txt \
	  > build/wce_top/reports/eco_changes_1.1.txt

# the partition of release 1.1 is built by the same flow and must equal the released
# one: DEF, database, netlist, GDS (time stamps aside), abstract and timing views
PG_SAME := 6_final.def 6_final.odb 6_final.v 6_final.gds wce_pgroup.lef wce_pgroup_slow.lib wce_pgroup_typ.lib \
  wce_pgroup_fast.lib
.PHONY: pg-unchanged pg-unchanged-selftest
pg-unchanged: $(REL10)/check.txt build/wce_pgroup/6_final.gds $(PG_VIEWS)
	@python3 scripts/same_layout.py --reference $(REL10)/build/wce_pgroup --candidate build/wce_pgroup $(PG_SAME)

# the check must reject a GDS with one coordinate moved
LAYOUT_CASE := tests/cases/layout_changed
pg-unchanged-selftest: build/wce_pgroup/6_final.gds
	@rm -rf build/ci/layout_changed && mkdir -p build/ci/layout_changed
	@cp build/wce_pgroup/6_final.def build/ci/layout_changed/
	@python3 $(LAYOUT_CASE)/shift_xy.py build/wce_pgroup/6_final.gds build/ci/layout_changed/6_final.gds \
	  || { echo "$@: FAIL (no case GDS)"; exit 1; }
	@$(call rejects,$@,python3 scripts/same_layout.py --reference build/wce_pgroup --candidate build/ci/layout_changed \
	  6_final.gds 6_final.def > build/ci/layout_changed/report.txt,build/ci/layout_changed/report.txt,$(LAYOUT_CASE)/expected.txt)

# the top of every later release of the same layouts is release 1.2's, file for file
REL12_SUMS := eco/release-1.2.sha256
top_same = (cd build && grep -v '^\#' $(CURDIR)/$(1) | sha256sum -c - > $(2) 2>&1)
.PHONY: top-unchanged top-unchanged-selftest
top-unchanged: build/wce_top/$(TOP_FINAL).odb
	@mkdir -p build/ci
	@$(call top_same,$(REL12_SUMS),ci/top_unchanged.txt) \
	  || { cat build/ci/top_unchanged.txt; echo "$@: FAIL (the top differs from release 1.2)"; exit 1; }
	@echo "$@: PASS ($$(grep -c ': OK' build/ci/top_unchanged.txt) files equal to release 1.2)"

# the comparison must reject a DEF whose checksum is not the release's
TOP_CASE := tests/cases/top_changed
top-unchanged-selftest: build/wce_top/$(TOP_FINAL).odb
	@mkdir -p build/ci
	@$(call rejects,$@,$(call top_same,$(TOP_CASE)/release.sha256,ci/top_changed.txt),build/ci/top_changed.txt,\
	  $(TOP_CASE)/expected.txt)

# the top's floorplan, pins, macros and chains are those of release 1.0, which
# sign-off's frozen check holds the ECO to; the chains of 1.1 are shifted through by
# scan-shift-top
check-floorplan-top: $(REL10)/build/wce_top/5_place.def
	python3 scripts/check_floorplan.py --def $< $(FLOORPLAN_LEFS) --lef build/wce_pgroup/wce_pgroup.lef \
	  --settings flow/wce_top.cfg.tcl --level wce_top

# the both-mode check must fail on the patched top before its repairs, which
# still has slew and setup misses; its reports are eco_selftest_*.rpt
eco-check-selftest: build/wce_top/7_apply.odb
	@rm -f build/wce_top/reports/7_apply_check.log
	@$(call rejects,$@,$(call stage_env,wce_top,eco_check) CHECK_STAGE=7_apply CHECK_TAG=selftest $(PNR) \
	  -log build/wce_top/reports/7_apply_check.log flow/eco_check.tcl > /dev/null,build/wce_top/reports/7_apply_check.log,\
	  tests/cases/eco_check_open/expected.txt)

# the routed top with the spares that the metal-only ECO used, the free spares and
# the wires of the changed nets marked
ECO_PICTURE_LEFS := $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  build/wce_pgroup/wce_pgroup.lef
.PHONY: eco-picture
eco-picture: build/flow/wce_top_eco.png
build/flow/wce_top_eco.png: build/wce_top/8_metal.odb $(ECO_SPARES) scripts/eco_picture.py
	@mkdir -p build/flow
	$(PYTHON) scripts/eco_picture.py --def build/wce_top/8_metal.def $(addprefix --lef ,$(ECO_PICTURE_LEFS)) \
	  --used $(ECO_SPARES) --nets build/wce_top/reports/8_metal_changed_nets.txt --output $@ --width 1200

# the wiring that the metal-only ECO laid beside the clock nets of the 1.1 top (a
# report; the guards in flow/eco_guard.tcl keep it off the trunks and branches)
.PHONY: clock-neighbours
clock-neighbours: build/flow/clock_neighbours.txt
build/flow/clock_neighbours.txt: build/wce_top/8_metal.odb $(METAL_START_DEF) scripts/clock_neighbours.py
	@mkdir -p build/flow
	@python3 scripts/clock_neighbours.py --before $(METAL_START_DEF) \
	  --after build/wce_top/8_metal.def --report $@

# the top's clock leaf nets that grew between two layouts, with their sinks' slew and
# arrival on the flat block at the slow corner. Each top layout is extracted as
# flat-parasitics does (LEAVES_SIGNOFF_* may name a sign-off run's parasitics, which
# are taken when newer than the layout); the partition's layout is shared
LEAVES := build/clock_leaves
LEAVES_BEFORE_DEF ?= $(REL11)/build/wce_top/7_eco.def
LEAVES_AFTER_DEF ?= build/wce_top/$(TOP_FINAL).def
LEAVES_PG_DEF ?= build/wce_pgroup/6_final.def
LEAVES_SIGNOFF_BEFORE ?= none
LEAVES_SIGNOFF_AFTER ?= none
LEAVES_SIGNOFF_PG ?= build/signoff/wce_pgroup/parasitics
LEAVES_LEFS = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

leaves_parasitics = python3 scripts/flat_parasitics.py --level $(1) --def $(2) --netlist $(basename $(2)).v \
  $(addprefix --lef ,$(PARASITIC_LEFS) $(5)) --rules $(PLATFORM_DIR)/rcx_patterns.rules \
  --signoff $(3) --out $(LEAVES)/inputs/$(4) --openroad "taskset -c $(FLAT_CPUS) timeout 20m openroad -threads 1"
LEAVES_TOP_LEFS = $(foreach macro,$(MACROS_wce_top),$(SRAM_DIR)/lef/$(macro).lef) $(dir $(LEAVES_PG_DEF))wce_pgroup.lef
$(foreach side,before after,$(eval LEAVES_$(side)_NETLISTS = $(LEAVES)/inputs/wce_pgroup/final.v \
  $(LEAVES)/inputs/$(side)/final.v))
$(foreach side,before after,$(eval LEAVES_$(side)_TOP = wce_top))
$(foreach side,before after,$(eval LEAVES_$(side)_SDC = $(BLOCK_SDC)))
$(foreach side,before after,$(eval LEAVES_$(side)_SPEF_slow = - $(LEAVES)/inputs/$(side)/$(FLAT_RC_slow).spef \
  $(foreach instance,$(FLAT_PARTITIONS),$(instance) $(LEAVES)/inputs/wce_pgroup/$(FLAT_RC_slow).spef)))
leaves_timing = $(call flat_run,slow,clock_leaves,$(LEAVES)/$(1).tsv,LEAVES_$(1)) \
  || { tail -n 3 $(LEAVES)/$(1).tsv.log; echo "clock-leaves: FAIL (timing $(1))"; exit 1; }; \
  tail -n 1 $(LEAVES)/$(1).tsv.log

.PHONY: clock-leaves
clock-leaves:
	@mkdir -p $(LEAVES)
	@$(call leaves_parasitics,wce_pgroup,$(LEAVES_PG_DEF),$(LEAVES_SIGNOFF_PG),wce_pgroup,$(GDS_LEFS_wce_pgroup)) \
	  || { echo "$@: FAIL (no partition parasitics)"; exit 1; }
	@$(call leaves_parasitics,wce_top,$(LEAVES_BEFORE_DEF),$(LEAVES_SIGNOFF_BEFORE),before,$(LEAVES_TOP_LEFS)) \
	  || { echo "$@: FAIL (no parasitics before)"; exit 1; }
	@$(call leaves_parasitics,wce_top,$(LEAVES_AFTER_DEF),$(LEAVES_SIGNOFF_AFTER),after,$(LEAVES_TOP_LEFS)) \
	  || { echo "$@: FAIL (no parasitics after)"; exit 1; }
	@$(call leaves_timing,before)
	@$(call leaves_timing,after)
	@python3 scripts/clock_leaves.py --before-def $(LEAVES)/inputs/before/final.def --before-sinks $(LEAVES)/before.tsv \
	  --after-def $(LEAVES)/inputs/after/final.def --after-sinks $(LEAVES)/after.tsv $(addprefix --lef ,$(LEAVES_LEFS)) \
	  --report $(LEAVES)/clock_leaves.txt --tsv $(LEAVES)/clock_leaves.tsv > /dev/null
	@head -n 4 $(LEAVES)/clock_leaves.txt

# shift cycles of the top's chains before and after an ECO, and the cheapest rewiring
# that moves runs of flops out of the longest chain (SCAN_MOVES, target chain:flops)
SCAN_COST := build/scan_cost
SCAN_BEFORE ?= $(REL11)/build/wce_top/scan_chains.tsv
SCAN_AFTER ?= build/wce_top/scan_chains.tsv
SCAN_PG ?= build/wce_pgroup/scan_chains.tsv
SCAN_DEF ?= build/wce_top/$(TOP_FINAL).def
SCAN_SOURCE ?= 16
SCAN_MOVES ?= 17:11 18:11

.PHONY: scan-shift-cost
scan-shift-cost:
	@mkdir -p $(SCAN_COST)
	@python3 scripts/scan_rebalance.py --before $(SCAN_BEFORE) --after $(SCAN_AFTER) --partition $(SCAN_PG) \
	  --def $(SCAN_DEF) --source $(SCAN_SOURCE) $(addprefix --move ,$(SCAN_MOVES)) --report $(SCAN_COST)/report.txt

# the release run's tables and pictures copied into runs/ for a commit, under the
# run's name
RELEASE_RUN ?= r29
.PHONY: record-release
record-release: record-clock-pairs build/flow/clock_neighbours.txt
	@for level in $(LEVELS); do \
	  cp $(CELLS)/$$level.rst runs/$(RELEASE_RUN)_cells_$$level.rst && \
	  cp $(CONGESTION)/$$level/congestion.png runs/$(RELEASE_RUN)_congestion_$$level.png || exit 1; done
	cp build/flow/wce_top_eco.png runs/$(RELEASE_RUN)_eco.png
	cp build/flow/clock_neighbours.txt runs/$(RELEASE_RUN)_clock_neighbours.txt

# markers of the top's DRC by rule, inside the kit's RAM layouts or not, from a run
# whose folder DRC_DIR names; its bad case has one marker outside the RAMs
DRC_DIR ?= build/signoff/wce_top/drc
drc_markers = python3 scripts/drc_markers.py $(addprefix --report ,$(1)) --def build/wce_top/$(TOP_FINAL).def \
  --block wce_pgroup=build/wce_pgroup/6_final.def --lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
.PHONY: drc-markers drc-markers-selftest
drc-markers:
	@$(call drc_markers,$(wildcard $(DRC_DIR)/*.lyrdb))
drc-markers-selftest:
	@mkdir -p build/ci
	@$(call rejects,$@,$(call drc_markers,tests/cases/drc_marker_outside/markers.lyrdb) > build/ci/drc_markers.txt,\
	  build/ci/drc_markers.txt,tests/cases/drc_marker_outside/expected.txt)

# release 1.2: a metal-only ECO on the 1.1 top, made from its spare cells by the
# script in ECO_SPARES (rules further down)
METAL_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
# before, after, changed nets, report
metal_diff = python3 scripts/metal_diff.py --before $(1) --after $(2) --lef $(METAL_TECH_LEF) --changed $(3) \
  --frozen-layer TopMetal1 --frozen-layer TopVia1 --report $(4)

.PHONY: top-metal metal-diff metal-diff-selftest metal-spares-selftest
top-metal: build/wce_top/8_metal.gds
# the data nets of the 1.1 top's setup paths near the slack that the change must hold,
# which the metal-only ECO guards as it guards the clock wires
ECO_GUARD_NETS := build/wce_top/eco_guard_nets.txt
$(ECO_GUARD_NETS): $(METAL_START) flow/eco_setup_nets.tcl $(ECO_STAGE_INPUTS)
	@mkdir -p build/wce_top/reports
	$(call stage_env,wce_top,eco_guard_nets) GUARD_DB=$(METAL_START) GUARD_OUT=$@ $(PNR) \
	  -log build/wce_top/reports/eco_guard_nets.log flow/eco_setup_nets.tcl > /dev/null \
	  || { tail -20 build/wce_top/reports/eco_guard_nets.log; rm -f $@; exit 1; }
build/wce_top/8_metal.odb: $(METAL_START) $(ECO_SPARES) $(ECO_GUARD_NETS) flow/eco_metal.tcl flow/eco_check.tcl \
  scripts/metal_diff.py $(ECO_STAGE_INPUTS)
	@mkdir -p build/wce_top/reports
	$(call stage_env,wce_top,eco_metal) METAL_TOP_LAYER= METAL_START=$(METAL_START) ECO_SPARES=$(ECO_SPARES) \
	  GUARD_NETS=$(ECO_GUARD_NETS) $(PNR) -log build/wce_top/reports/8_metal.log flow/eco_metal.tcl > /dev/null \
	  || { tail -20 build/wce_top/reports/8_metal.log; rm -f $@; exit 1; }
	$(call eco_check,wce_top,8_metal)
	@$(call metal_diff,$(METAL_START_DEF),build/wce_top/8_metal.def,build/wce_top/reports/8_metal_changed_nets.txt,\
	  build/wce_top/reports/8_metal_diff.rpt) > build/wce_top/reports/8_metal_diff.log \
	  || { cat build/wce_top/reports/8_metal_diff.log; rm -f $@; exit 1; }
	@tail -1 build/wce_top/reports/8_metal_diff.log
	cp $(SPARES_DIR)/scan_chains.tsv build/wce_top/scan_chains.tsv
build/wce_top/8_metal.def build/wce_top/8_metal.v: build/wce_top/8_metal.odb
# the 1.1 and 1.2 DEFs compared net by net: only the changed nets may differ
metal-diff: build/wce_top/8_metal.odb
	@$(call metal_diff,$(METAL_START_DEF),build/wce_top/8_metal.def,build/wce_top/reports/8_metal_changed_nets.txt,\
	  build/wce_top/reports/8_metal_diff.rpt) > build/wce_top/reports/8_metal_diff.log; status=$$?; \
	  tail -1 build/wce_top/reports/8_metal_diff.log; exit $$status

# the comparison must reject a 1.2 DEF in which one wire of a net outside the
# changed set has moved
METAL_CASE := tests/cases/metal_diff_outside
metal-diff-selftest: build/wce_top/8_metal.odb
	@rm -rf build/ci/metal_diff && mkdir -p build/ci/metal_diff
	@sed -f $(METAL_CASE)/def.sed build/wce_top/8_metal.def > build/ci/metal_diff/8_metal.def && \
	  ! cmp -s build/ci/metal_diff/8_metal.def build/wce_top/8_metal.def || { echo "$@: FAIL (the DEF edit changed nothing)"; exit 1; }
	@$(call rejects,$@,$(call metal_diff,$(METAL_START_DEF),build/ci/metal_diff/8_metal.def,\
	  build/wce_top/reports/8_metal_changed_nets.txt,build/ci/metal_diff/report.txt) > build/ci/metal_diff/log.txt,\
	  build/ci/metal_diff/report.txt,$(METAL_CASE)/expected.txt)

# the stage must refuse a spare script that joins a tied spare input before
# cutting it; it runs in a folder of its own, so that the top's reports stay
SPARES_CASE := tests/cases/metal_spares_bad
metal-spares-selftest: $(METAL_START) $(ECO_GUARD_NETS)
	@rm -rf build/ci/metal_spares && mkdir -p build/ci/metal_spares
	@$(call rejects,$@,$(call stage_env,wce_top,eco_metal) BUILD_DIR=build/ci/metal_spares METAL_START=$(METAL_START) \
	  GUARD_NETS=$(ECO_GUARD_NETS) \
	  ECO_SPARES=$(SPARES_CASE)/wce_top.spares.tcl $(PNR) -log build/ci/metal_spares/8_metal.log flow/eco_metal.tcl \
	  > /dev/null,build/ci/metal_spares/8_metal.log,$(SPARES_CASE)/expected.txt)

# the metal-only ECO laid again with its changed nets held to Metal1 to METAL_LAYER,
# each layer in a folder of its own: the committed spare script on the rebuilt 1.1
# top, the stage's check in both modes and the comparison with the start. A check or
# comparison that fails is reported after the other has run, and the layout is kept
# for sign-off; the released top in build/wce_top is neither read nor written
METAL_LAYER ?= Metal5
METAL_LAYERS_DIR = build/eco/layers/$(METAL_LAYER)
.PHONY: metal-layers
metal-layers: $(METAL_LAYERS_DIR)/8_metal.odb
$(METAL_LAYERS_DIR)/eco_guard_nets.txt: $(METAL_START) flow/eco_setup_nets.tcl $(ECO_STAGE_INPUTS)
	@mkdir -p $(@D)/reports
	$(call stage_env,wce_top,eco_guard_nets) BUILD_DIR=$(@D) GUARD_DB=$(METAL_START) GUARD_OUT=$@ $(PNR) \
	  -log $(@D)/reports/eco_guard_nets.log flow/eco_setup_nets.tcl > /dev/null \
	  || { tail -20 $(@D)/reports/eco_guard_nets.log; rm -f $@; exit 1; }
$(METAL_LAYERS_DIR)/8_metal.odb: $(METAL_START) $(ECO_SPARES) $(METAL_LAYERS_DIR)/eco_guard_nets.txt flow/eco_metal.tcl \
  flow/eco_check.tcl scripts/metal_diff.py $(ECO_STAGE_INPUTS)
	$(call stage_env,wce_top,eco_metal) BUILD_DIR=$(@D) METAL_TOP_LAYER=$(METAL_LAYER) METAL_START=$(METAL_START) \
	  ECO_SPARES=$(ECO_SPARES) GUARD_NETS=$(@D)/eco_guard_nets.txt $(PNR) -log $(@D)/reports/8_metal.log \
	  flow/eco_metal.tcl > /dev/null \
	  || { tail -20 $(@D)/reports/8_metal.log; rm -f $@; echo "metal-layers: FAIL ($(METAL_LAYER), stage)"; exit 1; }
	@failed=""; \
	  $(call stage_env,wce_top,eco_check) BUILD_DIR=$(@D) CHECK_STAGE=8_metal $(PNR) -log $(@D)/reports/8_metal_check.log \
	  flow/eco_check.tcl > /dev/null || { tail -5 $(@D)/reports/8_metal_check.log; failed="$$failed check"; }; \
	  $(call metal_diff,$(METAL_START_DEF),$(@D)/8_metal.def,$(@D)/reports/8_metal_changed_nets.txt,\
	  $(@D)/reports/8_metal_diff.rpt) > $(@D)/reports/8_metal_diff.log || failed="$$failed comparison"; \
	  cat $(@D)/reports/8_metal_diff.log; \
	  if [ -n "$$failed" ]; then rm -f $@; echo "metal-layers: FAIL ($(METAL_LAYER),$$failed)"; exit 1; fi; \
	  echo "metal-layers: PASS ($(METAL_LAYER))"

# the stage must refuse a top layer below Metal3
LAYER_CASE := tests/cases/metal_layer_refused
.PHONY: metal-layers-selftest
metal-layers-selftest: $(METAL_START) $(ECO_GUARD_NETS)
	@rm -rf build/ci/metal_layers && mkdir -p build/ci/metal_layers/reports
	@$(call rejects,$@,$(call stage_env,wce_top,eco_metal) BUILD_DIR=build/ci/metal_layers METAL_TOP_LAYER=Metal2 \
	  METAL_START=$(METAL_START) ECO_SPARES=$(ECO_SPARES) GUARD_NETS=$(ECO_GUARD_NETS) $(PNR) \
	  -log build/ci/metal_layers/8_metal.log flow/eco_metal.tcl > /dev/null,build/ci/metal_layers/8_metal.log,\
	  $(LAYER_CASE)/expected.txt)
