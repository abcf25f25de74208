include tools/tools.mk

export THREADS
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

RTL ?= $(wildcard rtl/*.v)
LEVELS := wce_pgroup wce_top
SHORT_wce_pgroup := pg
SHORT_wce_top := top

# stage database, stage script
STAGES := 2_floorplan:floorplan 3_scan:scan_swap 4_pdn:pdn 5_place:place 6_cts:cts 6_route:route 6_final:eco
EXTRA_INPUTS_2_floorplan = flow/pin_order.tcl flow/$(1).macros.tcl
EXTRA_INPUTS_4_pdn = $(wildcard flow/$(1).pdn.tcl)
EXTRA_INPUTS_5_place = flow/scan_stitch.tcl flow/spares.tcl
EXTRA_INPUTS_6_cts = $(wildcard flow/$(1).clock.tcl flow/$(1).balance.tcl) flow/clock_arrivals.tcl
EXTRA_INPUTS_6_route = flow/clock_arrivals.tcl flow/spares.tcl
EXTRA_INPUTS_6_final = $(call shift_sdc,$(1)) flow/eco_procs.tcl flow/eco_check.tcl flow/spares.tcl
# a stage's make target, when it is not the second word of its database's name
TARGET_6_final := eco

# the routed database that each level hands off. Every rule that reads the top's final
# layout takes its stage from TOP_FINAL, so that a stage after the ECO changes only this
TOP_FINAL := 6_final
FINAL_wce_pgroup := 6_final
FINAL_wce_top = $(TOP_FINAL)
final = $(FINAL_$(1))

# the functional constraints; SDC_<level> names another file
sdc = $(or $(SDC_$(1)),constraints/$(1).func.sdc)
shift_sdc = constraints/$(1).shift.sdc
stage_env = $(PNR_ENV) LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=$(call sdc,$(1)) SHIFT_SDC_FILE=$(call shift_sdc,$(1)) STAGE=$(2)

MACROS_wce_pgroup := RM_IHPSG13_1P_256x64_c2_bm_bist
MACROS_wce_top := RM_IHPSG13_2P_1024x32_c2_bm_bist
BLACKBOXES_wce_top := wce_pgroup
RESETS_wce_pgroup := rst_n
RESETS_wce_top := rst_n presetn
# the partition's TG stays at the source's default unless given here
PARAMETERS_wce_pgroup ?=

.PHONY: all ci synth pictures counts
all: pg-gds pg-views top-gds pictures


# synthesis
define synth_rule
.PHONY: $(SHORT_$(1))-synth
$(SHORT_$(1))-synth: build/$(1)/1_synth.v
synth: $(SHORT_$(1))-synth
build/$(1)/1_synth.v: $(RTL) tools/synth.tcl $(call sdc,$(1)) scripts/cell_count.py
	@mkdir -p build/$(1)/reports
	$(SYNTH_ENV) SYNTH_TOP=$(1) SYNTH_SOURCES="$(abspath $(RTL))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	  SYNTH_MACROS="$(MACROS_$(1))" SYNTH_RESETS="$(RESETS_$(1))" SYNTH_SDC=$(call sdc,$(1)) \
	  SYNTH_PARAMETERS="$(PARAMETERS_$(1))" \
	  SYNTH_OUTPUT=$$@ SYNTH_REPORTS=build/$(1)/reports \
	  $(SYNTH) > build/$(1)/reports/1_synth.log 2>&1 || (tail -20 build/$(1)/reports/1_synth.log; exit 1)
	python3 scripts/cell_count.py $$@ > build/$(1)/reports/cell_count.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# layout stages, each from the database of the one before
stage_name = $(word 1,$(subst :, ,$(1)))
stage_script = $(word 2,$(subst :, ,$(1)))
stage_short = $(or $(TARGET_$(call stage_name,$(1))),$(word 2,$(subst _, ,$(call stage_name,$(1)))))

define layout_rule
.PHONY: $(SHORT_$(1))-$(call stage_short,$(2))
$(SHORT_$(1))-$(call stage_short,$(2)): build/$(1)/$(call stage_name,$(2)).odb
build/$(1)/$(call stage_name,$(2)).odb: $(3) flow/$(call stage_script,$(2)).tcl flow/common.tcl \
  flow/$(1).cfg.tcl $(call sdc,$(1)) $(call EXTRA_INPUTS_$(call stage_name,$(2)),$(1))
	$(call stage_env,$(1),$(call stage_script,$(2))) $(PNR) -log build/$(1)/reports/$(call stage_name,$(2)).log \
	  flow/$(call stage_script,$(2)).tcl > /dev/null || (tail -20 build/$(1)/reports/$(call stage_name,$(2)).log; exit 1)
	$(call CHECK_$(call stage_name,$(2)),$(1),$(call stage_name,$(2)))
endef

# the ECO stages end with both modes timed again at both corners; the database is
# taken back when an item is open
eco_check = $(call stage_env,$(1),eco_check) CHECK_STAGE=$(2) $(PNR) -log build/$(1)/reports/$(2)_check.log \
  flow/eco_check.tcl > /dev/null || { tail -5 build/$(1)/reports/$(2)_check.log; rm -f build/$(1)/$(2).odb; exit 1; }
CHECK_6_final = $(call eco_check,$(1),$(2))
define level_rules
previous := build/$(1)/1_synth.v
$(foreach stage,$(STAGES),$$(eval $$(call layout_rule,$(1),$(stage),$$(previous)))$$(eval previous := build/$(1)/$(call stage_name,$(stage)).odb))
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))


# the pin order is generated and committed. Only this target writes it again, because a
# rule on the generator's date would rewrite it whenever a checkout leaves the script newer
.PHONY: pin-order
pin-order:
	python3 scripts/gen_pin_order.py flow/pin_order.tcl

# the partition's views for the top: the abstract, and one timing view a corner, each
# written in a session of its own
VIEW_CORNERS := slow typ fast
view_env = $(call stage_env,$(1),abstract) VIEW_STAGE=$(call final,$(1))
PG_VIEWS := build/wce_pgroup/wce_pgroup.lef $(foreach corner,$(VIEW_CORNERS),build/wce_pgroup/wce_pgroup_$(corner).lib)
.PHONY: pg-views
pg-views: $(PG_VIEWS)
build/wce_pgroup/wce_pgroup_typ.lib build/wce_pgroup/wce_pgroup_fast.lib: build/wce_pgroup/wce_pgroup_%.lib: \
  build/wce_pgroup/$(FINAL_wce_pgroup).odb flow/abstract.tcl flow/common.tcl
	$(call view_env,wce_pgroup) VIEW_CORNER=$* $(PNR) -log build/wce_pgroup/reports/views_$*.log \
	  flow/abstract.tcl > /dev/null || (tail -20 build/wce_pgroup/reports/views_$*.log; exit 1)
build/wce_pgroup/wce_pgroup.lef build/wce_pgroup/wce_pgroup_slow.lib &: build/wce_pgroup/$(FINAL_wce_pgroup).odb \
  flow/abstract.tcl flow/common.tcl
	$(call view_env,wce_pgroup) VIEW_CORNER=slow $(PNR) -log build/wce_pgroup/reports/views_slow.log \
	  flow/abstract.tcl > /dev/null || (tail -20 build/wce_pgroup/reports/views_slow.log; exit 1)

# the partition in shift mode, with scan_en free, for the top's shift views only: the
# functional views hold scan_en at 0 and so carry no arc on it
PG_SHIFT_VIEWS := $(foreach corner,$(VIEW_CORNERS),build/wce_pgroup/wce_pgroup_shift_$(corner).lib)
$(PG_SHIFT_VIEWS): build/wce_pgroup/wce_pgroup_shift_%.lib: build/wce_pgroup/$(FINAL_wce_pgroup).odb \
  flow/abstract.tcl flow/common.tcl
	$(call view_env,wce_pgroup) VIEW_CORNER=$* VIEW_MODE=shift $(PNR) -log build/wce_pgroup/reports/views_shift_$*.log \
	  flow/abstract.tcl > /dev/null || (tail -20 build/wce_pgroup/reports/views_shift_$*.log; exit 1)

# the partition's clock latency, which the top's configuration reads, measured again
# whenever the partition is rebuilt
build/wce_pgroup/clock_latency.tcl: build/wce_pgroup/6_final.odb flow/partition_latency.tcl flow/common.tcl \
  flow/wce_pgroup.cfg.tcl $(call sdc,wce_pgroup)
	$(call stage_env,wce_pgroup,latency) $(PNR) -log build/wce_pgroup/reports/clock_latency.log \
	  flow/partition_latency.tcl > /dev/null || (tail -20 build/wce_pgroup/reports/clock_latency.log; exit 1)

# the top is laid out around the partition's abstract and balanced to its measured latency
build/wce_top/2_floorplan.odb: $(PG_VIEWS) build/wce_pgroup/clock_latency.tcl

# GDS: the routed DEF streamed with the layouts of the cells, the RAMs and, at the top,
# the partition
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_LEFS_wce_pgroup := $(foreach macro,$(MACROS_wce_pgroup),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_LEFS_wce_top := $(foreach macro,$(MACROS_wce_top),$(SRAM_DIR)/lef/$(macro).lef) build/wce_pgroup/wce_pgroup.lef
GDS_CELLS_wce_pgroup := $(foreach macro,$(MACROS_wce_pgroup),$(SRAM_DIR)/gds/$(macro).gds)
GDS_CELLS_wce_top := $(foreach macro,$(MACROS_wce_top),$(SRAM_DIR)/gds/$(macro).gds) \
  build/wce_pgroup/$(FINAL_wce_pgroup).gds
PYTHON ?= python3

# level, DEF, GDS, log
stream_gds = $(PYTHON) scripts/def_to_gds.py --def $(2) --top $(1) --output $(3) \
  --tech $(PLATFORM_DIR)/sg13g2.lyt --allow-empty '$(EMPTY_CELLS)' \
  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(addprefix --lef ,$(GDS_LEFS_$(1))) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(addprefix --gds ,$(GDS_CELLS_$(1))) \
  > $(4) 2>&1 || (tail -20 $(4); exit 1)
define gds_rule
.PHONY: $(SHORT_$(1))-gds
$(SHORT_$(1))-gds: build/$(1)/$(call final,$(1)).gds
build/$(1)/$(call final,$(1)).gds: build/$(1)/$(call final,$(1)).odb scripts/def_to_gds.py $(filter %.gds,$(GDS_CELLS_$(1)))
	$(call stream_gds,$(1),build/$(1)/$(call final,$(1)).def,$$@,build/$(1)/reports/gds.log)
	@tail -1 build/$(1)/reports/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# cell counts of both levels
counts: build/wce_pgroup/1_synth.v build/wce_top/1_synth.v
	@cat build/wce_pgroup/reports/cell_count.txt build/wce_top/reports/cell_count.txt

# pictures of the placed levels
pictures: build/flow/wce_pgroup_place.png
build/flow/%_place.png: build/%/5_place.odb flow/image.tcl
	@mkdir -p build/flow
	LEVEL=$* BUILD_DIR=build/$* IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl \
	  > build/$*/reports/image.log 2>&1 || (tail -20 build/$*/reports/image.log; exit 1)

# the README's picture: the routed top, written by this rule and committed
doc/layout.png: build/wce_top/$(TOP_FINAL).def flow/image.tcl
	LEVEL=wce_top BUILD_DIR=build/wce_top IMAGE=$@ IMAGE_STAGE=$(TOP_FINAL) IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > build/wce_top/reports/image_final.log 2>&1 \
	  || (tail -20 build/wce_top/reports/image_final.log; exit 1)

# sign-off: every level rebuilt to GDS, then each level's run on its own and the
# project's own checks on the routed layouts; every step runs, and the target
# fails if any of them failed
.PHONY: signoff
# SIGNOFF_ARGS=--record writes both levels' figures to runs/signoff.csv
signoff: all build/release-2.0/built.txt
	@failed=""; mkdir -p build; \
	$(MAKE) congestion-maps > build/congestion-maps.log 2>&1 & congestion=$$!; \
	$(MAKE) power-windows > build/power-windows.log 2>&1 & windows=$$!; \
	signoff run signoff/wce_pgroup.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/wce_pgroup || failed="$$failed wce_pgroup"; \
	signoff run signoff/wce_top.toml -D top_final=$(TOP_FINAL) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/wce_top || failed="$$failed wce_top"; \
	$(MAKE) verif VERIF_STAGE=final || failed="$$failed verif"; \
	$(MAKE) rtl-unchanged rtl-unchanged-selftest || failed="$$failed rtl"; \
	$(MAKE) assertions || failed="$$failed assertions"; \
	$(MAKE) gate-checks gate-checks-selftest xcheck-gate-selftest scan-shift-gate-selftest VERIF_STAGE=final \
	  gate-enables gate-enables-selftest || failed="$$failed gates"; \
	$(MAKE) lockstep lockstep-selftest pg-lockstep pg-lockstep-selftest || failed="$$failed lockstep"; \
	$(MAKE) flat-timing || failed="$$failed flat-timing"; \
	$(MAKE) clock-skew clock-reach clock-reach-selftest || failed="$$failed clocks"; \
	$(MAKE) check-floorplan-pg check-floorplan-top || failed="$$failed floorplan"; \
	$(MAKE) pg-unchanged pg-unchanged-selftest || failed="$$failed layouts"; \
	$(MAKE) check-views check-views-selftest || failed="$$failed views"; \
	$(MAKE) spare-access-levels spare-access-selftest spare-budget spare-budget-selftest \
	  unloaded-cells unloaded-cells-selftest || failed="$$failed spares"; \
	$(MAKE) placed-cells placed-cells-selftest || failed="$$failed cells"; \
	wait $$congestion || { tail -5 build/congestion-maps.log; failed="$$failed congestion"; }; \
	wait $$windows || { tail -5 build/power-windows.log; failed="$$failed power"; }; \
	$(MAKE) power-breakdown power-split-selftest shift-power shift-power-selftest || failed="$$failed power"; \
	$(MAKE) power-compare power-compare-selftest power-load-selftest || failed="$$failed power"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

# the bench with the assertions bound into the RTL, every run and every case
# that the assertions must reject
.PHONY: assertions
assertions:
	@bash tb/run_assertions.sh

.PHONY: clean-pg clean-top
clean-pg:
	rm -rf build/wce_pgroup
clean-top:
	rm -rf build/wce_top

# verification: equivalence, scan shift and four-state simulation
include tools/verif.mk

VERIF := build/verif
# the last stage that writes a netlist; final is each level's hand-off stage
VERIF_STAGE ?= 5_place
verif_stage = $(if $(filter final,$(VERIF_STAGE)),$(call final,$(1)),$(VERIF_STAGE))
VERIF_PG = $(call verif_stage,wce_pgroup)
VERIF_TOP = $(call verif_stage,wce_top)
CLOCKS_wce_pgroup := clk

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v
ram_core = $(if $(findstring _2P_,$(1)),RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,RM_IHPSG13_1P_core_behavioral_bm_bist)
ram_models = $(sort $(foreach macro,$(1),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v \
  $(KIT_MODELS)/sg13g2_sram/verilog/$(call ram_core,$(macro)).v))
PG_MODELS = $(CELL_MODELS) $(call ram_models,$(MACROS_wce_pgroup))
TOP_MODELS = $(CELL_MODELS) $(call ram_models,$(MACROS_wce_pgroup) $(MACROS_wce_top))

# the slow corner's views, as synthesis reads them
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
slow_view = $(firstword $(wildcard $(PLATFORM_LIB)/$(1)_slow_1p08V_125C.lib \
  $(KIT_MODELS)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib) $(PLATFORM_LIB)/$(1)_slow_1p08V_125C.lib)

# a check closes with its verdict; a self-test passes only when the check fails (exit 1)
# and its log holds every line of the case's expected.txt
verdict = $(2) && echo "$(1): PASS" || { echo "$(1): FAIL"; exit 1; }
rejects = $(2); status=$$?; \
  if [ $$status -ne 1 ]; then echo "$(1): FAIL (exit $$status where the check should reject the case)"; exit 1; fi; \
  while read -r line; do grep -qF -- "$$line" $(3) || { echo "$(1): FAIL (not in $(3): $$line)"; exit 1; }; done < $(4); \
  echo "$(1): PASS"

.PHONY: verif equiv-pg equiv-selftest scan-shift-pg scan-shift-top scan-shift-selftest scan-lengths-selftest xcheck \
  xcheck-selftest
verif: equiv-pg equiv-selftest scan-shift-pg scan-shift-top scan-shift-selftest scan-lengths-selftest xcheck xcheck-selftest

# equivalence of the partition's netlist with its RTL, in functional mode
EQUIV_PG = EQUIV_TOP=wce_pgroup EQUIV_SOURCES="$(abspath $(RTL))" EQUIV_CLOCKS="$(CLOCKS_wce_pgroup)" \
  EQUIV_LIBS="$(call slow_view,sg13g2_stdcell) $(foreach macro,$(MACROS_wce_pgroup),$(call slow_view,$(macro)))" \
  EQUIV_PARAMETERS="$(PARAMETERS_wce_pgroup)" EQUIV_SCAN_OUTPUTS=scan_out EQUIV_CONSTANTS=scan_en=0

equiv-pg: build/wce_pgroup/$(VERIF_PG).odb
	@$(call verdict,$@,$(EQUIV_PG) $(EQUIV) $(VERIF)/equiv_pg build/wce_pgroup/$(VERIF_PG).v)

equiv-selftest: build/wce_pgroup/$(VERIF_PG).odb
	@mkdir -p $(VERIF)/equiv_bad
	@python3 scripts/netlist_edit.py build/wce_pgroup/$(VERIF_PG).v $(VERIF)/equiv_bad/wce_pgroup.v \
	  $$(cat tests/cases/equiv_swapped_gate/edit.args) || { echo "$@: FAIL (no case netlist)"; exit 1; }
	@$(EQUIV_PG) $(EQUIV) $(VERIF)/equiv_bad/run $(VERIF)/equiv_bad/wce_pgroup.v; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$@: FAIL (exit $$status where the netlist should differ)"; exit 1; fi; \
	  echo "$@: PASS"

# scan shift through every chain of the placed netlists
SCAN_BENCH := tests/scan/shift_check.sv

scan-shift-pg: build/wce_pgroup/$(VERIF_PG).odb
	@mkdir -p $(VERIF)/scan_pg
	@cp build/wce_pgroup/$(VERIF_PG).v $(VERIF)/scan_pg/wce_pgroup.v || { echo "$@: FAIL (no netlist)"; exit 1; }
	@python3 scripts/scan_lengths.py --order build/wce_pgroup/scan_chains.tsv > $(VERIF)/scan_pg/lengths.txt \
	  || { echo "$@: FAIL (no chain lengths)"; exit 1; }
	@$(call verdict,$@,$(SIM) $(VERIF)/scan_pg/sim.log scan_shift_pg_tb $(SCAN_BENCH) tests/scan/pg_shift_tb.sv \
	  $(VERIF)/scan_pg/wce_pgroup.v $(PG_MODELS) +lengths=$(VERIF)/scan_pg/lengths.txt)

scan-shift-top: build/wce_top/$(VERIF_TOP).odb build/wce_pgroup/$(VERIF_PG).odb
	@mkdir -p $(VERIF)/scan_top
	@cp build/wce_top/$(VERIF_TOP).v $(VERIF)/scan_top/wce_top.v && cp build/wce_pgroup/$(VERIF_PG).v \
	  $(VERIF)/scan_top/wce_pgroup.v || { echo "$@: FAIL (no netlist)"; exit 1; }
	@python3 scripts/scan_lengths.py --order build/wce_top/scan_chains.tsv --partition build/wce_pgroup/scan_chains.tsv \
	  --instances 4 > $(VERIF)/scan_top/lengths.txt || { echo "$@: FAIL (no chain lengths)"; exit 1; }
	@$(call verdict,$@,$(SIM) $(VERIF)/scan_top/sim.log scan_shift_top_tb $(SCAN_BENCH) tests/scan/top_shift_tb.sv \
	  $(VERIF)/scan_top/wce_top.v $(VERIF)/scan_top/wce_pgroup.v $(TOP_MODELS) +lengths=$(VERIF)/scan_top/lengths.txt)

# the bench must reject a chain length off by one and a chain cut inside
# the chain lengths in shift cycles: a falling-edge flop right after a rising-edge one
# adds none (a known answer), and an order without the edge column, or with an edge
# that is neither, is refused
LENGTHS_CASE := tests/cases/scan_lengths_edges
scan-lengths-selftest: scripts/scan_lengths.py
	@mkdir -p $(VERIF)/scan_lengths
	@python3 scripts/scan_lengths.py --order $(LENGTHS_CASE)/order.tsv > $(VERIF)/scan_lengths/lengths.txt \
	  && cmp -s $(VERIF)/scan_lengths/lengths.txt $(LENGTHS_CASE)/lengths.txt \
	  || { echo "$@: FAIL (lengths other than $(LENGTHS_CASE)/lengths.txt)"; exit 1; }
	@$(call rejects,$@ no edge,python3 scripts/scan_lengths.py --order $(LENGTHS_CASE)/no_edge.tsv \
	  > $(VERIF)/scan_lengths/no_edge.log 2>&1,$(VERIF)/scan_lengths/no_edge.log,$(LENGTHS_CASE)/expected_no_edge.txt)
	@$(call rejects,$@ bad edge,python3 scripts/scan_lengths.py --order $(LENGTHS_CASE)/bad_edge.tsv \
	  > $(VERIF)/scan_lengths/bad_edge.log 2>&1,$(VERIF)/scan_lengths/bad_edge.log,$(LENGTHS_CASE)/expected_bad_edge.txt)

scan-shift-selftest: build/wce_pgroup/$(VERIF_PG).odb
	@mkdir -p $(VERIF)/scan_bad
	@python3 scripts/scan_lengths.py --order build/wce_pgroup/scan_chains.tsv \
	  $$(cat tests/cases/scan_length_off/lengths.args) > $(VERIF)/scan_bad/lengths_off.txt \
	  || { echo "$@: FAIL (no chain lengths)"; exit 1; }
	@$(call rejects,$@ length,$(SIM) $(VERIF)/scan_bad/length_off.log scan_shift_pg_tb $(SCAN_BENCH) \
	  tests/scan/pg_shift_tb.sv build/wce_pgroup/$(VERIF_PG).v $(PG_MODELS) +lengths=$(VERIF)/scan_bad/lengths_off.txt,\
	  $(VERIF)/scan_bad/length_off.log,tests/cases/scan_length_off/expected.txt)
	@python3 scripts/scan_lengths.py --order build/wce_pgroup/scan_chains.tsv > $(VERIF)/scan_bad/lengths.txt \
	  || { echo "$@: FAIL (no chain lengths)"; exit 1; }
	@python3 scripts/netlist_edit.py build/wce_pgroup/$(VERIF_PG).v $(VERIF)/scan_bad/wce_pgroup_cut.v \
	  $$(cat tests/cases/scan_chain_cut/edit.args) --order build/wce_pgroup/scan_chains.tsv || { echo "$@: FAIL (no case netlist)"; exit 1; }
	@$(call rejects,$@ cut,$(SIM) $(VERIF)/scan_bad/chain_cut.log scan_shift_pg_tb $(SCAN_BENCH) \
	  tests/scan/pg_shift_tb.sv $(VERIF)/scan_bad/wce_pgroup_cut.v $(PG_MODELS) +lengths=$(VERIF)/scan_bad/lengths.txt,\
	  $(VERIF)/scan_bad/chain_cut.log,tests/cases/scan_chain_cut/expected.txt)
	@echo "$@: PASS"

# no unknown control output once reset has acted, on the RTL in four states
xcheck:
	@$(call verdict,$@,$(SIM) $(VERIF)/xcheck/sim.log xcheck_tb tests/xcheck/xcheck_tb.sv $(RTL) $(TOP_MODELS))

xcheck-selftest:
	@rm -rf $(VERIF)/xcheck_bad
	@mkdir -p $(VERIF)/xcheck_bad
	@cp -r rtl $(VERIF)/xcheck_bad/
	@cd $(VERIF)/xcheck_bad && patch -p0 --quiet --no-backup-if-mismatch < $(CURDIR)/tests/cases/xcheck_no_reset/wce_pin_sched.patch \
	  || { echo "$@: FAIL (the case does not apply)"; exit 1; }
	@$(call rejects,$@,$(SIM) $(VERIF)/xcheck_bad/sim.log xcheck_tb tests/xcheck/xcheck_tb.sv \
	  $(addprefix $(VERIF)/xcheck_bad/,$(RTL)) $(TOP_MODELS),$(VERIF)/xcheck_bad/sim.log,tests/cases/xcheck_no_reset/expected.txt)

include ci.mk
include eco.mk
include release.mk

# the block's views for the chip: the abstract, and one timing view a mode and corner
# in a session of its own, from the routed top and the partition's views
TOP_SHIFT_VIEWS := $(foreach corner,$(VIEW_CORNERS),build/wce_top/wce_top_shift_$(corner).lib)
TOP_VIEWS := build/wce_top/wce_top.lef $(foreach corner,$(VIEW_CORNERS),build/wce_top/wce_top_$(corner).lib) \
  $(TOP_SHIFT_VIEWS)
.PHONY: top-views
top-views: $(TOP_VIEWS)
build/wce_top/wce_top_typ.lib build/wce_top/wce_top_fast.lib: build/wce_top/wce_top_%.lib: \
  build/wce_top/$(TOP_FINAL).odb $(PG_VIEWS) flow/abstract.tcl flow/common.tcl
	$(call view_env,wce_top) VIEW_CORNER=$* $(PNR) -log build/wce_top/reports/views_$*.log \
	  flow/abstract.tcl > /dev/null || (tail -20 build/wce_top/reports/views_$*.log; exit 1)
build/wce_top/wce_top.lef build/wce_top/wce_top_slow.lib &: build/wce_top/$(TOP_FINAL).odb $(PG_VIEWS) \
  flow/abstract.tcl flow/common.tcl
	$(call view_env,wce_top) VIEW_CORNER=slow ABSTRACT_FOR_CHIP=1 $(PNR) \
	  -log build/wce_top/reports/views_slow.log flow/abstract.tcl > /dev/null \
	  || (tail -20 build/wce_top/reports/views_slow.log; exit 1)
$(TOP_SHIFT_VIEWS): build/wce_top/wce_top_shift_%.lib: build/wce_top/$(TOP_FINAL).odb $(PG_VIEWS) $(PG_SHIFT_VIEWS) \
  flow/abstract.tcl flow/common.tcl
	$(call view_env,wce_top) VIEW_CORNER=$* VIEW_MODE=shift $(PNR) -log build/wce_top/reports/views_shift_$*.log \
	  flow/abstract.tcl > /dev/null || (tail -20 build/wce_top/reports/views_shift_$*.log; exit 1)

# netlists with supply pins
supply_netlist = build/$(1)/$(call final,$(1))_supply.v
SUPPLY_NETLISTS := $(foreach level,$(LEVELS),$(call supply_netlist,$(level)))
define supply_rule
$(call supply_netlist,$(1)): build/$(1)/$(call final,$(1)).odb flow/abstract.tcl flow/common.tcl
	$(call view_env,$(1)) VIEW_CORNER=slow VIEW_NETLIST=$$@ $(PNR) -log build/$(1)/reports/supply_netlist.log \
	  flow/abstract.tcl > /dev/null || (tail -20 build/$(1)/reports/supply_netlist.log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call supply_rule,$(level))))

# hand-off views for chip integration, collected in build/handoff with a
# manifest. Each entry: file in build/handoff, its source, the target that
# makes it
HANDOFF := build/handoff
define handoff_level
$(1).odb:build/$(1)/$(call final,$(1)).odb:$(2)-$(call stage_short,$(call final,$(1))) \
$(1).def:build/$(1)/$(call final,$(1)).def:$(2)-$(call stage_short,$(call final,$(1))) \
$(1).v:build/$(1)/$(call final,$(1)).v:$(2)-$(call stage_short,$(call final,$(1))) \
$(1).supply.v:$(call supply_netlist,$(1)):handoff \
$(1).gds:build/$(1)/$(call final,$(1)).gds:$(2)-gds $(1).lef:build/$(1)/$(1).lef:$(2)-views \
$(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib:build/$(1)/$(1)_$(corner).lib:$(2)-views) \
$(foreach corner,max min,$(1).$(corner).spef:$(FLAT)/inputs/$(1)/$(corner).spef:flat-parasitics) \
$(foreach mode,func shift,$(1).$(mode).sdc:constraints/$(1).$(mode).sdc:committed)
endef
HANDOFF_FILES := $(call handoff_level,wce_pgroup,pg) $(call handoff_level,wce_top,top) \
  $(foreach corner,$(VIEW_CORNERS),wce_top_shift_$(corner).lib:build/wce_top/wce_top_shift_$(corner).lib:top-views) \
  pin_order.tcl:flow/pin_order.tcl:pin-order clock_pairs.rst:$(CLOCK_PAIRS):flat-timing \
  $(foreach level,$(LEVELS),power_$(level).rst:build/power/$(level).rst:power-breakdown) \
  shift_power.txt:build/power/shift/shift_power.txt:shift-power

.PHONY: handoff
handoff: pg-gds top-gds $(PG_VIEWS) $(TOP_VIEWS) $(SUPPLY_NETLISTS) flat-parasitics $(CLOCK_PAIRS) scripts/manifest.py \
  power-breakdown shift-power
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for entry in $(HANDOFF_FILES); do \
	  cp $$(echo $$entry | cut -d: -f2) $(HANDOFF)/$$(echo $$entry | cut -d: -f1) || exit 1; done
	python3 scripts/manifest.py --folder $(HANDOFF) $(addprefix --entry ,$(HANDOFF_FILES))

# hand-off view check: the LEF pins of both levels against their netlists and
# the pin order, and the block's Liberty of each mode against flat routed timing
# at each corner, the flat design read as the views are written
VIEWS := build/views
VIEW_MODES := func shift
# the Liberty's port figures may differ from the flat ones by this much (ns):
# the partition's views carry their own extraction, and a view's tables are
# read at ideal input slews. Both costs are the same in shift mode, where the
# bound is still less than a tenth of scan_clk's 1.2 ns setup uncertainty
VIEW_TOLERANCE := 0.10
FLAT_LIBS_typ = $(call corner_view,sg13g2_stdcell,typ_1p20V_25C) \
  $(foreach macro,$(MACROS_wce_pgroup) $(MACROS_wce_top),$(call corner_view,$(macro),typ_1p20V_25C))
VIEW_NETLISTS = $(BLOCK_NETLISTS)
VIEW_TOP = $(BLOCK_TOP)
VIEW_SDC = $(BLOCK_SDC)
VIEW_SPEF_slow = $(BLOCK_SPEF_slow)
VIEW_SPEF_fast = $(BLOCK_SPEF_fast)
VIEW_SPEF_typ = - $(VIEWS)/rc/wce_top/nom.spef \
  $(foreach instance,$(FLAT_PARTITIONS),$(instance) $(VIEWS)/rc/wce_pgroup/nom.spef)
VIEW_SHIFT_NETLISTS = $(VIEW_NETLISTS)
VIEW_SHIFT_TOP = $(VIEW_TOP)
VIEW_SHIFT_SDC = $(call shift_sdc,wce_top)
VIEW_SHIFT_SPEF_slow = $(VIEW_SPEF_slow)
VIEW_SHIFT_SPEF_typ = $(VIEW_SPEF_typ)
VIEW_SHIFT_SPEF_fast = $(VIEW_SPEF_fast)
# a mode's views, flat tables and reports: slow.tsv in func, shift_slow.tsv in shift
view_name = $(if $(filter func,$(1)),$(2),$(1)_$(2))
view_design = $(if $(filter func,$(1)),VIEW,VIEW_SHIFT)
supply_layers = $(shell sed -n 's/^set supply_pin_layers {\(.*\)}/\1/p' flow/$(1).cfg.tcl)

# the typical corner's parasitics: nominal capacitance from the same copy of the DEF
nominal_rc = mkdir -p $(VIEWS)/rc/$(1) && RC_LEFS="$(PARASITIC_LEFS) $(GDS_LEFS_$(1))" \
  RC_DEF=$(FLAT)/inputs/$(1)/final.def RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules RC_OUT=$(VIEWS)/rc/$(1) \
  RC_CORNERS="nom 1.0" taskset -c $(FLAT_CPUS) timeout 20m openroad -threads 1 -no_splash -exit scripts/extract_rc.tcl \
  > $(VIEWS)/rc/$(1)/extract.log 2>&1

# the three corners of a mode side by side
view_sessions = ( $(call flat_run,slow,view_timing,$(VIEWS)/flat/$(call view_name,$(1),slow).tsv,$(call view_design,$(1))) ) & \
  slow=$$!; ( $(call flat_run,typ,view_timing,$(VIEWS)/flat/$(call view_name,$(1),typ).tsv,$(call view_design,$(1))) ) & \
  typ=$$!; $(call flat_run,fast,view_timing,$(VIEWS)/flat/$(call view_name,$(1),fast).tsv,$(call view_design,$(1))); \
  fast=$$?; wait $$slow; slow=$$?; wait $$typ; typ=$$?; \
  for corner in slow typ fast; do tail -n 1 $(VIEWS)/flat/$(call view_name,$(1),$$corner).tsv.log; done; \
  if [ $$slow -ne 0 ] || [ $$typ -ne 0 ] || [ $$fast -ne 0 ]; then \
    echo "check-views: FAIL ($(1) flat sessions exited $$slow, $$typ and $$fast, logs $(VIEWS)/flat/*.log)"; exit 1; fi

# the stamp lies in the folder that each run empties first, so a run that stops leaves none
VIEW_FIGURES := $(VIEWS)/flat/figures.done
$(VIEW_FIGURES): $(FINAL_DATABASES) scripts/view_timing.tcl \
  scripts/flat_load.tcl scripts/extract_rc.tcl $(BLOCK_SDC) $(VIEW_SHIFT_SDC)
	@$(call flat_inputs,check-views)
	@rm -rf $(VIEWS)/rc $(VIEWS)/flat && mkdir -p $(VIEWS)/flat
	@{ $(call nominal_rc,wce_pgroup) & partition=$$!; $(call nominal_rc,wce_top); top=$$?; \
	  wait $$partition && [ $$top -eq 0 ]; } || { echo "check-views: FAIL (no nominal parasitics, $(VIEWS)/rc)"; exit 1; }
	@$(foreach mode,$(VIEW_MODES),$(call view_sessions,$(mode));)
	@touch $@

view_abstract = python3 scripts/check_views.py abstract --level $(1) --lef $(2) --netlist $(HANDOFF)/$(1).v \
  --supply-netlist $(HANDOFF)/$(1).supply.v --order $(HANDOFF)/pin_order.tcl $(addprefix --supply-layer ,$(call supply_layers,$(1)))
# mode, corner, Liberty, report
view_timing = python3 scripts/check_views.py timing --cell wce_top --mode $(1) --lib $(3) \
  --flat $(VIEWS)/flat/$(call view_name,$(1),$(2)).tsv --corner $(2) --tolerance $(VIEW_TOLERANCE) --report $(4)

.PHONY: check-views check-views-selftest
check-views: handoff $(VIEW_FIGURES)
	@failed=""; \
	$(foreach level,$(LEVELS),$(call view_abstract,$(level),$(HANDOFF)/$(level).lef) || failed="$$failed $(level)";) \
	$(foreach mode,$(VIEW_MODES),for corner in $(VIEW_CORNERS); do \
	  $(call view_timing,$(mode),$$corner,$(HANDOFF)/wce_top_$(call view_name,$(mode),$$corner).lib,\
	  $(VIEWS)/$(call view_name,$(mode),$$corner).txt) || failed="$$failed $(mode):$$corner"; done;) \
	if [ -n "$$failed" ]; then echo "check-views: FAIL:$$failed"; exit 1; fi; \
	echo "check-views: PASS (reports $(VIEWS)/*.txt)"

# the check must reject an abstract with two pins swapped and one renamed, the
# slow corner's Liberty given as the fast one in each mode, and a shift view
# without the arcs of scan_en
VIEW_CASE := tests/cases/views_bad
check-views-selftest: handoff $(VIEW_FIGURES)
	@mkdir -p $(VIEWS)/bad
	@sed -f $(VIEW_CASE)/lef.sed $(HANDOFF)/wce_top.lef > $(VIEWS)/bad/wce_top.lef && \
	  ! cmp -s $(VIEWS)/bad/wce_top.lef $(HANDOFF)/wce_top.lef || { echo "$@: FAIL (the LEF edit changed nothing)"; exit 1; }
	@$(call rejects,$@ abstract,$(call view_abstract,wce_top,$(VIEWS)/bad/wce_top.lef) > $(VIEWS)/bad/abstract.txt,\
	  $(VIEWS)/bad/abstract.txt,$(VIEW_CASE)/expected_abstract.txt)
	@sed -f $(VIEW_CASE)/lib.sed $(HANDOFF)/wce_top_slow.lib > $(VIEWS)/bad/wce_top_fast.lib && \
	  ! cmp -s $(VIEWS)/bad/wce_top_fast.lib $(HANDOFF)/wce_top_slow.lib || { echo "$@: FAIL (the Liberty edit changed nothing)"; exit 1; }
	@$(call rejects,$@ timing,$(call view_timing,func,fast,$(VIEWS)/bad/wce_top_fast.lib,$(VIEWS)/bad/fast.txt) \
	  > $(VIEWS)/bad/timing.txt,$(VIEWS)/bad/timing.txt,$(VIEW_CASE)/expected_timing.txt)
	@sed -f $(VIEW_CASE)/shift_lib.sed $(HANDOFF)/wce_top_shift_slow.lib > $(VIEWS)/bad/wce_top_shift_fast.lib && \
	  ! cmp -s $(VIEWS)/bad/wce_top_shift_fast.lib $(HANDOFF)/wce_top_shift_slow.lib \
	  || { echo "$@: FAIL (the shift Liberty edit changed nothing)"; exit 1; }
	@$(call rejects,$@ shift timing,$(call view_timing,shift,fast,$(VIEWS)/bad/wce_top_shift_fast.lib,\
	  $(VIEWS)/bad/shift_fast.txt) > $(VIEWS)/bad/shift_timing.txt,$(VIEWS)/bad/shift_timing.txt,\
	  $(VIEW_CASE)/expected_shift_timing.txt)
	@sed -f $(VIEW_CASE)/shift_arcs.sed $(HANDOFF)/wce_top_shift_slow.lib > $(VIEWS)/bad/wce_top_shift_slow.lib && \
	  ! cmp -s $(VIEWS)/bad/wce_top_shift_slow.lib $(HANDOFF)/wce_top_shift_slow.lib \
	  || { echo "$@: FAIL (the arc edit changed nothing)"; exit 1; }
	@$(call rejects,$@ shift arcs,$(call view_timing,shift,slow,$(VIEWS)/bad/wce_top_shift_slow.lib,\
	  $(VIEWS)/bad/shift_slow.txt) > $(VIEWS)/bad/shift_arcs.txt,$(VIEWS)/bad/shift_arcs.txt,\
	  $(VIEW_CASE)/expected_shift_arcs.txt)

include cells.mk
include power.mk
include shift_power.mk
include gate.mk
include lockstep.mk
include pg_lockstep.mk
include spares.mk
