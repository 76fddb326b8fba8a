# Bagheria-MDF build

BUILD ?= build
THREADS ?= 8
export BUILD THREADS

.PHONY: all test bench model slice top signoff clean
all: slice top

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include flow/synth.mk
-include flow/slice.mk
-include flow/top.mk
-include scripts/flat.mk
-include flow/handoff.mk
-include signoff/signoff.mk
-include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
