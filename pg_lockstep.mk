# release 1.2.1's partition beside the current one, on the same inputs as the top
# drives them, with every output port compared at every clk edge. The release's
# files are taken from git at each run and its modules renamed
PG_LOCKSTEP := build/pg_lockstep
PG_LOCKSTEP_COMMIT := 0be3dc4
PG_LOCKSTEP_PREFIX := r121_
PG_LOCKSTEP_BENCH := tests/lockstep/pg_lockstep_tb.sv
PG_LOCKSTEP_SEED ?= 1
PG_LOCKSTEP_CASE := tests/cases/pg_lockstep_pins_busy

# log, RTL files
pg_lockstep_sim = $(SIM) $(1) pg_lockstep_tb $(TOP_MODELS) $(2) $$(cat $(PG_LOCKSTEP)/release/files.txt) \
  $(PG_LOCKSTEP_BENCH) +seed=$(PG_LOCKSTEP_SEED)

.PHONY: pg-lockstep pg-lockstep-release pg-lockstep-selftest
pg-lockstep-release:
	@rm -rf $(PG_LOCKSTEP)/release
	@python3 scripts/lockstep_release.py --commit $(PG_LOCKSTEP_COMMIT) --prefix $(PG_LOCKSTEP_PREFIX) \
	  --output $(PG_LOCKSTEP)/release --models $(TOP_MODELS)

pg-lockstep: pg-lockstep-release
	@$(call verdict,$@,$(call pg_lockstep_sim,$(PG_LOCKSTEP)/run/sim.log,$(RTL)))

# the case must end the bench with a difference at a port
pg-lockstep-selftest: pg-lockstep-release
	@rm -rf $(PG_LOCKSTEP)/case && mkdir -p $(PG_LOCKSTEP)/case && cp -r rtl $(PG_LOCKSTEP)/case/
	@cd $(PG_LOCKSTEP)/case && patch -p0 --quiet --no-backup-if-mismatch < $(CURDIR)/$(PG_LOCKSTEP_CASE)/rtl.patch \
	  || { echo "$@: FAIL (the case does not apply)"; exit 1; }
	@$(call rejects,$@,$(call pg_lockstep_sim,$(PG_LOCKSTEP)/case/sim.log,$(addprefix $(PG_LOCKSTEP)/case/,$(RTL))),\
	  $(PG_LOCKSTEP)/case/sim.log,$(PG_LOCKSTEP_CASE)/expected.txt)

ci: pg-lockstep-selftest
