# placed cells of each level's routed layout by function, and the bad case that
# the table must reject. Other layouts are given as PG_FINAL_DEF and TOP_FINAL_DEF;
# the top's table reads the partition's abstract beside the partition's DEF
PG_FINAL_DEF ?= build/wce_pgroup/6_final.def
TOP_FINAL_DEF ?= build/wce_top/6_final.def
PG_LEF ?= $(dir $(PG_FINAL_DEF))wce_pgroup.lef
CELLS := build/cells

build/wce_pgroup/6_final.def: build/wce_pgroup/6_final.odb
build/wce_top/6_final.def: build/wce_top/6_final.odb

CELL_LEFS_wce_pgroup = --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CELL_LEFS_wce_top = --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef --lef $(PG_LEF)
placed_cells = python3 scripts/placed_cells.py --def $(2) $(CELL_LEFS_$(1)) --rst $(CELLS)/$(1).rst --tsv $(CELLS)/$(1).tsv

.PHONY: placed-cells placed-cells-selftest
placed-cells: $(PG_FINAL_DEF) $(TOP_FINAL_DEF) $(PG_LEF)
	@mkdir -p $(CELLS)
	@failed=""; \
	$(call placed_cells,wce_pgroup,$(PG_FINAL_DEF)) || failed="$$failed wce_pgroup"; \
	$(call placed_cells,wce_top,$(TOP_FINAL_DEF)) || failed="$$failed wce_top"; \
	if [ -n "$$failed" ]; then echo "placed-cells: FAIL:$$failed"; exit 1; fi; \
	echo "placed-cells: tables in $(CELLS)"

# a tree builder buffer that also drives data, a buffer of no named step and a
# register without scan
CELL_CASE := tests/cases/placed_cells_unknown
ci: placed-cells-selftest
placed-cells-selftest:
	@mkdir -p $(CELLS)/bad
	@$(call rejects,$@,python3 scripts/placed_cells.py --def $(CELL_CASE)/case.def \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef > $(CELLS)/bad/case.txt,$(CELLS)/bad/case.txt,$(CELL_CASE)/expected.txt)
