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
power-windows: $(foreach window,$(POWER_WINDOWS),build/signoff/power_wce_top_$(window)/report.json)
power-sustained: build/signoff/power_wce_top_sustained/report.json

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
POWER_SPARES_wce_top ?= eco/release-1.2/wce_top.spares.tcl
POWER_PARTITION_wce_top = --partition-report $(POWER_PG_RUN)/report.json

power_split = python3 scripts/power_split.py --instances $(1)/power/instances.tsv --report $(1)/report.json \
  --netlist $(2) $(CELL_LEFS_$(3)) $(POWER_PARTITION_$(3)) $(addprefix --spares-used ,$(POWER_SPARES_$(3)))

.PHONY: power-split power-split-selftest
power-split:
	@mkdir -p $(POWER)
	@$(call power_split,$(POWER_RUN),$(POWER_NETLIST),$(POWER_LEVEL)) --rst $(POWER)/$(POWER_LEVEL).rst

# a table with one instance that no rule names
POWER_CASE := tests/cases/power_split_unknown
ci: power-split-selftest
power-split-selftest:
	@mkdir -p $(POWER)/bad
	@$(call rejects,$@,python3 scripts/power_split.py --instances $(POWER_CASE)/instances.tsv \
	  --report $(POWER_CASE)/report.json --netlist $(POWER_CASE)/netlist.v --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  > $(POWER)/bad/case.txt,$(POWER)/bad/case.txt,$(POWER_CASE)/expected.txt)

# the breakdown of both levels in the three windows; the sustained window is the
# levels' own sign-off run unless POWER_SUSTAINED names another
POWER_SUSTAINED ?= build/signoff
power_window_run = $(if $(filter sustained,$(2)),$(POWER_SUSTAINED)/$(1),build/signoff/power_$(1)_$(2))
power_split_window = python3 scripts/power_split.py --instances $(call power_window_run,$(1),$(2))/power/instances.tsv \
  --report $(call power_window_run,$(1),$(2))/report.json --netlist build/$(1)/$(call final,$(1)).v $(CELL_LEFS_$(1)) \
  $(if $(filter wce_top,$(1)),--partition-report $(call power_window_run,wce_pgroup,$(2))/report.json) \
  $(addprefix --spares-used ,$(POWER_SPARES_$(1))) --rst $(POWER)/$(1).$(2).rst > /dev/null

.PHONY: power-breakdown
power-breakdown: power-windows
	@mkdir -p $(POWER)
	@for level in wce_pgroup wce_top; do for window in sustained $(POWER_WINDOWS); do \
	  $(MAKE) -s power-split-window POWER_LEVEL=$$level POWER_WINDOW=$$window || exit 1; done; done
	@echo "power-breakdown: PASS (tables in $(POWER))"

.PHONY: power-split-window
power-split-window:
	@$(call power_split_window,$(POWER_LEVEL),$(POWER_WINDOW)) \
	  || { echo "power-breakdown: FAIL ($(POWER_LEVEL), $(POWER_WINDOW) window)"; exit 1; }
