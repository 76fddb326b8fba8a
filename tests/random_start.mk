# Bench runs from a random start state

RANDOM_START_FOLDER = $(BUILD)/random_start
RANDOM_START_FILES = $(BENCH_FILES)
RANDOM_START_SEEDS = 1 2 3
RANDOM_START_SECONDS = 300

# One run a word, plusargs joined by commas
RANDOM_START_RUNS = test=reset,seed=1 test=workload,seed=1

.PHONY: random-start

$(RANDOM_START_FOLDER)/mdf_tb/mdf_tb: $(RANDOM_START_FILES)
	$(if $(value sim_run_random),,$(error the simulator include has no sim_run_random))
	@mkdir -p $(RANDOM_START_FOLDER)
	@echo "building the testbench with a random start state"
	@$(call sim_build,mdf_tb,$(RANDOM_START_FILES),$(RANDOM_START_FOLDER)/mdf_tb,$(SIM_RANDOM_OPTIONS)) \
		> $(RANDOM_START_FOLDER)/build.log 2>&1 || { tail -30 $(RANDOM_START_FOLDER)/build.log; exit 1; }

# Every run of every seed must exit in time with BENCH PASS as its last own line
random-start: $(RANDOM_START_FOLDER)/mdf_tb/mdf_tb
	@failed=0; for seed in $(RANDOM_START_SEEDS); do \
		for run in $(RANDOM_START_RUNS); do \
			plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
			log=$(RANDOM_START_FOLDER)/start$$seed-$$(echo $$run | tr '=,' '_-').log; \
			timeout $(RANDOM_START_SECONDS) $(call sim_run_random,mdf_tb,$(RANDOM_START_FOLDER)/mdf_tb,$$seed,$$plusargs) \
				> $$log 2>&1; \
			status=$$?; \
			last=$$(grep -v '$(SIM_TRAILER)' $$log | tail -n 1); \
			if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; \
			else verdict=FAIL; failed=1; grep -m 5 ERROR $$log; fi; \
			printf 'start %-3s %-22s %s  exit %d  %s\n' "$$seed" "$$run" "$$verdict" "$$status" "$$log"; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "RANDOM START RUNS FAIL"; exit 1; fi; \
	echo "RANDOM START RUNS PASS"
