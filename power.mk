# power of the released layouts by window of the workload run: sign-off's own power
# check, with the window moved. The sustained window is the one that the levels'
# configurations judge, so make signoff gives it; these runs give the others
POWER_WINDOWS := load whole
POWER_CPUS ?= 7-14
# the static drop is judged at the sustained power alone
power_checks = $(if $(filter sustained,$(1)),power$(comma)ir,power)
comma := ,

.PHONY: power-windows power-sustained
.SECONDARY: $(foreach window,sustained $(POWER_WINDOWS),build/signoff/power_wce_pgroup_$(window)/report.json \
  build/power/wce_pgroup.$(window).toml build/power/wce_top.$(window).toml)
POWER_WINDOW_RUNS := $(foreach window,$(POWER_WINDOWS),build/signoff/power_wce_top_$(window)/report.json)
power-windows: $(POWER_WINDOW_RUNS)
	@$(call power_load,build/signoff/power_wce_top_load,build/signoff/power_wce_pgroup_load,build/power/load_power.txt)
power-sustained: build/signoff/power_wce_top_sustained/report.json

# block power in the table load without the table and fail-log RAMs, which the
# analysis understates there; each partition counts at its own run, so its RAMs
# are taken out once for each instance
POWER_LOAD_LIMIT_MW := 40
POWER_RAMS_wce_pgroup := $(MACROS_wce_pgroup)=4
POWER_RAMS_wce_top := $(MACROS_wce_top)=2
power_load = python3 scripts/power_load.py --top $(1) --partition $(2) --partitions $(words $(FLAT_PARTITIONS)) \
  --top-rams $(POWER_RAMS_wce_top) --partition-rams $(POWER_RAMS_wce_pgroup) --limit $(POWER_LOAD_LIMIT_MW) --output $(3)

# the release 1.2.1 figures of the table load, far over the limit
POWER_LOAD_CASE := tests/cases/power_load_over
.PHONY: power-load-selftest
ci: power-load-selftest
power-load-selftest:
	@mkdir -p build/power/bad
	@$(call rejects,$@,$(call power_load,$(POWER_LOAD_CASE)/top,$(POWER_LOAD_CASE)/partition,build/power/bad/load_power.txt) \
	  > build/power/bad/load.txt,build/power/bad/load_power.txt,$(POWER_LOAD_CASE)/expected.txt)

build/power/wce_pgroup.%.toml: signoff/wce_pgroup.toml scripts/power_window.py
	@mkdir -p build/power
	python3 scripts/power_window.py --config $< --window $* --output $@

# the top counts each partition at its own run of the same window
build/power/wce_top.%.toml: signoff/wce_top.toml scripts/power_window.py build/signoff/power_wce_pgroup_%/report.json
	@mkdir -p build/power
	python3 scripts/power_window.py --config $< --window $* \
	  --block wce_pgroup=build/signoff/power_wce_pgroup_$*/report.json --output $@

build/signoff/power_wce_pgroup_%/report.json: build/power/wce_pgroup.%.toml build/wce_pgroup/6_final.def \
  build/wce_pgroup/6_final.gds tb/wce_tb.sv
	taskset -c $(POWER_CPUS) signoff run $< --only $(call power_checks,$*) -j 2 --out $(dir $@) > build/power/wce_pgroup.$*.log 2>&1 \
	  || { tail -5 build/power/wce_pgroup.$*.log; exit 1; }
	@tail -1 build/power/wce_pgroup.$*.log

build/signoff/power_wce_top_%/report.json: build/power/wce_top.%.toml build/wce_top/$(TOP_FINAL).def \
  build/wce_top/$(TOP_FINAL).gds tb/wce_tb.sv
	taskset -c $(POWER_CPUS) signoff run $< -D top_final=$(TOP_FINAL) --only $(call power_checks,$*) -j 2 --out $(dir $@) \
	  > build/power/wce_top.$*.log 2>&1 || { tail -5 build/power/wce_top.$*.log; exit 1; }
	@tail -1 build/power/wce_top.$*.log
# power of a level's sign-off run by unit, and the bad case that the split must
# reject. POWER_RUN names the run's folder and POWER_LEVEL its level; POWER_NETLIST must be
# the netlist of the layout that the run read
POWER_LEVEL ?= wce_top
POWER_RUN ?= build/signoff/$(POWER_LEVEL)
POWER_PG_RUN ?= build/signoff/wce_pgroup
POWER_NETLIST ?= build/$(POWER_LEVEL)/$(call final,$(POWER_LEVEL)).v
POWER := build/power
POWER_SPARES_wce_top ?=
POWER_PARTITION_wce_top = --partition-report $(POWER_PG_RUN)/report.json

power_split = python3 scripts/power_split.py --instances $(1)/power/instances.tsv --report $(1)/report.json \
  --netlist $(2) $(CELL_LEFS_$(3)) $(POWER_PARTITION_$(3)) $(addprefix --spares-used ,$(POWER_SPARES_$(3)))

.PHONY: power-split power-split-selftest
power-split:
	@mkdir -p $(POWER)
	@$(call power_split,$(POWER_RUN),$(POWER_NETLIST),$(POWER_LEVEL)) --rst $(POWER)/$(POWER_LEVEL).rst

# a table with one instance that no rule names beside the clock gates and spares of
# release 2.0, which must all take a unit
POWER_CASE := tests/cases/power_split_unknown
ci: power-split-selftest
power-split-selftest:
	@mkdir -p $(POWER)/bad
	@$(call rejects,$@,python3 scripts/power_split.py --instances $(POWER_CASE)/instances.tsv \
	  --report $(POWER_CASE)/report.json --netlist $(POWER_CASE)/netlist.v --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  > $(POWER)/bad/case.txt,$(POWER)/bad/case.txt,$(POWER_CASE)/expected.txt)

# the breakdown of both levels in the three windows; the sustained window is the
# levels' own sign-off run unless POWER_SUSTAINED names another. It takes the
# window runs and not power-windows, so a table-load figure over its limit still
# leaves the tables that show where the power goes
POWER_SUSTAINED ?= build/signoff
power_window_run = $(if $(filter sustained,$(2)),$(POWER_SUSTAINED)/$(1),build/signoff/power_$(1)_$(2))
power_split_window = python3 scripts/power_split.py --instances $(call power_window_run,$(1),$(2))/power/instances.tsv \
  --report $(call power_window_run,$(1),$(2))/report.json --netlist build/$(1)/$(call final,$(1)).v $(CELL_LEFS_$(1)) \
  $(if $(filter wce_top,$(1)),--partition-report $(call power_window_run,wce_pgroup,$(2))/report.json) \
  $(addprefix --spares-used ,$(POWER_SPARES_$(1))) --rst $(POWER)/$(1).$(2).rst > /dev/null

.PHONY: power-breakdown
power-breakdown: $(POWER_WINDOW_RUNS)
	@mkdir -p $(POWER)
	@for level in wce_pgroup wce_top; do for window in sustained $(POWER_WINDOWS); do \
	  $(MAKE) -s power-split-window POWER_LEVEL=$$level POWER_WINDOW=$$window || exit 1; done; \
	  { echo ".. generated by scripts/power_split.py (make power-breakdown)"; echo; \
	    for window in sustained $(POWER_WINDOWS); do cat $(POWER)/$$level.$$window.rst; echo; done; } \
	  > $(POWER)/$$level.rst || exit 1; done
	@echo "power-breakdown: PASS (tables in $(POWER))"

.PHONY: power-split-window
power-split-window:
	@$(call power_split_window,$(POWER_LEVEL),$(POWER_WINDOW)) \
	  || { echo "power-breakdown: FAIL ($(POWER_LEVEL), $(POWER_WINDOW) window)"; exit 1; }

# both levels' breakdown against release 2.0's, read as the tables lie; the table
# RAMs' sustained figure is set against one read a cycle at the typical corner.
# POWER_AFTER_LABEL names the run that made the new tables
POWER_BEFORE := runs/r43_power
POWER_BEFORE_LABEL := release 2.0, run r43
POWER_AFTER ?= $(POWER)
POWER_AFTER_LABEL ?= this build
# a read of the table RAM in the kit's typical Liberty (A_MEN and A_REN high, A_WEN low)
POWER_READ_PJ := 49.634
POWER_CLOCK_MHZ := 133.333
power_compare = python3 scripts/power_compare.py \
  $(foreach level,$(LEVELS),--level $(level) $(POWER_BEFORE)_$(level).rst $(1)/$(level).rst) \
  --before-label "$(POWER_BEFORE_LABEL)" --after-label "$(POWER_AFTER_LABEL)" \
  --read-energy $(MACROS_wce_pgroup)=$(POWER_READ_PJ) --clock-mhz $(POWER_CLOCK_MHZ) --output $(2)

.PHONY: power-compare power-compare-selftest
power-compare:
	@mkdir -p $(POWER)
	@$(call power_compare,$(POWER_AFTER),$(POWER)/compare.rst)

# release 2.0's partition table with a row out of its columns
POWER_COMPARE_CASE := tests/cases/power_compare_damaged
ci: power-compare-selftest
power-compare-selftest:
	@rm -rf $(POWER)/bad/compare && mkdir -p $(POWER)/bad/compare
	@sed -f $(POWER_COMPARE_CASE)/damage.sed $(POWER_BEFORE)_wce_pgroup.rst > $(POWER)/bad/compare/wce_pgroup.rst && \
	  ! cmp -s $(POWER)/bad/compare/wce_pgroup.rst $(POWER_BEFORE)_wce_pgroup.rst \
	  || { echo "$@: FAIL (the edit changed nothing)"; exit 1; }
	@cp $(POWER_BEFORE)_wce_top.rst $(POWER)/bad/compare/wce_top.rst
	@$(call rejects,$@,$(call power_compare,$(POWER)/bad/compare,$(POWER)/bad/compare/compare.rst) \
	  > $(POWER)/bad/compare/case.txt,$(POWER)/bad/compare/case.txt,$(POWER_COMPARE_CASE)/expected.txt)

# the breakdown tables, the shift estimate, the table-load figure and the comparison
# into runs/ for a commit: make record-power RUN=rNN
.PHONY: record-power
record-power:
	@test -n "$(RUN)" || { echo "record-power: FAIL (no RUN)"; exit 1; }
	@for level in wce_pgroup wce_top; do \
	  sed '1s/(make power-breakdown)/(make power-breakdown, run $(RUN))/' $(POWER)/$$level.rst \
	  > runs/$(RUN)_power_$$level.rst || exit 1; done
	cp $(POWER)/shift/shift_power.txt runs/$(RUN)_shift_power.txt
	sed '1s/make power-windows)/make power-windows, run $(RUN))/' $(POWER)/load_power.txt > runs/$(RUN)_power_load.txt
	sed '1s/(make power-compare)/(make power-compare, run $(RUN))/' $(POWER)/compare.rst > runs/$(RUN)_power_compare.rst
