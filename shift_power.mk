# scan shift power of the block at the typical corner, an estimate: one session for
# the routed top, whose inputs into the partitions then drive one session for the
# routed partition. POWER_SOURCE names the layouts in the report's first lines
SHIFT_POWER := build/power/shift
SHIFT_POWER_CPUS ?= 4-6
SHIFT_POWER_THREADS ?= 2
POWER_STA = taskset -c $(SHIFT_POWER_CPUS) timeout 20m sta -threads $(SHIFT_POWER_THREADS) -no_init -no_splash -exit
POWER_SOURCE ?= build/wce_pgroup/$(FINAL_wce_pgroup) and build/wce_top/$(TOP_FINAL)
# toggles a shift cycle of every flip-flop output; the first is the estimate and
# the others are sensitivity lines
POWER_RATES := 0.5 0.25
# largest share of pins that the engine may leave without activity (%)
POWER_UNANNOTATED := 0.5
POWER_PERIOD := 40
POWER_CORNER := typ_1p20V_25C

POWER_HELD_wce_pgroup := scan_en=1 rst_n=1
POWER_HELD_wce_top := scan_en=1 scan_mode=1 rst_n=1 presetn=1
POWER_STOPPED_wce_top := clk_fast pclk
POWER_INPUTS_wce_pgroup := $(SHIFT_POWER)/wce_top.inputs
POWER_SPEF_wce_pgroup ?= build/signoff/wce_pgroup/parasitics/$(POWER_CORNER).spef
POWER_SPEF_wce_top ?= build/signoff/wce_top/parasitics/$(POWER_CORNER).spef
POWER_SDC_wce_pgroup ?= $(call shift_sdc,wce_pgroup)
POWER_SDC_wce_top ?= $(call shift_sdc,wce_top)

# the views: the cells' Liberty as it is, the blocks' with a sequential function
# on their outputs (scripts/shift_power.py view), made in $(SHIFT_POWER)/views
POWER_CELLS := $(call corner_view,sg13g2_stdcell,$(POWER_CORNER))
POWER_CLOCK_PINS := $(foreach macro,$(MACROS_wce_pgroup) $(MACROS_wce_top),$(macro):A_CLK) wce_pgroup:clk
POWER_BLOCK_VIEWS := $(foreach macro,$(MACROS_wce_pgroup) $(MACROS_wce_top),$(call corner_view,$(macro),$(POWER_CORNER))) \
  build/wce_pgroup/wce_pgroup_shift_typ.lib
power_view = $(SHIFT_POWER)/views/$(notdir $(1))
POWER_LIBS_wce_pgroup = $(POWER_CELLS) $(call power_view,$(call corner_view,$(MACROS_wce_pgroup),$(POWER_CORNER)))
POWER_LIBS_wce_top = $(POWER_CELLS) $(call power_view,$(call corner_view,$(MACROS_wce_top),$(POWER_CORNER))) \
  $(call power_view,build/wce_pgroup/wce_pgroup_shift_typ.lib)
SHIFT_POWER_NETLIST = build/$(1)/$(call final,$(1)).v
POWER_LAYOUT = build/$(1)/$(call final,$(1)).def

# level, SDC, output prefix
power_session = FLAT_LIBS="$(POWER_LIBS_$(1))" FLAT_NETLISTS=$(call SHIFT_POWER_NETLIST,$(1)) FLAT_TOP=$(1) \
  FLAT_SPEF="- $(POWER_SPEF_$(1))" FLAT_SDC=$(2) FLAT_CORNER=typ FLAT_OUT=$(3) \
  POWER_CLOCK=scan_clk POWER_PERIOD=$(POWER_PERIOD) POWER_RATES="$(POWER_RATES)" POWER_HELD="$(POWER_HELD_$(1))" \
  POWER_STOPPED_CLOCKS="$(POWER_STOPPED_$(1))" POWER_INPUTS=$(POWER_INPUTS_$(1)) \
  $(POWER_STA) scripts/shift_power.tcl > $(3).log 2>&1

# every input is read as it lies, never rebuilt here; parasitics older than their
# layout are refused
power_inputs = for file in $(POWER_CELLS) $(POWER_BLOCK_VIEWS) $(foreach level,$(LEVELS),$(call SHIFT_POWER_NETLIST,$(level)) \
  $(POWER_SPEF_$(level)) $(POWER_SDC_$(level))); do \
  [ -r $$file ] || { echo "shift-power: FAIL (missing $$file)"; exit 1; }; done; \
  $(foreach level,$(LEVELS),[ $(POWER_SPEF_$(level)) -nt $(call POWER_LAYOUT,$(level)) ] \
  || { echo "shift-power: FAIL ($(POWER_SPEF_$(level)) is older than $(call POWER_LAYOUT,$(level)))"; exit 1; };)

power_views = mkdir -p $(SHIFT_POWER)/views && for entry in $(POWER_CLOCK_PINS); do \
  cell=$$(echo $$entry | cut -d: -f1); clock=$$(echo $$entry | cut -d: -f2); \
  for view in $(POWER_BLOCK_VIEWS); do case $$(basename $$view) in $$cell*) \
  python3 scripts/shift_power.py view $$view $(SHIFT_POWER)/views/$$(basename $$view) --clock $$clock || exit 1;; esac; done; done

power_report = python3 scripts/shift_power.py report --partition-prefix $(1)/wce_pgroup --top-prefix $(1)/wce_top \
  --instances $(words $(FLAT_PARTITIONS)) --rates $(POWER_RATES) --unannotated $(POWER_UNANNOTATED) \
  --corner "sg13g2_stdcell and RAMs at $(POWER_CORNER)" --source "$(POWER_SOURCE)" --output $(2)

.PHONY: shift-power shift-power-selftest
shift-power:
	@$(power_inputs)
	@rm -rf $(SHIFT_POWER) && mkdir -p $(SHIFT_POWER)
	@$(power_views)
	@$(call power_session,wce_top,$(POWER_SDC_wce_top),$(SHIFT_POWER)/wce_top) \
	  || { tail -3 $(SHIFT_POWER)/wce_top.log; echo "shift-power: FAIL (top session, $(SHIFT_POWER)/wce_top.log)"; exit 1; }
	@$(call power_session,wce_pgroup,$(POWER_SDC_wce_pgroup),$(SHIFT_POWER)/wce_pgroup) \
	  || { tail -3 $(SHIFT_POWER)/wce_pgroup.log; echo "shift-power: FAIL (partition session, $(SHIFT_POWER)/wce_pgroup.log)"; exit 1; }
	@$(call power_report,$(SHIFT_POWER),$(SHIFT_POWER)/shift_power.txt)

# the session must refuse shift constraints without scan_clk, and the report
# sessions' output with a group row missing and too many pins without activity
POWER_CLOCK_CASE := tests/cases/shift_power_no_scan_clk
POWER_REPORT_CASE := tests/cases/shift_power_bad_report
shift-power-selftest: shift-power
	@rm -rf $(SHIFT_POWER)/bad && mkdir -p $(SHIFT_POWER)/bad
	@sed -f $(POWER_CLOCK_CASE)/sdc.sed $(POWER_SDC_wce_pgroup) > $(SHIFT_POWER)/bad/wce_pgroup.shift.sdc && \
	  ! cmp -s $(SHIFT_POWER)/bad/wce_pgroup.shift.sdc $(POWER_SDC_wce_pgroup) \
	  || { echo "$@: FAIL (the SDC edit changed nothing)"; exit 1; }
	@$(call rejects,$@ clock,$(call power_session,wce_pgroup,$(SHIFT_POWER)/bad/wce_pgroup.shift.sdc,$(SHIFT_POWER)/bad/wce_pgroup),\
	  $(SHIFT_POWER)/bad/wce_pgroup.log,$(POWER_CLOCK_CASE)/expected.txt)
	@$(call rejects,$@ report,$(call power_report,$(POWER_REPORT_CASE),$(SHIFT_POWER)/bad/shift_power.txt) \
	  > $(SHIFT_POWER)/bad/report.txt,$(SHIFT_POWER)/bad/report.txt,$(POWER_REPORT_CASE)/expected.txt)
