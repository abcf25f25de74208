# the spare access check's bad cases: a spare of a cell that no view holds, and an
# output pin without a shape. make spare-access-levels runs the check on both levels
SPARE_ACCESS_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef
spare_access = python3 scripts/spare_access.py --def $(1) $(addprefix --lef ,$(SPARE_ACCESS_LEFS) $(3)) --output $(2)
.PHONY: spare-access-selftest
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
SPARE_BUDGET_DEF_wce_top ?= build/wce_top/$(TOP_FINAL).def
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
	cp build/eco/spare_budget.txt runs/$(RUN)_spare_budget.txt

spare-budget-selftest: scripts/spare_budget.py
	@mkdir -p build/eco/spare_access_bad
	@$(call rejects,$@,$(call spare_budget,wce_top,$(SPARE_ACCESS_CASE)/unknown_cell.def) \
	  > build/eco/spare_access_bad/budget.log,build/eco/spare_access_bad/budget.log,$(SPARE_ACCESS_CASE)/expected_budget.txt)
