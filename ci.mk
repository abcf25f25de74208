# continuous integration and the project's own checks

PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
FLOORPLAN_LEFS = --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  --lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
SIGNOFF_JOBS ?= 14

.PHONY: ci ci-bench ci-assertions ci-flow ci-early ci-floorplan check-floorplan-pg check-floorplan-top check-floorplan-selftest check-endpoints-selftest

ci: ci-bench ci-flow ci-early ci-floorplan ci-assertions
	@echo "ci: every step passed"

# the partition's flow through placement, its equivalence with the RTL, and
# the project's own checks with their bad cases
ci-flow: pg-place equiv-pg equiv-selftest scan-shift-pg scan-shift-selftest scan-lengths-selftest xcheck xcheck-selftest

# bench, coverage and mutants on the RTL, at both levels
ci-bench:
	signoff run signoff/wce_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/top_bench
	signoff run signoff/wce_pgroup.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/pg_bench

# the bound assertions on the random run, and the cases that they must reject;
# make assertions takes every run
ci-assertions:
	@bash tb/run_assertions.sh "+test=random +seed=1" tests/cases/assert_* tests/cases/mutant_*

# constraints and taps of each level before routing
ci-early: build/wce_pgroup/5_place.def build/wce_top/1_synth.v
	signoff run signoff/wce_pgroup.toml --early build/wce_pgroup/5_place.def --out build/ci/pg_early
	signoff run signoff/wce_top.toml --early build/wce_top/1_synth.v --out build/ci/top_early

# floorplan and scan targets of the placed partition
ci-floorplan: check-floorplan-pg check-floorplan-selftest check-endpoints-selftest flat-timing-selftest clock-skew-selftest

check-floorplan-pg: build/wce_pgroup/5_place.def
	python3 scripts/check_floorplan.py --def $< $(FLOORPLAN_LEFS) --settings flow/wce_pgroup.cfg.tcl --level wce_pgroup

check-floorplan-top: build/wce_top/5_place.def build/wce_pgroup/wce_pgroup.lef
	python3 scripts/check_floorplan.py --def $< $(FLOORPLAN_LEFS) --lef build/wce_pgroup/wce_pgroup.lef \
	  --settings flow/wce_top.cfg.tcl --level wce_top


# the check must reject a layout that breaks each kind of target
check-floorplan-selftest:
	@mkdir -p build/ci
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/pgroup.def $(FLOORPLAN_LEFS) \
	    --settings tests/cases/floorplan_bad/settings.tcl --level wce_pgroup > build/ci/floorplan_bad.txt; then \
	  echo "floorplan check passed a bad layout"; exit 1; fi
	@while read -r line; do grep -qF "$$line" build/ci/floorplan_bad.txt \
	  || { echo "floorplan check missed: $$line"; exit 1; }; done < tests/cases/floorplan_bad/expected.txt
	@echo "floorplan check rejects the bad layout: PASS"

# the floorplan stage must stop on an endpoint that no constraint times
check-endpoints-selftest: build/wce_pgroup/1_synth.v
	@mkdir -p build/ci/endpoints_bad/reports
	@grep -v -f tests/cases/endpoint_unconstrained/drop.txt constraints/wce_pgroup.func.sdc > build/ci/endpoints_bad/bad.sdc
	@if cmp -s build/ci/endpoints_bad/bad.sdc constraints/wce_pgroup.func.sdc; then \
	  echo "endpoint check: the case removed nothing: FAIL"; exit 1; fi
	@cp build/wce_pgroup/1_synth.v build/ci/endpoints_bad/1_synth.v
	@if $(PNR_ENV) LEVEL=wce_pgroup BUILD_DIR=build/ci/endpoints_bad SDC_FILE=build/ci/endpoints_bad/bad.sdc STAGE=floorplan \
	    $(PNR) -log build/ci/endpoints_bad/reports/floorplan.log flow/floorplan.tcl > /dev/null 2>&1; then \
	  echo "endpoint check passed constraints that leave outputs untimed: FAIL"; exit 1; fi
	@grep -q "unconstrained endpoints" build/ci/endpoints_bad/reports/floorplan.log \
	  || { echo "endpoint check: the stage failed for another reason: FAIL"; exit 1; }
	@echo "endpoint check rejects untimed outputs: PASS"

# flat timing and clock skew of the whole block: each level's routed netlist,
# the partition's parasitics once for every instance, the top's functional
# constraints, one corner a session. flat-parasitics copies each level's final
# DEF and netlist to build/timing/inputs and takes the sign-off run's SPEF when
# it is newer than the DEF, else extracts its own
FINAL_DATABASES = $(foreach level,$(LEVELS),build/$(level)/$(call final,$(level)).odb)
FLAT := build/timing
FLAT_CPUS ?= 0-3
FLAT_THREADS ?= 2
FLAT_STA = taskset -c $(FLAT_CPUS) timeout 30m sta -threads $(FLAT_THREADS) -no_init -no_splash -exit
FLAT_CLOCKS := clk_fast clk_half clk_vec
FLAT_PARTITIONS := u_pg0 u_pg1 u_pg2 u_pg3
CLOCK_PAIRS := $(FLAT)/clock_pairs.rst
# the specification's limits on skew and insertion delay
SKEW_LIMIT := 0.6
INSERTION_LIMIT := 5.1

# corner: Liberty of the cells and the RAMs, and the RC corner
FLAT_CELLS_slow := slow_1p08V_125C
FLAT_RAMS_slow := slow_1p08V_125C
FLAT_RC_slow := max
FLAT_CELLS_fast := fast_1p32V_m40C
FLAT_RAMS_fast := fast_1p32V_m55C
FLAT_RC_fast := min
corner_view = $(firstword $(wildcard $(PLATFORM_LIB)/$(1)_$(2).lib $(KIT_MODELS)/sg13g2_sram/lib/$(1)_$(2).lib) \
  $(PLATFORM_LIB)/$(1)_$(2).lib)
FLAT_LIBS_slow = $(call corner_view,sg13g2_stdcell,$(FLAT_CELLS_slow)) \
  $(foreach macro,$(MACROS_wce_pgroup) $(MACROS_wce_top),$(call corner_view,$(macro),$(FLAT_RAMS_slow)))
FLAT_LIBS_fast = $(call corner_view,sg13g2_stdcell,$(FLAT_CELLS_fast)) \
  $(foreach macro,$(MACROS_wce_pgroup) $(MACROS_wce_top),$(call corner_view,$(macro),$(FLAT_RAMS_fast)))

BLOCK_NETLISTS := $(FLAT)/inputs/wce_pgroup/final.v $(FLAT)/inputs/wce_top/final.v
BLOCK_TOP := wce_top
BLOCK_SDC := constraints/wce_top.func.sdc
block_spef = - $(FLAT)/inputs/wce_top/$(1).spef \
  $(foreach instance,$(FLAT_PARTITIONS),$(instance) $(FLAT)/inputs/wce_pgroup/$(1).spef)
BLOCK_SPEF_slow = $(call block_spef,$(FLAT_RC_slow))
BLOCK_SPEF_fast = $(call block_spef,$(FLAT_RC_fast))

# a session: corner, script, output table, design
flat_run = FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_NETLISTS="$($(4)_NETLISTS)" FLAT_TOP=$($(4)_TOP) \
  FLAT_SPEF="$($(4)_SPEF_$(1))" FLAT_SDC="$($(4)_SDC)" FLAT_CLOCKS="$(FLAT_CLOCKS)" FLAT_CORNER=$(1) FLAT_OUT=$(3) \
  $(FLAT_STA) scripts/$(2).tcl > $(3).log 2>&1

# both corners side by side: script, folder, design, target
flat_corners = rm -rf $(2)/slow $(2)/fast && mkdir -p $(2)/slow $(2)/fast; \
  ( $(call flat_run,slow,$(1),$(2)/slow/$(1).tsv,$(3)) ) & slow=$$!; \
  $(call flat_run,fast,$(1),$(2)/fast/$(1).tsv,$(3)); fast=$$?; wait $$slow; slow=$$?; \
  for corner in slow fast; do tail -n 1 $(2)/$$corner/$(1).tsv.log; done; \
  if [ $$slow -ne 0 ] || [ $$fast -ne 0 ]; then \
    echo "$(4): FAIL (sessions exited $$slow at slow and $$fast at fast, logs $(2)/*/$(1).tsv.log)"; exit 1; fi

PARASITIC_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef
flat_parasitics = python3 scripts/flat_parasitics.py --level $(1) --def build/$(1)/$(call final,$(1)).def \
  --netlist build/$(1)/$(call final,$(1)).v \
  $(addprefix --lef ,$(PARASITIC_LEFS) $(GDS_LEFS_$(1))) --rules $(PLATFORM_DIR)/rcx_patterns.rules \
  --signoff build/signoff/$(1)/parasitics --out $(FLAT)/inputs/$(1) \
  --openroad "taskset -c $(FLAT_CPUS) timeout 20m openroad -threads 1"

.PHONY: flat-parasitics flat-timing clock-skew flat-timing-selftest clock-skew-selftest

flat_inputs = { $(call flat_parasitics,wce_pgroup) & partition=$$!; $(call flat_parasitics,wce_top); top=$$?; \
  wait $$partition && [ $$top -eq 0 ]; } || { echo "$(1): FAIL (no consistent layout and parasitics)"; exit 1; }

flat-parasitics:
	@$(call flat_inputs,$@)
	@echo "$@: PASS"

flat-timing:
	@rm -f $(CLOCK_PAIRS) $(FLAT)/clock_pairs.failed.rst
	@$(call flat_inputs,$@)
	@$(call flat_corners,flat_timing,$(FLAT)/pairs,BLOCK,$@)
	@python3 scripts/clock_pairs.py --clocks $(FLAT_CLOCKS) --corner slow $(FLAT)/pairs/slow/flat_timing.tsv \
	  --corner fast $(FLAT)/pairs/fast/flat_timing.tsv \
	  --source $(FLAT)/inputs/wce_pgroup/source.txt --source $(FLAT)/inputs/wce_top/source.txt \
	  --rst $(CLOCK_PAIRS) || { mv $(CLOCK_PAIRS) $(FLAT)/clock_pairs.failed.rst 2> /dev/null; exit 1; }

# the report that the hand-off takes, measured again when a level's layout is newer.
# A failed run's report is moved aside above, so that no hand-off takes it
$(CLOCK_PAIRS): $(FINAL_DATABASES)
	@$(MAKE) --no-print-directory flat-timing

# the committed copy in runs/, written only on request
.PHONY: record-clock-pairs
record-clock-pairs: $(CLOCK_PAIRS)
	cp $(CLOCK_PAIRS) runs/clock_pairs.rst

clock-skew:
	@$(call flat_inputs,$@)
	@$(call flat_corners,clock_skew,$(FLAT)/skew,BLOCK,$@)
	@python3 scripts/clock_skew.py --clocks $(FLAT_CLOCKS) --partitions $(FLAT_PARTITIONS) \
	  --corner slow $(FLAT)/skew/slow/clock_skew.tsv.sinks $(FLAT)/skew/slow/clock_skew.tsv.pairs \
	  --corner fast $(FLAT)/skew/fast/clock_skew.tsv.sinks $(FLAT)/skew/fast/clock_skew.tsv.pairs \
	  --skew-limit $(SKEW_LIMIT) --insertion-limit $(INSERTION_LIMIT) \
	  --source $(FLAT)/inputs/wce_pgroup/source.txt --source $(FLAT)/inputs/wce_top/source.txt \
	  --report $(FLAT)/skew/clock_skew.txt

# the partition's clk_fast arrivals by group and region on its routed layout, at the
# slow corner with the maximum RC, against the tree stage's, and a picture of the sinks
# coloured by arrival
SPLIT := build/clock_split
SPLIT_RUN = SPLIT_LEVEL=wce_pgroup SPLIT_LEFS="$(PARASITIC_LEFS) $(GDS_LEFS_wce_pgroup)" SPLIT_LIBS="$(FLAT_LIBS_slow)" \
  SPLIT_DEF=$(FLAT)/inputs/wce_pgroup/final.def SPLIT_SPEF=$(FLAT)/inputs/wce_pgroup/$(FLAT_RC_slow).spef \
  SPLIT_SDC=$(call sdc,wce_pgroup) SPLIT_CLOCK=clk_fast SPLIT_OUT=$(SPLIT)/routed_slow.tsv \
  taskset -c $(FLAT_CPUS) timeout 20m openroad -threads 1 -no_splash -exit scripts/clock_split.tcl

.PHONY: pg-clock-split
pg-clock-split:
	@mkdir -p $(SPLIT)
	@$(call flat_parasitics,wce_pgroup) || { echo "$@: FAIL (no parasitics)"; exit 1; }
	@$(SPLIT_RUN) > $(SPLIT)/routed_slow.log 2>&1 || { tail -5 $(SPLIT)/routed_slow.log; echo "$@: FAIL"; exit 1; }
	@python3 scripts/clock_split.py --sinks $(SPLIT)/routed_slow.tsv --before build/wce_pgroup/reports/cts_arrivals.tsv \
	  --ports $(SPLIT)/routed_slow.ports --boxes $(SPLIT)/routed_slow.boxes --picture $(SPLIT)/clk_fast_slow.png --report $(SPLIT)/clk_fast_slow.txt \
	  --title "clk_fast, routed, slow corner, max RC"

# a two-level case with two partition instances: it passes as written, and
# fails once one instance reads parasitics that load its clock net with 1 pF.
# The skew check must also reject the good case under an insertion limit of
# 0.5 ns
CASE := tests/cases/flat_hierarchy
CASE_GOOD_NETLISTS := $(CASE)/partition.v $(CASE)/top.v
CASE_GOOD_TOP := case_top
CASE_GOOD_SDC := $(CASE)/top.sdc
CASE_GOOD_SPEF_slow := - $(CASE)/top.spef u_pg0 $(CASE)/partition.spef u_pg1 $(CASE)/partition.spef
CASE_GOOD_SPEF_fast := $(CASE_GOOD_SPEF_slow)
CASE_BAD_NETLISTS := $(CASE_GOOD_NETLISTS)
CASE_BAD_TOP := $(CASE_GOOD_TOP)
CASE_BAD_SDC := $(CASE_GOOD_SDC)
CASE_BAD_SPEF_slow := - $(CASE)/top.spef u_pg0 $(CASE)/partition.spef u_pg1 $(CASE)/partition_late_clock.spef
CASE_BAD_SPEF_fast := $(CASE_BAD_SPEF_slow)
case_pairs = python3 scripts/clock_pairs.py --clocks $(FLAT_CLOCKS) --corner slow $(1)/slow/flat_timing.tsv \
  --corner fast $(1)/fast/flat_timing.tsv --database $(CASE)/top.v --rst $(1)/clock_pairs.rst > $(1)/verdict.txt
case_skew = python3 scripts/clock_skew.py --clocks $(FLAT_CLOCKS) --partitions u_pg0 u_pg1 \
  --corner slow $(1)/slow/clock_skew.tsv.sinks $(1)/slow/clock_skew.tsv.pairs \
  --corner fast $(1)/fast/clock_skew.tsv.sinks $(1)/fast/clock_skew.tsv.pairs \
  --skew-limit $(SKEW_LIMIT) --insertion-limit $(or $(2),$(INSERTION_LIMIT)) --report $(1)/clock_skew.txt \
  > $(1)/verdict$(2).txt

flat-timing-selftest:
	@$(call flat_corners,flat_timing,$(FLAT)/selftest/timing_good,CASE_GOOD,$@ good case)
	@$(call case_pairs,$(FLAT)/selftest/timing_good) || { tail -n 1 $(FLAT)/selftest/timing_good/verdict.txt; \
	  echo "$@: FAIL (the check rejects the good case)"; exit 1; }
	@$(call flat_corners,flat_timing,$(FLAT)/selftest/timing_bad,CASE_BAD,$@ bad case)
	@$(call rejects,$@,$(call case_pairs,$(FLAT)/selftest/timing_bad),$(FLAT)/selftest/timing_bad/verdict.txt,$(CASE)/expected_timing.txt)

clock-skew-selftest:
	@$(call flat_corners,clock_skew,$(FLAT)/selftest/skew_good,CASE_GOOD,$@ good case)
	@$(call case_skew,$(FLAT)/selftest/skew_good) || { tail -n 1 $(FLAT)/selftest/skew_good/verdict.txt; \
	  echo "$@: FAIL (the check rejects the good case)"; exit 1; }
	@$(call flat_corners,clock_skew,$(FLAT)/selftest/skew_bad,CASE_BAD,$@ bad case)
	@$(call rejects,$@ insertion,$(call case_skew,$(FLAT)/selftest/skew_good,0.5),\
	  $(FLAT)/selftest/skew_good/verdict0.5.txt,$(CASE)/expected_insertion.txt)
	@$(call rejects,$@,$(call case_skew,$(FLAT)/selftest/skew_bad),$(FLAT)/selftest/skew_bad/verdict.txt,$(CASE)/expected_skew.txt)
