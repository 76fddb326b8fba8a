# Simulator commands

SIMULATOR ?= verilator
SIM_THREADS ?= 4

# Two-state build, the same kind that sign-off runs
ifeq ($(SIMULATOR),poppy)
SIM_COMPILE ?= poppy verilate
else
SIM_COMPILE ?= verilator
endif
# Compile the model without optimization. The bench's main initial block becomes
# one coroutine of about 120,000 lines, which took gcc over 10 minutes at -Os,
# over 5 at -O1 and 40 s at -O0 (sign-off also compiles that file at -O0).
SIM_COMPILE_FLAGS ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-j $(SIM_THREADS) --build-jobs $(SIM_THREADS) -MAKEFLAGS OPT_FAST=-O0

# $(call sim_build,TOP,FILES,FOLDER,OPTIONS) leaves the executable FOLDER/TOP
sim_build = $(SIM_COMPILE) $(SIM_COMPILE_FLAGS) $(4) --top-module $(1) -Mdir $(3) -o $(1) $(2)

# $(call sim_run,TOP,FOLDER,PLUSARGS)
sim_run = $(2)/$(1) $(3)

# Lines the simulator adds after the bench's own last line
SIM_TRAILER ?= ^- 

# Four-state run, compiled and run in one step
SIM_FOURSTATE ?= poppy sim

# $(call sim_fourstate,TOP,FILELIST,SEED,PLUSARGS)
sim_fourstate = $(SIM_FOURSTATE) --threads 1 --build-threads $(SIM_THREADS) -f $(2) --top $(1) --seed $(3) $(4)

# Two-state build and run with every register and memory started at random,
# one start a seed: $(call sim_run_random,TOP,FOLDER,SEED,PLUSARGS)
SIM_RANDOM_OPTIONS ?= --x-initial unique --x-assign unique
sim_run_random = $(2)/$(1) +verilator+rand+reset+2 +verilator+seed+$(3) $(4)
