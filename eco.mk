# functional ECO of the top, release 1.0 to 1.1

# patch
OLD_FINAL ?= build/release-1.0/build/wce_top/6_final.v
OLD_SYNTH ?= build/release-1.0/build/wce_top/1_synth.v
NEW_SYNTH ?= build/wce_top/1_synth.v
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
