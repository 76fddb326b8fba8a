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

# Landing checks, side by side. Each step runs in a make of its own, one target
# at a time, with its log in build/ci/. The landing has the machine (15 cores) to
# itself, and the thread counts of the steps that overlap sum to about 14.
CI_DIR = $(BUILD)/ci
CI_JOBS ?= 4
CI_STEPS = lock function-top function-slice slice early-top random-start wrap-bench survivor-wrap survivor-proofs

# Targets and thread counts of each step, the longest first
ci_goals_lock = lock
ci_goals_function-top = function-top SIGNOFF_JOBS=6
ci_goals_function-slice = function-slice SIGNOFF_JOBS=4
ci_goals_slice = slice-place slice-check flow-equiv early-slice SIGNOFF_JOBS=3
ci_goals_early-top = early-top SIGNOFF_JOBS=3
ci_goals_random-start = random-start SIM_THREADS=4
ci_goals_wrap-bench = wrap-bench SIM_THREADS=4
ci_goals_survivor-wrap = survivor-wrap SIM_THREADS=4
ci_goals_survivor-proofs = survivor-proofs

# The survivors' baseline runs on the wrap bench that its own step built
ci-survivor-wrap: ci-wrap-bench

.PHONY: $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_DIR)
	@printf 'step\tstart\tseconds\tcpu_seconds\tverdict\n' > $(CI_DIR)/steps.tsv
	@date +%s > $(CI_DIR)/start
	@status=0; $(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS)) || status=$$?; \
	 column -t -s '	' $(CI_DIR)/steps.tsv; \
	 echo "ci: $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s"; \
	 if [ $$status -ne 0 ] || grep -q '	FAIL$$' $(CI_DIR)/steps.tsv \
		|| [ $$(grep -c '	PASS$$' $(CI_DIR)/steps.tsv) -ne $(words $(CI_STEPS)) ]; then \
		echo "ci: FAIL"; exit 1; fi; \
	 echo "ci: every step passed"

# Time a step and record its verdict. Processor time counts every process of the step.
$(addprefix ci-,$(CI_STEPS)): ci-%:
	@echo "ci: $* started"
	@start=$$(date +%s); status=0; \
	 /usr/bin/time -f '%U %S' -o $(CI_DIR)/$*.time $(MAKE) --no-print-directory -j1 $(ci_goals_$*) \
		> $(CI_DIR)/$*.log 2>&1 || status=$$?; \
	 seconds=$$(( $$(date +%s) - start )); \
	 cpu=$$(awk 'END { printf "%.0f", $$(NF - 1) + $$NF }' $(CI_DIR)/$*.time); \
	 verdict=PASS; [ $$status -eq 0 ] || verdict=FAIL; \
	 printf '%s\t%s\t%s\t%s\t%s\n' $* $$(( start - $$(cat $(CI_DIR)/start) )) $$seconds "$$cpu" $$verdict \
		>> $(CI_DIR)/steps.tsv; \
	 echo "ci: $* $$verdict in $$seconds s, log $(CI_DIR)/$*.log"; \
	 [ $$status -eq 0 ] || { tail -n 40 $(CI_DIR)/$*.log; exit 1; }

# Whole sign-off of each level; each runs again only when its inputs' content changed
SIGNOFF_FLAGS ?= --record

.PHONY: signoff-slice signoff-top check-clocks release

signoff-slice:
	@scripts/signoff_level.sh signoff/mdf_slice.toml $(SIGNOFF_OUT)/mdf_slice $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	@scripts/signoff_level.sh signoff/mdf_top.toml $(SIGNOFF_OUT)/mdf_top $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Row taps and slice registers against the top's, from the flat run
check-clocks:
	python3 scripts/check_clocks.py --flat $(FLAT_DIR)

# Rebuild both levels from the sources and sign them off, one step at a time.
# Each step's wall time and verdict go to steps.tsv; the first failure stops the run.
SIGNOFF_STEPS_FILE = $(SIGNOFF_OUT)/steps.tsv

define signoff_step
@echo "make signoff: $(1)"
@start=$$(date +%s); status=0; \
 $(MAKE) --no-print-directory $(2) || status=$$?; \
 verdict=PASS; [ $$status -eq 0 ] || verdict=FAIL; \
 printf '%s\t%s\t%s\n' "$(1)" "$$(( $$(date +%s) - start ))" "$$verdict" >> $(SIGNOFF_STEPS_FILE); \
 [ $$status -eq 0 ] || { echo "make signoff: $(1) failed"; exit 1; }
endef

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@printf 'step\tseconds\tverdict\n' > $(SIGNOFF_STEPS_FILE)
	$(call signoff_step,synthesis,slice-synth top-synth)
	$(call signoff_step,slice layout,slice)
	$(call signoff_step,top layout,top)
	$(call signoff_step,slice sign-off,signoff-slice)
	$(call signoff_step,top sign-off,signoff-top)
	$(call signoff_step,flat timing,flat-timing)
	$(call signoff_step,ECO hold against sign-off,eco-gap)
	$(call signoff_step,clock tree report,clock-report)
	$(call signoff_step,slice floorplan check,slice-check)
	$(call signoff_step,slice routed scan check,slice-check-routed)
	$(call signoff_step,top floorplan check,top-check)
	$(call signoff_step,slice scan shift,scan-sim-slice SCAN_SLICE_NETLIST=$(CHECK_SLICE_LAYOUT)/final.v)
	$(call signoff_step,top scan shift,scan-sim-top SCAN_SLICE_NETLIST=$(CHECK_SLICE_LAYOUT)/final.v SCAN_TOP_NETLIST=$(CHECK_TOP_LAYOUT)/final.v)
	$(call signoff_step,four-state reset,fourstate)
	$(call signoff_step,cell shares,check-shares SHARES_SLICE_DEF=$(CHECK_SLICE_LAYOUT)/final.def SHARES_TOP_DEF=$(CHECK_TOP_LAYOUT)/final.def)
	$(call signoff_step,spare cells,check-spares spare-pictures)
	$(call signoff_step,delay cells,delay-cells)
	$(call signoff_step,top hold census,top-hold-census)
	$(call signoff_step,IR drop split,check-ir-share)
	$(call signoff_step,taps and clock alignment,check-clocks)
	@column -t -s '	' $(SIGNOFF_STEPS_FILE)
	@echo "make signoff: every step passed"

# The release: make signoff again with the release bars, under which nothing may
# be open. The sign-off compares a release's figures with the record, which a
# make signoff run writes, so the two flags never go into one run.
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release"
