# spares and unloaded cells of both levels' routed layouts. SPARE_ACCESS_DEF_<level> and
# UNLOADED_DEF_<level> name other layouts; the top reads the partition's abstract PG_LEF
SPARE_ACCESS_DEF_wce_pgroup ?= build/wce_pgroup/6_final.def
SPARE_ACCESS_DEF_wce_top ?= build/wce_top/$(TOP_FINAL).def
UNLOADED_DEF_wce_pgroup ?= build/wce_pgroup/6_final.def
UNLOADED_DEF_wce_top ?= build/wce_top/$(TOP_FINAL).def
LEVEL_LEFS_wce_pgroup = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LEVEL_LEFS_wce_top = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(PG_LEF)
# the spares whose outputs must stay reachable
SPARE_NAMES ?= ^spare_[0-9]+_[0-9]+$$
SPARES := build/spares

# every free spare output of a layout of the next release must take a Via1 (run r35)
spare_access_level = python3 scripts/spare_access.py --def $(SPARE_ACCESS_DEF_$(1)) $(addprefix --lef ,$(LEVEL_LEFS_$(1))) \
  --spares '$(SPARE_NAMES)' --output $(SPARES)/$(1)_access.txt --require-access $(SPARE_ACCESS_OPTIONS)
unloaded_level = python3 scripts/unloaded_cells.py --def $(UNLOADED_DEF_$(1)) $(addprefix --lef ,$(LEVEL_LEFS_$(1))) \
  > $(SPARES)/$(1)_unloaded.txt; status=$$?; tail -1 $(SPARES)/$(1)_unloaded.txt; exit $$status

.PHONY: spare-access-levels unloaded-cells unloaded-cells-selftest
spare-access-levels: scripts/spare_access.py $(SPARE_ACCESS_DEF_wce_pgroup) $(SPARE_ACCESS_DEF_wce_top) $(PG_LEF)
	@mkdir -p $(SPARES)
	@failed=""; \
	$(call spare_access_level,wce_pgroup) || failed="$$failed wce_pgroup"; \
	$(call spare_access_level,wce_top) || failed="$$failed wce_top"; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"

# cells with an output that drives no load, other than spares, ties, fill, taps, antenna
# diodes and the outputs of RAMs and blocks; the lists go to $(SPARES)
unloaded-cells: scripts/unloaded_cells.py $(UNLOADED_DEF_wce_pgroup) $(UNLOADED_DEF_wce_top) $(PG_LEF)
	@mkdir -p $(SPARES)
	@failed=""; \
	( $(call unloaded_level,wce_pgroup) ) || failed="$$failed wce_pgroup"; \
	( $(call unloaded_level,wce_top) ) || failed="$$failed wce_top"; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"

# a buffer that drives only an antenna diode and the buffer before it, and a net that
# reaches a cell that the layout does not hold
UNLOADED_CASE := tests/cases/unloaded_buffer
UNREADABLE_CASE := tests/cases/unloaded_unreadable
unloaded-cells-selftest: scripts/unloaded_cells.py
	@mkdir -p $(SPARES)/bad
	@$(call rejects,$@,python3 scripts/unloaded_cells.py --def $(UNLOADED_CASE)/case.def \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef > $(SPARES)/bad/unloaded.txt,$(SPARES)/bad/unloaded.txt,$(UNLOADED_CASE)/expected.txt)
	@$(call rejects,$@ unreadable,python3 scripts/unloaded_cells.py --def $(UNREADABLE_CASE)/case.def \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef > $(SPARES)/bad/unreadable.txt,$(SPARES)/bad/unreadable.txt,\
	  $(UNREADABLE_CASE)/expected.txt)

ci: unloaded-cells-selftest spare-access-selftest
