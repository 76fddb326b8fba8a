# Wrap testbench

ifndef WRAP_BENCH_INCLUDED
WRAP_BENCH_INCLUDED = 1

WRAP_FOLDER = $(BUILD)/wrap
WRAP_RTL = $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
WRAP_MODELS = tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
WRAP_FILES = $(WRAP_RTL) $(WRAP_MODELS) tests/mdf_wrap_tb.sv
WRAP_PERIOD_NS = 0.888
WRAP_SECONDS = 120

# One run a word, plusargs joined by commas
WRAP_RUNS = seed=1 seed=2

.PHONY: wrap-bench wrap-bench-build

wrap-bench-build: $(WRAP_FOLDER)/mdf_wrap_tb/mdf_wrap_tb

$(WRAP_FOLDER)/mdf_wrap_tb/mdf_wrap_tb: $(WRAP_FILES)
	@mkdir -p $(WRAP_FOLDER)
	@echo "building the wrap testbench in the simulator"
	@$(call sim_build,mdf_wrap_tb,$(WRAP_FILES),$(WRAP_FOLDER)/mdf_wrap_tb,) > $(WRAP_FOLDER)/build.log 2>&1 \
		|| { tail -30 $(WRAP_FOLDER)/build.log; exit 1; }

# A run passes only when it exits in time and its last own line is BENCH PASS
wrap-bench: wrap-bench-build
	@failed=0; for run in $(WRAP_RUNS); do \
		plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(WRAP_PERIOD_NS)"; \
		log=$(WRAP_FOLDER)/$$(echo $$run | tr '=,' '_-').log; \
		start=$$(date +%s.%N); \
		timeout $(WRAP_SECONDS) $(call sim_run,mdf_wrap_tb,$(WRAP_FOLDER)/mdf_wrap_tb,$$plusargs) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '$(SIM_TRAILER)' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; \
		else verdict=FAIL; failed=1; grep -m 5 ERROR $$log; fi; \
		printf '%-14s %s %6.2f s  exit %d  %s\n' "$$run" "$$verdict" "$$seconds" "$$status" "$$log"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "WRAP BENCH FAIL"; exit 1; fi; \
	echo "WRAP BENCH PASS"

endif
