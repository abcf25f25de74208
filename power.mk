# power of a level's sign-off run by unit, and the bad case that the split must
# reject. POWER_RUN names the run's folder and LEVEL its level; POWER_NETLIST must be
# the netlist of the layout that the run read
LEVEL ?= wce_top
POWER_RUN ?= build/signoff/$(LEVEL)
POWER_PG_RUN ?= build/signoff/wce_pgroup
POWER_NETLIST ?= build/$(LEVEL)/$(call final,$(LEVEL)).v
POWER := build/power
POWER_SPARES_wce_top ?= eco/release-1.2/wce_top.spares.tcl
POWER_PARTITION_wce_top = --partition-report $(POWER_PG_RUN)/report.json

power_split = python3 scripts/power_split.py --instances $(1)/power/instances.tsv --report $(1)/report.json \
  --netlist $(2) $(CELL_LEFS_$(3)) $(POWER_PARTITION_$(3)) $(addprefix --spares-used ,$(POWER_SPARES_$(3)))

.PHONY: power-split power-split-selftest
power-split:
	@mkdir -p $(POWER)
	@$(call power_split,$(POWER_RUN),$(POWER_NETLIST),$(LEVEL)) --rst $(POWER)/$(LEVEL).rst

# a table with one instance that no rule names
POWER_CASE := tests/cases/power_split_unknown
ci: power-split-selftest
power-split-selftest:
	@mkdir -p $(POWER)/bad
	@$(call rejects,$@,python3 scripts/power_split.py --instances $(POWER_CASE)/instances.tsv \
	  --report $(POWER_CASE)/report.json --netlist $(POWER_CASE)/netlist.v --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  > $(POWER)/bad/case.txt,$(POWER)/bad/case.txt,$(POWER_CASE)/expected.txt)
