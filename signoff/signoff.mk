# Sign-off runs and the landing checks

SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_JOBS ?= 14
SLICE_EARLY_DEF ?= $(BUILD)/mdf_slice/layout/6_detail_place.def
SLICE_FLOW_NETLIST ?= $(BUILD)/mdf_slice/layout/6_detail_place.v

.PHONY: lock function-slice function-top early-slice early-top flow-equiv ci

lock:
	signoff lock

# Bench, design, coverage and mutants of each level, coverage from RTL freeze on
function-slice:
	signoff run signoff/mdf_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mdf_slice.function

function-top:
	signoff run signoff/mdf_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mdf_top.function

# Constraints and taps before routing
early-slice: slice-place
	signoff run signoff/mdf_slice.toml -j $(SIGNOFF_JOBS) --early $(SLICE_EARLY_DEF) --out $(SIGNOFF_OUT)/mdf_slice.early

early-top: top-synth
	signoff run signoff/mdf_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_SYNTH)/mdf_top.v --out $(SIGNOFF_OUT)/mdf_top.early

# Prove the placed, scan-stitched slice netlist equal to the RTL
flow-equiv: slice-place
	$(MAKE) slice-equiv SLICE_EQUIV_NETLIST=$(SLICE_FLOW_NETLIST)

ci: lock slice-place slice-check flow-equiv early-slice early-top function-slice function-top
