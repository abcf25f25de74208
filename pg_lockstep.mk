# release 1.2.1's partition beside the current one, on the same inputs as the top
# drives them, with every output port compared at every clk edge. The release's
# files are taken from git at each run and its modules renamed
PG_LOCKSTEP := build/pg_lockstep
PG_LOCKSTEP_COMMIT := 0be3dc4
PG_LOCKSTEP_PREFIX := r121_
PG_LOCKSTEP_BENCH := tests/lockstep/pg_lockstep_tb.sv
PG_LOCKSTEP_SEED ?= 1

# log, RTL files
pg_lockstep_sim = $(SIM) $(1) pg_lockstep_tb $(TOP_MODELS) $(2) $$(cat $(PG_LOCKSTEP)/release/files.txt) \
  $(PG_LOCKSTEP_BENCH) +seed=$(PG_LOCKSTEP_SEED)

.PHONY: pg-lockstep pg-lockstep-release
pg-lockstep-release:
	@rm -rf $(PG_LOCKSTEP)/release
	@python3 scripts/lockstep_release.py --commit $(PG_LOCKSTEP_COMMIT) --prefix $(PG_LOCKSTEP_PREFIX) \
	  --output $(PG_LOCKSTEP)/release --models $(TOP_MODELS)

pg-lockstep: pg-lockstep-release
	@$(call verdict,$@,$(call pg_lockstep_sim,$(PG_LOCKSTEP)/run/sim.log,$(RTL)))

