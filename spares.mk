# spares of both levels' routed layouts. SPARE_ACCESS_DEF_<level> names another layout;
# the top reads the partition's abstract PG_LEF
SPARE_ACCESS_DEF_wce_pgroup ?= build/wce_pgroup/6_final.def
SPARE_ACCESS_DEF_wce_top ?= build/wce_top/$(TOP_FINAL).def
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

.PHONY: spare-access-levels
spare-access-levels: scripts/spare_access.py $(SPARE_ACCESS_DEF_wce_pgroup) $(SPARE_ACCESS_DEF_wce_top) $(PG_LEF)
	@mkdir -p $(SPARES)
	@failed=""; \
	$(call spare_access_level,wce_pgroup) || failed="$$failed wce_pgroup"; \
	$(call spare_access_level,wce_top) || failed="$$failed wce_top"; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"
