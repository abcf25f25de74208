# release 1.2.1's RTL beside the current one over every bench run. Its files are
# taken from git at each run and its modules renamed, and its top is bound into
# wce_top on the same inputs, with every output port of the two tops compared
LOCKSTEP := build/lockstep
LOCKSTEP_COMMIT := 0be3dc4
# the bound module names the renamed top, r121_wce_top
LOCKSTEP_PREFIX := r121_
LOCKSTEP_MODULE := tests/lockstep/wce_lockstep.sv
LOCKSTEP_CASE := tests/cases/lockstep_changed

lockstep_runs = python3 scripts/lockstep_runs.py --sim $(SIM) --models $(TOP_MODELS) \
  --release $(LOCKSTEP)/release/files.txt --outputs $(LOCKSTEP)/release/outputs.txt --module $(LOCKSTEP_MODULE)

.PHONY: lockstep lockstep-release lockstep-selftest
lockstep-release:
	@rm -rf $(LOCKSTEP)/release
	@python3 scripts/lockstep_release.py --commit $(LOCKSTEP_COMMIT) --prefix $(LOCKSTEP_PREFIX) \
	  --output $(LOCKSTEP)/release --models $(TOP_MODELS)

# every bench run, engine_reset without its reads cut by rst_n, whose replies release
# 2.1 changed
LOCKSTEP_RUNS := $(shell python3 -c 'import json; print(" ".join(repr(r + " +no_cut_reads" if r == "+test=engine_reset" \
  else r) for r in json.load(open("design.json"))["bench"]["plusargs"]))')

lockstep: lockstep-release
	@$(lockstep_runs) --out $(LOCKSTEP)/runs $(LOCKSTEP_RUNS)

# the case changes a port of the RTL where the bench does not look, and the run
# must end with a difference at that port
lockstep-selftest: lockstep-release
	@rm -rf $(LOCKSTEP)/changed && mkdir -p $(LOCKSTEP)/changed && cp -r rtl $(LOCKSTEP)/changed/
	@cd $(LOCKSTEP)/changed && patch -p0 --quiet --no-backup-if-mismatch < $(CURDIR)/$(LOCKSTEP_CASE)/rtl.patch \
	  || { echo "$@: FAIL (the case does not apply)"; exit 1; }
	@$(call rejects,$@,$(lockstep_runs) --root $(LOCKSTEP)/changed --out $(LOCKSTEP)/changed/runs \
	  "$$(cat $(LOCKSTEP_CASE)/plusargs)" > $(LOCKSTEP)/changed/lockstep.txt,\
	  $(LOCKSTEP)/changed/runs/$$(cat $(LOCKSTEP_CASE)/plusargs | tr -d '+' | tr ' =' '_-').log,\
	  $(LOCKSTEP_CASE)/expected.txt)

ci: lockstep-selftest
