# release 1.2.1 rebuilt from its own commit, which rebuilds 1.0 and 1.1 beneath it and
# shows its partition and top equal to the released files (1.2's checksums)
RELEASE_1_2_1 := 0be3dc4fc937038f13fc447ec066bfb10d96695c
REL121 := build/release-1.2.1
REL121_THREADS := 8

.PHONY: release-1.2.1
release-1.2.1: $(REL121)/check.txt

$(REL121)/src/Makefile:
	@git cat-file -e $(RELEASE_1_2_1)^{commit} 2>/dev/null || { echo "release-1.2.1: FAIL (commit $(RELEASE_1_2_1)" \
	  "is not in this clone's history)"; exit 1; }
	rm -rf $(REL121)/src && mkdir -p $(REL121)/src $(REL121)/build
	git archive $(RELEASE_1_2_1) | tar -x -C $(REL121)/src
	ln -sfn ../build $(REL121)/src/build

# the release's own rules take the earlier releases from this clone's history
$(REL121)/check.txt: $(REL121)/src/Makefile
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(REL121)/src top-synth top-unchanged pg-unchanged build/wce_top/wce_top.lef THREADS=$(REL121_THREADS) CPUS=$(CPUS) \
	  > $(REL121)/build.log 2>&1 \
	  || { tail -20 $(REL121)/build.log; echo "release-1.2.1: FAIL (the release commit did not build, $(REL121)/build.log)"; exit 1; }
	@{ grep -E '^top-unchanged: PASS|^same layout: PASS' $(REL121)/build.log; for release in 1.0 1.1; do \
	  sums=$(REL121)/build/release-$$release/check.txt; [ -s $$sums ] \
	  && echo "release-$$release: $$(grep -c ': OK' $$sums) files equal to the release"; done; } > $@.new; \
	  [ $$(wc -l < $@.new) -eq 4 ] || { cat $@.new; echo "release-1.2.1: FAIL (a checksum comparison is missing)"; exit 1; }
	@mv $@.new $@ && cat $@ && echo "release-1.2.1: PASS"

# release 2.0 rebuilt from its own commit: the partition that later releases keep,
# and the top that their [frozen] check starts from
RELEASE_2_0 := d52eeec0ba248e366fbe91af21987d6e536bb162
REL20 := build/release-2.0
REL20_THREADS := 8

.PHONY: release-2.0
release-2.0: $(REL20)/built.txt

$(REL20)/src/Makefile:
	@git cat-file -e $(RELEASE_2_0)^{commit} 2>/dev/null || { echo "release-2.0: FAIL (commit $(RELEASE_2_0)" \
	  "is not in this clone's history)"; exit 1; }
	rm -rf $(REL20)/src && mkdir -p $(REL20)/src $(REL20)/build
	git archive $(RELEASE_2_0) | tar -x -C $(REL20)/src
	ln -sfn ../build $(REL20)/src/build

$(REL20)/built.txt: $(REL20)/src/Makefile
	$(MAKE) -C $(REL20)/src pg-gds pg-views top-gds THREADS=$(REL20_THREADS) CPUS=$(CPUS) > $(REL20)/build.log 2>&1 \
	  || { tail -20 $(REL20)/build.log; echo "release-2.0: FAIL (the release commit did not build, $(REL20)/build.log)"; exit 1; }
	@git rev-parse $(RELEASE_2_0) > $@

# the partition of a later release is built by the same flow and must equal release
# 2.0's: DEF, database, netlist, GDS (time stamps aside), abstract and timing views
PG_SAME := 6_final.def 6_final.odb 6_final.v 6_final.gds wce_pgroup.lef wce_pgroup_slow.lib wce_pgroup_typ.lib \
  wce_pgroup_fast.lib
.PHONY: pg-unchanged pg-unchanged-selftest
pg-unchanged: $(REL20)/built.txt build/wce_pgroup/6_final.gds $(PG_VIEWS)
	@python3 scripts/same_layout.py --reference $(REL20)/build/wce_pgroup --candidate build/wce_pgroup $(PG_SAME)

# the check must reject a GDS with one coordinate moved
LAYOUT_CASE := tests/cases/layout_changed
pg-unchanged-selftest: build/wce_pgroup/6_final.gds
	@rm -rf build/ci/layout_changed && mkdir -p build/ci/layout_changed
	@cp build/wce_pgroup/6_final.def build/ci/layout_changed/
	@python3 $(LAYOUT_CASE)/shift_xy.py build/wce_pgroup/6_final.gds build/ci/layout_changed/6_final.gds \
	  || { echo "$@: FAIL (no case GDS)"; exit 1; }
	@$(call rejects,$@,python3 scripts/same_layout.py --reference build/wce_pgroup --candidate build/ci/layout_changed \
	  6_final.gds 6_final.def > build/ci/layout_changed/report.txt,build/ci/layout_changed/report.txt,$(LAYOUT_CASE)/expected.txt)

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

# the RTL of release 2.1 against this release's synthesized top: the files were
# reorganized (one module per file) and no logic changed, which the proof shows.
# The self-test gives it release 2.0's RTL, whose top logic differs, and must see
# the proof fail
RELEASE_2_1 := 6d8a6ee
RTL21 := $(VERIF)/rtl_2_1
EQUIV_TOP_RTL = EQUIV_TOP=wce_top EQUIV_CLOCKS="clk_fast pclk scan_clk" EQUIV_BLACKBOXES=wce_pgroup \
  EQUIV_LIBS="$(call slow_view,sg13g2_stdcell) $(foreach macro,$(MACROS_wce_top),$(call slow_view,$(macro)))"
# commit, folder: that commit's rtl/ unpacked in the folder
unpack_rtl = git cat-file -e $(1)^{commit} 2>/dev/null || { echo "commit $(1) is not in this clone's history"; exit 1; }; \
  rm -rf $(2) && mkdir -p $(2) && git archive $(1) rtl | tar -x -C $(2)
.PHONY: rtl-unchanged rtl-unchanged-selftest
rtl-unchanged: build/wce_top/1_synth.v
	@$(call unpack_rtl,$(RELEASE_2_1),$(RTL21)/src) || { echo "$@: FAIL (no RTL of release 2.1)"; exit 1; }
	@$(call verdict,$@,$(EQUIV_TOP_RTL) EQUIV_SOURCES="$$(readlink -f $(RTL21)/src/rtl/*.v)" \
	  $(EQUIV) $(RTL21)/run build/wce_top/1_synth.v)

rtl-unchanged-selftest: build/wce_top/1_synth.v
	@$(call unpack_rtl,$(RELEASE_2_0),$(RTL21)/bad/src) || { echo "$@: FAIL (no RTL of release 2.0)"; exit 1; }
	@$(EQUIV_TOP_RTL) EQUIV_SOURCES="$$(readlink -f $(RTL21)/bad/src/rtl/*.v)" $(EQUIV) $(RTL21)/bad/run \
	  build/wce_top/1_synth.v; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$@: FAIL (exit $$status where release 2.0's RTL should differ)"; exit 1; fi; \
	  echo "$@: PASS"
