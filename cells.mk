# placed cells of each level's routed layout by function, and the bad case that
# the table must reject. PG_FINAL_DEF and TOP_FINAL_DEF name other layouts, and the
# top's table reads the partition's abstract from beside the partition's DEF
PG_FINAL_DEF ?= build/wce_pgroup/6_final.def
TOP_FINAL_DEF ?= build/wce_top/$(TOP_FINAL).def
PG_LEF ?= $(dir $(PG_FINAL_DEF))wce_pgroup.lef
CELLS := build/cells

build/wce_pgroup/6_final.def: build/wce_pgroup/6_final.odb
build/wce_top/6_final.def: build/wce_top/6_final.odb

CELL_LEFS_wce_pgroup = --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CELL_LEFS_wce_top = --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef --lef $(PG_LEF)
# the spares that each release used, as RELEASE=FILE, FILE being the release's ECO
# script or a list of spare names; a later release adds its own
SPARES_USED_wce_top ?=
placed_cells = python3 scripts/placed_cells.py --def $(2) $(CELL_LEFS_$(1)) $(addprefix --spares-used ,$(SPARES_USED_$(1))) \
  --rst $(CELLS)/$(1).rst --tsv $(CELLS)/$(1).tsv

.PHONY: placed-cells placed-cells-selftest
placed-cells: $(PG_FINAL_DEF) $(TOP_FINAL_DEF) $(PG_LEF)
	@mkdir -p $(CELLS)
	@failed=""; \
	$(call placed_cells,wce_pgroup,$(PG_FINAL_DEF)) || failed="$$failed wce_pgroup"; \
	$(call placed_cells,wce_top,$(TOP_FINAL_DEF)) || failed="$$failed wce_top"; \
	if [ -n "$$failed" ]; then echo "placed-cells: FAIL:$$failed"; exit 1; fi; \
	echo "placed-cells: tables in $(CELLS)"

# a tree builder buffer that also drives data, a buffer of no named step and a
# register without scan; and a connected spare that no list names, a listed spare
# still tied off and a listed spare that is not placed
CELL_CASE := tests/cases/placed_cells_unknown
SPARE_CASE := tests/cases/placed_cells_spares
ci: placed-cells-selftest
placed-cells-selftest:
	@mkdir -p $(CELLS)/bad
	@$(call rejects,$@,python3 scripts/placed_cells.py --def $(CELL_CASE)/case.def \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef > $(CELLS)/bad/case.txt,$(CELLS)/bad/case.txt,$(CELL_CASE)/expected.txt)
	@$(call rejects,$@ spares,python3 scripts/placed_cells.py --def $(SPARE_CASE)/case.def \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --spares-used 1.2=$(SPARE_CASE)/used.txt > $(CELLS)/bad/spares.txt,\
	  $(CELLS)/bad/spares.txt,$(SPARE_CASE)/expected.txt)

# congestion pictures, each level's routed DEF routed again globally in OpenROAD
# with the routing stage's layers and adjustments, one thread a level
CONGESTION := build/congestion
CONGESTION_CPUS ?= 0-3
CONGESTION_WIDTH ?= 2000
CONGESTION_DEF_wce_pgroup = $(PG_FINAL_DEF)
CONGESTION_DEF_wce_top = $(TOP_FINAL_DEF)
CONGESTION_BLOCKS_wce_top = $(PG_LEF)

.PHONY: congestion-maps
congestion-maps: $(foreach level,$(LEVELS),$(CONGESTION)/$(level)/congestion.png)

# the summary takes the router's layer table and counts the capacities that it
# wrapped, which inflate a layer's resources in that table
define congestion_rule
$(CONGESTION)/$(1)/congestion.png: $(CONGESTION_DEF_$(1)) $(CONGESTION_BLOCKS_$(1)) flow/congestion.tcl flow/$(1).cfg.tcl
	@rm -rf $(CONGESTION)/$(1) && mkdir -p $(CONGESTION)/$(1)
	@start=$$$$(date +%s); \
	LEVEL=$(1) DEF=$(CONGESTION_DEF_$(1)) BLOCK_LEFS="$(CONGESTION_BLOCKS_$(1))" CONGESTION_DIR=$(CONGESTION)/$(1) \
	  THREADS=1 IMAGE_WIDTH=$(CONGESTION_WIDTH) QT_QPA_PLATFORM=offscreen taskset -c $(CONGESTION_CPUS) timeout 90m \
	  openroad -threads 1 -no_splash -exit flow/congestion.tcl > $(CONGESTION)/$(1)/congestion.log 2>&1 \
	  || { tail -20 $(CONGESTION)/$(1)/congestion.log; rm -f $$@; exit 1; }; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	{ echo "$(1): global route of $(CONGESTION_DEF_$(1)) in $$$$seconds s"; \
	  sed -n '/GRT-0096/,/^Total /p' $(CONGESTION)/$(1)/congestion.log; \
	  echo "wrapped capacities (GRT-0113, GRT-0114): $$$$(grep -c 'GRT-011[34]' $(CONGESTION)/$(1)/congestion.log)"; \
	} > $(CONGESTION)/$(1)/summary.txt
	@grep -q '^Total ' $(CONGESTION)/$(1)/summary.txt && [ -s $$@ ] \
	  || { echo "congestion-maps: $(1) wrote no congestion table or picture"; rm -f $$@; exit 1; }
	@cat $(CONGESTION)/$(1)/summary.txt
endef
$(foreach level,$(LEVELS),$(eval $(call congestion_rule,$(level))))

# the top's global-route congestion over its own area, partitions masked out, by layer
# and in the north band of the APB and the northern spare islands (x0 y0 x1 y1, um).
# TOP_CONGESTION_DEF names another layout; the route took 28 minutes on two threads
TOP_CONGESTION := build/top_congestion
TOP_CONGESTION_DEF ?= $(TOP_FINAL_DEF)
TOP_CONGESTION_CPUS ?= $(CONGESTION_CPUS)
TOP_CONGESTION_THREADS ?= 2
TOP_CONGESTION_BAND ?= 0 1353.24 2609.02 1814.4
TOP_CONGESTION_TITLE ?= wce_top
TOP_CONGESTION_PLACES ?= below_log_RAMs 2609.02 1353.24 4000 1425.25

# a route of the same layout with its signal nets removed gives what the obstructions
# and the layer adjustments take from each gcell, so that the wires' own usage is left
top_congestion_route = @LEVEL=wce_top DEF=$(TOP_CONGESTION_DEF) BLOCK_LEFS="$(PG_LEF)" CONGESTION_DIR=$(1) \
  GCELL_TABLE=$(1)/gcells.tsv.part GCELL_EMPTY=$(2) THREADS=$(TOP_CONGESTION_THREADS) IMAGE_WIDTH=0 \
  taskset -c $(TOP_CONGESTION_CPUS) timeout 90m openroad -threads $(TOP_CONGESTION_THREADS) -no_splash -exit \
  flow/congestion.tcl > $(1)/congestion.log 2>&1 \
  || { tail -20 $(1)/congestion.log; echo "top-congestion: FAIL (global route in $(1))"; exit 1; }

$(TOP_CONGESTION)/gcells.tsv: $(TOP_CONGESTION_DEF) $(PG_LEF) flow/congestion.tcl flow/wce_top.cfg.tcl
	@rm -rf $(TOP_CONGESTION) && mkdir -p $(TOP_CONGESTION)/empty
	$(call top_congestion_route,$(TOP_CONGESTION)/empty,1)
	@mv $(TOP_CONGESTION)/empty/gcells.tsv.part $(TOP_CONGESTION)/empty/gcells.tsv
	$(call top_congestion_route,$(TOP_CONGESTION),0)
	@mv $(TOP_CONGESTION)/gcells.tsv.part.blocks $(TOP_CONGESTION)/blocks.tsv
	@mv $(TOP_CONGESTION)/gcells.tsv.part $@

.PHONY: top-congestion
top-congestion: $(TOP_CONGESTION)/gcells.tsv scripts/congestion_layers.py
	@$(PYTHON) scripts/congestion_layers.py --gcells $< --empty $(TOP_CONGESTION)/empty/gcells.tsv \
	  --blocks $(TOP_CONGESTION)/blocks.tsv \
	  --log $(TOP_CONGESTION)/congestion.log --mask wce_pgroup --band $(TOP_CONGESTION_BAND) \
	  $(if $(TOP_CONGESTION_PLACES),--place $(TOP_CONGESTION_PLACES)) --layout $(TOP_CONGESTION_DEF) --title "$(TOP_CONGESTION_TITLE)" \
	  --rst $(TOP_CONGESTION)/layers.rst --overflow $(TOP_CONGESTION)/overflow.tsv \
	  --picture $(TOP_CONGESTION)/congestion.png

# the plan's leaf rule at the top's pclk leaves, and the leaves of their own that the clock
# plan gives registers beyond it: each register within 50 um of its
# leaf's driver or of another register of the leaf
CLOCK_REACH := build/clock_reach
CLOCK_REACH_LEFS = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(PG_LEF)
clock_reach = python3 scripts/clock_reach.py --def $(1) $(addprefix --lef ,$(or $(3),$(CLOCK_REACH_LEFS))) --nets 'pclk|leaf_reach' \
  --report $(2)
.PHONY: clock-reach clock-reach-selftest
clock-reach: $(TOP_FINAL_DEF) $(PG_LEF)
	@mkdir -p $(CLOCK_REACH)
	@$(call clock_reach,$(TOP_FINAL_DEF),$(CLOCK_REACH)/wce_top.txt)

REACH_CASE := tests/cases/clock_reach_far
ci: clock-reach-selftest
clock-reach-selftest:
	@mkdir -p $(CLOCK_REACH)/bad
	@$(call rejects,$@,$(call clock_reach,$(REACH_CASE)/case.def,$(CLOCK_REACH)/bad/report.txt,$(PLATFORM_LEF)/sg13g2_stdcell.lef) \
	  > $(CLOCK_REACH)/bad/case.txt,$(CLOCK_REACH)/bad/case.txt,$(REACH_CASE)/expected.txt)

# the release run's cell tables, congestion pictures and clock reach report copied
# into runs/ for a commit (RUN=rNN)
.PHONY: record-release
record-release:
	@test -n "$(RUN)" || { echo "record-release: FAIL (no RUN)"; exit 1; }
	@for level in $(LEVELS); do \
	  cp $(CELLS)/$$level.rst runs/$(RUN)_cells_$$level.rst && \
	  cp $(CONGESTION)/$$level/congestion.png runs/$(RUN)_congestion_$$level.png || exit 1; done
	cp $(CLOCK_REACH)/wce_top.txt runs/$(RUN)_clock_reach.txt
