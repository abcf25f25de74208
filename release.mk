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
