# Block testbench runs and slice depth runs

BENCH_FOLDER = $(BUILD)/bench
BENCH_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
BENCH_MODELS = tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) model/mdf_model.sv tb/mdf_tb.sv
BENCH_PERIOD_NS = 0.888
BENCH_SEED = 1

# One run a word, plusargs joined by commas
BENCH_RUNS = \
	test=workload,seed=1 \
	test=latency,seed=1 \
	test=bursts,seed=1 \
	test=replay,seed=1 \
	test=replay_four,seed=1 \
	test=config,seed=1 \
	test=reset,seed=1 \
	test=tready,seed=1 \
	test=random,seed=1 \
	test=random,seed=2 \
	test=random,seed=3 \
	test=bursts,seed=2

.PHONY: bench bench-build bench-fourstate depth-runs

bench-build: $(BENCH_FOLDER)/mdf_tb/mdf_tb

$(BENCH_FOLDER)/mdf_tb/mdf_tb: $(BENCH_FILES)
	@mkdir -p $(BENCH_FOLDER)
	@echo "building the testbench in the simulator"
	@$(call sim_build,mdf_tb,$(BENCH_FILES),$(BENCH_FOLDER)/mdf_tb,) > $(BENCH_FOLDER)/build.log 2>&1 \
		|| { tail -30 $(BENCH_FOLDER)/build.log; exit 1; }

# Each run passes only when its last line before the simulator's own report is BENCH PASS
bench: bench-build
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
		log=$(BENCH_FOLDER)/$$(echo $$run | tr '=,' '_-').log; \
		start=$$(date +%s.%N); \
		$(call sim_run,mdf_tb,$(BENCH_FOLDER)/mdf_tb,$$plusargs) > $$log 2>&1 || true; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '$(SIM_TRAILER)' $$log | tail -n 1); \
		figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' '); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; \
		else verdict=FAIL; failed=1; grep -m 5 ERROR $$log; fi; \
		printf '%-26s %s %6.2f s  %s\n' "$$run" "$$verdict" "$$seconds" "$$figures"; \
	done; \
	printf 'all runs %.2f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	if [ $$failed -ne 0 ]; then echo "BENCH RUNS FAIL"; exit 1; fi; \
	echo "BENCH RUNS PASS"

# Every run again in four states
bench-fourstate:
	@mkdir -p $(BENCH_FOLDER)/fourstate
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_FOLDER)/fourstate/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
		plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
		log=$(BENCH_FOLDER)/fourstate/$$(echo $$run | tr '=,' '_-').log; \
		$(call sim_fourstate,mdf_tb,$(BENCH_FOLDER)/fourstate/files.f,$(BENCH_SEED),$$plusargs) > $$log 2>&1 || true; \
		last=$$(grep -v '$(SIM_TRAILER)' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ]; then echo "$$run PASS"; else echo "$$run FAIL"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "BENCH RUNS FAIL"; exit 1; fi; \
	echo "BENCH RUNS PASS"

depth-runs:
	@DEPTH_FOLDER=$(BENCH_FOLDER)/depth SIM_COMPILE="$(SIM_COMPILE)" SIM_COMPILE_FLAGS="$(SIM_COMPILE_FLAGS)" \
		tests/run_depth.sh
