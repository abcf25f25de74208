# functional ECO of the top, release 1.0 to 1.1

# patch
OLD_FINAL ?= build/release-1.0/build/wce_top/6_final.v
OLD_SYNTH ?= build/release-1.0/build/wce_top/1_synth.v
NEW_SYNTH ?= build/release-1.1/build/wce_top/1_synth.v
ECO_DIR := eco/release-1.1
ECO_PATCH := $(ECO_DIR)/wce_top.patch.tcl
ECO_SUMMARY := $(ECO_DIR)/wce_top.patch.txt
ECO_BUILD := build/eco
ECO_LIBS = $(call slow_view,sg13g2_stdcell) $(foreach macro,$(MACROS_wce_top),$(call slow_view,$(macro)))
ECO_CELLS = $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --blackbox rtl/,$(addsuffix .v,$(BLACKBOXES_wce_top)))

.PHONY: eco-patch eco-patch-equiv eco-patch-equiv-selftest

# the committed patch must be the one that these netlists give; ECO_UPDATE=1 writes it
eco-patch: $(OLD_FINAL) $(OLD_SYNTH) $(NEW_SYNTH) scripts/eco_patch.py
	@mkdir -p $(ECO_BUILD)
	@python3 scripts/eco_patch.py patch --old-final $(OLD_FINAL) --old-synth $(OLD_SYNTH) --new-synth $(NEW_SYNTH) \
	  --patch $(ECO_BUILD)/wce_top.patch.tcl --summary $(ECO_BUILD)/wce_top.patch.txt $(ECO_CELLS) \
	  || { echo "$@: FAIL (no patch)"; exit 1; }
	@if [ "$(ECO_UPDATE)" = 1 ]; then mkdir -p $(ECO_DIR) && cp $(ECO_BUILD)/wce_top.patch.tcl $(ECO_PATCH) && \
	  cp $(ECO_BUILD)/wce_top.patch.txt $(ECO_SUMMARY); fi
	@for file in wce_top.patch.tcl wce_top.patch.txt; do \
	  cmp -s $(ECO_BUILD)/$$file $(ECO_DIR)/$$file || { diff $(ECO_DIR)/$$file $(ECO_BUILD)/$$file | head -20; \
	  echo "$@: FAIL ($(ECO_DIR)/$$file is not what these netlists give)"; exit 1; }; done
	@echo "$@: PASS"

# equivalence of the patched routed netlist with the RTL
CLOCKS_wce_top := clk_fast pclk scan_clk
EQUIV_TOP_ECO = EQUIV_TOP=wce_top EQUIV_SOURCES="$(abspath $(RTL))" EQUIV_CLOCKS="$(CLOCKS_wce_top)" \
  EQUIV_LIBS="$(ECO_LIBS)" EQUIV_BLACKBOXES="$(BLACKBOXES_wce_top)" EQUIV_SCAN_OUTPUTS=scan_out EQUIV_CONSTANTS=scan_en=0
eco_apply = python3 scripts/eco_patch.py apply --netlist $(OLD_FINAL) --patch $(1) --output $(2) $(ECO_CELLS)

eco-patch-equiv: $(ECO_PATCH) $(OLD_FINAL) scripts/eco_patch.py
	@mkdir -p $(VERIF)/eco
	@$(call eco_apply,$(ECO_PATCH),$(VERIF)/eco/wce_top.v) || { echo "$@: FAIL (the patch does not apply)"; exit 1; }
	@$(call verdict,$@,$(EQUIV_TOP_ECO) $(EQUIV) $(VERIF)/eco/equiv $(VERIF)/eco/wce_top.v)

# the proof must fail once the patch has one gate swapped
ECO_CASE := tests/cases/eco_swapped_gate
eco-patch-equiv-selftest: $(ECO_PATCH) $(OLD_FINAL) scripts/eco_patch.py
	@mkdir -p $(VERIF)/eco_bad
	@sed -f $(ECO_CASE)/patch.sed $(ECO_PATCH) > $(VERIF)/eco_bad/wce_top.patch.tcl && \
	  ! cmp -s $(VERIF)/eco_bad/wce_top.patch.tcl $(ECO_PATCH) || { echo "$@: FAIL (the edit changed nothing)"; exit 1; }
	@$(call eco_apply,$(VERIF)/eco_bad/wce_top.patch.tcl,$(VERIF)/eco_bad/wce_top.v) \
	  || { echo "$@: FAIL (the case does not apply)"; exit 1; }
	@$(call rejects,$@,$(EQUIV_TOP_ECO) $(EQUIV) $(VERIF)/eco_bad/equiv $(VERIF)/eco_bad/wce_top.v \
	  > $(VERIF)/eco_bad/equiv.log,$(VERIF)/eco_bad/equiv.log,$(ECO_CASE)/expected.txt)

# metal-only ECO of the top, release 1.1 to 1.2: the change between the 1.1 top and
# the 1.2 synthesis, built from the 1.1 top's spare cells
SPARES_FINAL := build/release-1.1/build/wce_top/7_eco
SPARES_SYNTH := build/release-1.1/build/wce_top/1_synth.v
SPARES_DIR := eco/release-1.2
SPARES_BUILD := build/eco/release-1.2
SPARES_WORK := build/eco/spares_work
SPARES_FILES := wce_top.spares.tcl wce_top.spares.txt scan_chains.tsv
SPARES_CELLS = $(ECO_CELLS)

.PHONY: eco-spares eco-spares-equiv eco-spares-equiv-selftest

# the clock leaves of the 1.1 top with their arrival, from which a new register's leaf is chosen
$(SPARES_WORK)/clock_leaves.tsv: $(SPARES_FINAL).odb flow/eco_leaves.tcl $(PG_VIEWS) build/wce_pgroup/clock_latency.tcl
	@mkdir -p $(SPARES_WORK)
	$(call stage_env,wce_top,eco_leaves) BUILD_DIR=$(SPARES_WORK) LEAVES_DB=$(SPARES_FINAL).odb LEAVES_OUT=$@ \
	  $(PNR) -log $(SPARES_WORK)/leaves.log flow/eco_leaves.tcl > /dev/null || { tail -5 $(SPARES_WORK)/leaves.log; exit 1; }

# the committed script must be the one that these netlists give; ECO_UPDATE=1 writes it
eco-spares: $(SPARES_FINAL).v $(SPARES_SYNTH) build/wce_top/1_synth.v $(SPARES_WORK)/clock_leaves.tsv \
  $(SPARES_DIR)/spares_avoid.txt scripts/eco_spares.py scripts/eco_patch.py tools/spare_map.tcl
	@mkdir -p $(SPARES_BUILD)
	@python3 scripts/eco_spares.py --old-final $(SPARES_FINAL).v --old-synth $(SPARES_SYNTH) \
	  --new-synth build/wce_top/1_synth.v --def $(SPARES_FINAL).def --chains $(dir $(SPARES_FINAL))scan_chains.tsv \
	  --leaves $(SPARES_WORK)/clock_leaves.tsv --avoid $(SPARES_DIR)/spares_avoid.txt --map-command "$(SPARE_MAP) > $(SPARES_WORK)/map.log 2>&1" \
	  --work $(SPARES_WORK)/map --script $(SPARES_BUILD)/wce_top.spares.tcl \
	  --summary $(SPARES_BUILD)/wce_top.spares.txt --chains-out $(SPARES_BUILD)/scan_chains.tsv $(SPARES_CELLS) \
	  || { echo "$@: FAIL (no script)"; exit 1; }
	@if [ "$(ECO_UPDATE)" = 1 ]; then mkdir -p $(SPARES_DIR) && \
	  for file in $(SPARES_FILES); do cp $(SPARES_BUILD)/$$file $(SPARES_DIR)/$$file; done; fi
	@for file in $(SPARES_FILES); do \
	  cmp -s $(SPARES_BUILD)/$$file $(SPARES_DIR)/$$file || { diff $(SPARES_DIR)/$$file $(SPARES_BUILD)/$$file | head -20; \
	  echo "$@: FAIL ($(SPARES_DIR)/$$file is not what these netlists give)"; exit 1; }; done
	@echo "$@: PASS"

# equivalence of the 1.1 routed netlist with the spares connected, and the 1.2 RTL
spares_apply = python3 scripts/eco_spares.py apply --netlist $(SPARES_FINAL).v --script $(1) --output $(2) $(SPARES_CELLS)
eco-spares-equiv: $(SPARES_DIR)/wce_top.spares.tcl $(SPARES_FINAL).v scripts/eco_spares.py
	@mkdir -p $(VERIF)/spares
	@$(call spares_apply,$(SPARES_DIR)/wce_top.spares.tcl,$(VERIF)/spares/wce_top.v) \
	  || { echo "$@: FAIL (the script does not apply)"; exit 1; }
	@$(call verdict,$@,$(EQUIV_TOP_ECO) $(EQUIV) $(VERIF)/spares/equiv $(VERIF)/spares/wce_top.v)

# the proof must fail once one input of a used spare is moved to the wrong net
SPARES_EQUIV_CASE := tests/cases/spares_moved_input
eco-spares-equiv-selftest: $(SPARES_DIR)/wce_top.spares.tcl $(SPARES_FINAL).v scripts/eco_spares.py
	@mkdir -p $(VERIF)/spares_bad
	@sed -f $(SPARES_EQUIV_CASE)/script.sed $(SPARES_DIR)/wce_top.spares.tcl > $(VERIF)/spares_bad/wce_top.spares.tcl && \
	  ! cmp -s $(VERIF)/spares_bad/wce_top.spares.tcl $(SPARES_DIR)/wce_top.spares.tcl \
	  || { echo "$@: FAIL (the edit changed nothing)"; exit 1; }
	@$(call spares_apply,$(VERIF)/spares_bad/wce_top.spares.tcl,$(VERIF)/spares_bad/wce_top.v) \
	  || { echo "$@: FAIL (the case does not apply)"; exit 1; }
	@$(call rejects,$@,$(EQUIV_TOP_ECO) $(EQUIV) $(VERIF)/spares_bad/equiv $(VERIF)/spares_bad/wce_top.v \
	  > $(VERIF)/spares_bad/equiv.log,$(VERIF)/spares_bad/equiv.log,$(SPARES_EQUIV_CASE)/expected.txt)

# how far the metal-only ECO's nets carry: each net that the spare script joins, with
# its driver, extracted load, slew over the limit, span and nearest island, from a
# sign-off run of the top (REACH_RUN) on the layout that it judged
REACH_RUN ?= build/signoff/wce_top
REACH_SLOW := $(REACH_RUN)/timing/func/slow_1p08V_125C
.PHONY: eco-reach
eco-reach: scripts/eco_reach.py $(SPARES_DIR)/wce_top.spares.tcl
	@mkdir -p build/eco
	@python3 scripts/eco_reach.py --def build/wce_top/$(TOP_FINAL).def --spef $(REACH_RUN)/parasitics/slow_1p08V_125C.spef \
	  --slew $(REACH_SLOW)/max_slew.rpt --script $(SPARES_DIR)/wce_top.spares.tcl $(SPARES_CELLS) --output build/eco/reach.txt

# access to the spare cells' output pins on Metal1 to Metal3 in the 1.1 top: the
# shapes within reach of each pin, the Metal2 and Metal3 tracks over it and the
# pins that no Via1 can reach (run r35). SPARE_ACCESS_DEF names another layout
SPARE_ACCESS_DEF ?= $(SPARES_FINAL).def
SPARE_ACCESS_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(GDS_LEFS_wce_top)
# a layout that must reach every spare output takes SPARE_ACCESS_OPTIONS=--require-access
SPARE_ACCESS_OPTIONS ?=
spare_access = python3 scripts/spare_access.py --def $(1) $(addprefix --lef ,$(SPARE_ACCESS_LEFS) $(3)) --output $(2)
.PHONY: spare-access spare-access-selftest record-spare-access
spare-access: scripts/spare_access.py $(SPARE_ACCESS_DEF)
	@mkdir -p build/eco
	@$(call spare_access,$(SPARE_ACCESS_DEF),build/eco/spare_access.txt) $(SPARE_ACCESS_OPTIONS)

record-spare-access: spare-access
	cp build/eco/spare_access.txt runs/r35_spare_access.txt

# the check must stop on a spare of a cell that no view holds, and on an output
# pin without a shape
SPARE_ACCESS_CASE := tests/cases/spare_access_bad
spare-access-selftest: scripts/spare_access.py
	@mkdir -p build/eco/spare_access_bad
	@$(call rejects,$@ unknown cell,$(call spare_access,$(SPARE_ACCESS_CASE)/unknown_cell.def,\
	  build/eco/spare_access_bad/unknown.txt) > build/eco/spare_access_bad/unknown.log,\
	  build/eco/spare_access_bad/unknown.log,$(SPARE_ACCESS_CASE)/expected_unknown.txt)
	@$(call rejects,$@ pin shape,$(call spare_access,$(SPARE_ACCESS_CASE)/no_pin_shape.def,\
	  build/eco/spare_access_bad/no_shape.txt,$(SPARE_ACCESS_CASE)/no_pin_shape.lef) > build/eco/spare_access_bad/no_shape.log,\
	  build/eco/spare_access_bad/no_shape.log,$(SPARE_ACCESS_CASE)/expected_no_shape.txt)

# logic of each unit by area, which the spare budget of the next layout rests on:
# logic cells by unit (a cell of no named unit goes with its nearest named cell) and
# the 150 um squares that hold 25 or more of them (run r35)
SPARE_BUDGET_DEF_wce_top ?= $(SPARES_FINAL).def
SPARE_BUDGET_DEF_wce_pgroup ?= build/wce_pgroup/6_final.def
SPARE_BUDGET_LEFS_wce_top = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(GDS_LEFS_wce_top)
SPARE_BUDGET_LEFS_wce_pgroup = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(GDS_LEFS_wce_pgroup)
spare_budget = python3 scripts/spare_budget.py --def $(2) $(addprefix --lef ,$(SPARE_BUDGET_LEFS_$(1)))
.PHONY: spare-budget spare-budget-selftest record-spare-budget
spare-budget: scripts/spare_budget.py $(SPARE_BUDGET_DEF_wce_top) $(SPARE_BUDGET_DEF_wce_pgroup)
	@mkdir -p build/eco
	@$(call spare_budget,wce_top,$(SPARE_BUDGET_DEF_wce_top)) > build/eco/spare_budget.txt
	@echo >> build/eco/spare_budget.txt
	@$(call spare_budget,wce_pgroup,$(SPARE_BUDGET_DEF_wce_pgroup)) >> build/eco/spare_budget.txt
	@cat build/eco/spare_budget.txt

record-spare-budget: spare-budget
	cp build/eco/spare_budget.txt runs/r35_spare_budget.txt

spare-budget-selftest: scripts/spare_budget.py
	@mkdir -p build/eco/spare_access_bad
	@$(call rejects,$@,$(call spare_budget,wce_top,$(SPARE_ACCESS_CASE)/unknown_cell.def) \
	  > build/eco/spare_access_bad/budget.log,build/eco/spare_access_bad/budget.log,$(SPARE_ACCESS_CASE)/expected_budget.txt)
