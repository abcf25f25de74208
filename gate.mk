# clock gates of the partition and their bad cases

GATE := build/gate

.PHONY: gate-checks gate-checks-selftest

gate-checks:
	@bash tests/gate/run_gate_checks.sh --out $(GATE)

# a copy of rtl/ with a case's patch, in $(GATE)/CASE/rtl
gate_case = rm -rf $(GATE)/$(1) && mkdir -p $(GATE)/$(1) && cp -r rtl $(GATE)/$(1)/ && \
  (cd $(GATE)/$(1) && patch -p0 --quiet --no-backup-if-mismatch < $(CURDIR)/tests/cases/$(1)/rtl.patch) \
  || { echo "$(2): FAIL (the case $(1) does not apply)"; exit 1; }
# the simulation log of a case's run, named by its plusargs
gate_case_log = $(GATE)/$(1)/$$(tr -d '+' < tests/cases/$(1)/plusargs | tr ' =' '_-').log
gate_case_run = bash tests/gate/run_gate_checks.sh --rtl $(GATE)/$(1)/rtl --out $(GATE)/$(1) \
  "$$(cat tests/cases/$(1)/plusargs)" > $(GATE)/$(1)/verdict.txt

# the gate closed with a fail record in the gather, and two mutants that the
# locked bench does not see: the gate closed with a result bit in a pin's line,
# and closed through reset
GATE_CASES := gate_check_closed_early weak_gate_pins_busy weak_gate_reset_closed

gate-checks-selftest:
	@$(foreach case,$(GATE_CASES),$(call gate_case,$(case),$@); \
	  $(call rejects,$@ $(case),$(call gate_case_run,$(case)),$(call gate_case_log,$(case)),\
	  tests/cases/$(case)/expected.txt) || exit 1;)

# scan shift through the partition's netlist with the core gate's test enable
# tied low, which every chain must show
.PHONY: scan-shift-gate-selftest
scan-shift-gate-selftest: build/wce_pgroup/$(VERIF_PG).odb
	@mkdir -p $(VERIF)/scan_gate
	@python3 scripts/scan_lengths.py --order build/wce_pgroup/scan_chains.tsv > $(VERIF)/scan_gate/lengths.txt \
	  || { echo "$@: FAIL (no chain lengths)"; exit 1; }
	@python3 scripts/netlist_edit.py build/wce_pgroup/$(VERIF_PG).v $(VERIF)/scan_gate/wce_pgroup.v \
	  $$(cat tests/cases/scan_gate_closed/edit.args) || { echo "$@: FAIL (no case netlist)"; exit 1; }
	@$(call rejects,$@,$(SIM) $(VERIF)/scan_gate/sim.log scan_shift_pg_tb $(SCAN_BENCH) tests/scan/pg_shift_tb.sv \
	  $(VERIF)/scan_gate/wce_pgroup.v $(PG_MODELS) +lengths=$(VERIF)/scan_gate/lengths.txt,\
	  $(VERIF)/scan_gate/sim.log,tests/cases/scan_gate_closed/expected.txt)

# the four-state simulation must find the core gate's latch unknown in the
# first low phase of clk in reset when core_enable has no reset
.PHONY: xcheck-gate-selftest
xcheck-gate-selftest:
	@rm -rf $(VERIF)/xcheck_gate_bad
	@mkdir -p $(VERIF)/xcheck_gate_bad
	@cp -r rtl $(VERIF)/xcheck_gate_bad/
	@cd $(VERIF)/xcheck_gate_bad && patch -p0 --quiet --no-backup-if-mismatch \
	  < $(CURDIR)/tests/cases/xcheck_gate_no_reset/rtl.patch || { echo "$@: FAIL (the case does not apply)"; exit 1; }
	@$(call rejects,$@,$(SIM) $(VERIF)/xcheck_gate_bad/sim.log xcheck_tb tests/xcheck/xcheck_tb.sv \
	  $(addprefix $(VERIF)/xcheck_gate_bad/,$(RTL)) $(TOP_MODELS),$(VERIF)/xcheck_gate_bad/sim.log,\
	  tests/cases/xcheck_gate_no_reset/expected.txt)

# a register behind every clock gate's enable, through buffers and inverters
# only, in the partition's final netlist, whose gates the power recovery added. The
# top's gates are synthesis's, on the enables of its registers' logic, and are timed
# by the clock-gating checks alone
GATE_PG_NETLIST ?= build/wce_pgroup/6_final.v
GATE_LIBS = $(call slow_view,sg13g2_stdcell) \
  $(foreach macro,$(MACROS_wce_pgroup) $(MACROS_wce_top),$(call slow_view,$(macro)))
# netlist, gate list
gate_enables = python3 scripts/gate_enables.py --netlist $(1) $(addprefix --lib ,$(GATE_LIBS)) --report $(2)

.PHONY: gate-enables gate-enables-selftest
gate-enables:
	@mkdir -p $(GATE)
	@failed=""; \
	for level in wce_pgroup:$(GATE_PG_NETLIST); do \
	  name=$${level%%:*}; netlist=$${level#*:}; \
	  $(call gate_enables,$$netlist,$(GATE)/enables_$$name.txt) > $(GATE)/enables_$$name.log || failed="$$failed $$name"; \
	  echo "$$name: $$(tail -n 1 $(GATE)/enables_$$name.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed (gate lists $(GATE)/enables_*.log)"; exit 1; fi; \
	echo "$@: PASS"

# a case netlist with gates behind a logic cell, a port, a tie cell, a
# constant and no driver, beside two good ones
gate-enables-selftest:
	@mkdir -p $(GATE)/enables_bad
	@$(call rejects,$@,$(call gate_enables,tests/cases/gate_enable_logic/netlist.v,$(GATE)/enables_bad/report.txt) \
	  > $(GATE)/enables_bad/verdict.txt,$(GATE)/enables_bad/verdict.txt,tests/cases/gate_enable_logic/expected.txt)

ci: gate-checks-selftest xcheck-gate-selftest scan-shift-gate-selftest gate-enables-selftest
