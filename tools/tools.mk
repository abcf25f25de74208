# tool commands of the flow; the Makefile names only these variables

CPUS ?= 7-14
THREADS ?= 8
PINNED = taskset -c $(CPUS)

# synthesis
SYNTH = $(PINNED) gatesyn tools/synth.tcl
SYNTH_ENV = SYNTH_THREADS=$(THREADS)

# layout; --no-guess turns an SDC line that matches nothing, and every other
# dropped or defaulted setting, into a failed run
PNR = $(PINNED) laypnr -threads $(THREADS) -no_splash --no-guess -exit
PNR_ENV = STAGE_HOOK=tools/run_checks.tcl

