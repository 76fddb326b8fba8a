# Bagheria-MDF build

BUILD ?= build
THREADS ?= 8
export BUILD THREADS

# Every tool run has a fixed thread count, so that it repeats on any machine.
# CPUS (a taskset list such as 8-12) keeps the tool runs on those CPUs.
CPUS ?=
cpu_pin = $(if $(strip $(1)),taskset -c $(strip $(1)))

.PHONY: all test bench model slice top signoff clean
all: slice top

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include flow/synth.mk
-include flow/slice.mk
-include flow/top.mk
-include scripts/flat.mk
-include scripts/clock.mk
-include flow/handoff.mk
-include signoff/signoff.mk
-include scripts/checks.mk
-include scripts/spares.mk
-include tests/wrap_bench.mk
-include tests/random_start.mk
-include tests/survivors/proof.mk

# The project's own tests beside the sign-off's bench: the wrap bench, the runs
# from a random start state, the surviving mutants against the benches that kill
# them, and the equivalence proofs of the others
SURVIVOR_WRAP = slice_delivered_bit19 slice_position_bit27 top_delivered_add_bit30

.PHONY: survivor-runs survivor-wrap
survivor-runs:
	scripts/survivor_runs.sh

survivor-wrap:
	scripts/survivor_runs.sh $(SURVIVOR_WRAP)

test: bench wrap-bench random-start survivor-proofs survivor-runs

clean:
	rm -rf $(BUILD)/*
