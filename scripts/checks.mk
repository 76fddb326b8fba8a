# Project checks beside sign-off

CHECKS_FOLDER = $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Layouts under test: the final stage where it exists, else the placed one
CHECK_SLICE_LAYOUT = $(BUILD)/mdf_slice/layout
CHECK_TOP_LAYOUT = $(BUILD)/mdf_top/layout
SCAN_SLICE_NETLIST ?= $(firstword $(wildcard $(CHECK_SLICE_LAYOUT)/final.v) $(CHECK_SLICE_LAYOUT)/6_detail_place.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(CHECK_TOP_LAYOUT)/final.v) $(CHECK_TOP_LAYOUT)/7_detail_place.v)
SHARES_SLICE_DEF ?= $(firstword $(wildcard $(CHECK_SLICE_LAYOUT)/final.def) $(CHECK_SLICE_LAYOUT)/6_detail_place.def)
SHARES_TOP_DEF ?= $(firstword $(wildcard $(CHECK_TOP_LAYOUT)/final.def) $(CHECK_TOP_LAYOUT)/7_detail_place.def)
IR_SLICE_REPORT ?= $(BUILD)/signoff/mdf_slice/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/mdf_top/report.json

# The project's behavioural models of the clock gates stand in for the platform's.
# The simulator keeps the last of two definitions of a module, so the models go
# beside copies of the platform's files that leave those modules out, and the
# order of the files does not matter.
SCAN_OWN_MODELS = tb/models/ICGx1_ASAP7_75t_R.sv tests/models/ICGx2_ASAP7_75t_R.sv
SCAN_PLATFORM_MODELS = $(sort $(wildcard $(CHECK_STDCELL_MODELS)/asap7sc7p5t_*.v)) $(CHECK_STDCELL_MODELS)/empty.v
SCAN_CELL_FOLDER = $(CHECKS_FOLDER)/cell_models
SCAN_CELL_COPIES = $(addprefix $(SCAN_CELL_FOLDER)/,$(notdir $(SCAN_PLATFORM_MODELS)))
SCAN_MODELS = $(SCAN_CELL_COPIES) $(SCAN_OWN_MODELS) tb/models/fakeram_256x128.sv

.PHONY: scan-sim-slice scan-sim-top scan-cell-models fourstate check-shares check-ir-share

scan-sim-slice scan-sim-top fourstate: SIM_THREADS = $(CHECK_THREADS)

# Copy the platform's cell models without the cells that the project models
scan-cell-models: $(SCAN_CELL_COPIES)

$(SCAN_CELL_COPIES) &: scripts/cell_models.py $(SCAN_PLATFORM_MODELS) $(SCAN_OWN_MODELS)
	python3 scripts/cell_models.py --platform $(SCAN_PLATFORM_MODELS) --model $(SCAN_OWN_MODELS) \
		--folder $(SCAN_CELL_FOLDER)

scan-sim-slice: $(SCAN_CELL_COPIES)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_SLICE_NETLIST) --top mdf_slice --chains 4 \
		$(addprefix --model ,$(SCAN_MODELS)) --limits signoff/mdf_slice.limits.toml \
		--folder $(CHECKS_FOLDER)/scan_slice \
		--simulate "$(call sim_fourstate,scan_shift_tb,$(CHECKS_FOLDER)/scan_slice/files.f,1,)"

scan-sim-top: $(SCAN_CELL_COPIES)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_TOP_NETLIST) --top mdf_top --chains 10 \
		--block $(SCAN_SLICE_NETLIST) \
		$(addprefix --model ,$(SCAN_MODELS)) --limits signoff/mdf_top.limits.toml \
		--folder $(CHECKS_FOLDER)/scan_top \
		--simulate "$(call sim_fourstate,scan_shift_tb,$(CHECKS_FOLDER)/scan_top/files.f,1,)"

# Reset from an all-unknown start, in four states
FOURSTATE_FOLDER = $(CHECKS_FOLDER)/fourstate
FOURSTATE_SECONDS = 600

fourstate:
	@mkdir -p $(FOURSTATE_FOLDER)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) tests/fourstate_tb.sv > $(FOURSTATE_FOLDER)/files.f
	@echo "four-state reset run of mdf_top, log $(FOURSTATE_FOLDER)/run.log"
	@{ timeout $(FOURSTATE_SECONDS) $(call sim_fourstate,fourstate_tb,$(FOURSTATE_FOLDER)/files.f,1,) 2>&1; \
		echo "exit $$?"; } \
		| tee $(FOURSTATE_FOLDER)/run.log
	@grep -qx "exit 0" $(FOURSTATE_FOLDER)/run.log && grep -qx "FOURSTATE PASS" $(FOURSTATE_FOLDER)/run.log \
		&& ! grep -q "FOURSTATE FAIL" $(FOURSTATE_FOLDER)/run.log \
		|| { echo "FAIL  four-state reset run"; exit 1; }

# SLVT share of the cells, for each level and for the whole block
SLVT_LIMIT_PCT = 35
SHARES_SLICE_LEFS = $(CHECK_PLATFORM_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SHARES_TOP_LEFS = $(SHARES_SLICE_LEFS) $(CHECK_SLICE_LAYOUT)/mdf_slice.lef

check-shares:
	python3 scripts/check_shares.py --def $(SHARES_SLICE_DEF) $(addprefix --lef ,$(SHARES_SLICE_LEFS)) \
		--limit $(SLVT_LIMIT_PCT) --utilization
	python3 scripts/check_shares.py --def $(SHARES_TOP_DEF) $(addprefix --lef ,$(SHARES_TOP_LEFS)) \
		--block-def $(SHARES_SLICE_DEF) --limit $(SLVT_LIMIT_PCT)

# IR drop of both levels against the total
IR_TOTAL_PCT = 3.0

check-ir-share:
	python3 scripts/check_ir_share.py --slice-report $(IR_SLICE_REPORT) --top-report $(IR_TOP_REPORT) \
		--slice-limits signoff/mdf_slice.limits.toml --top-limits signoff/mdf_top.limits.toml --total $(IR_TOTAL_PCT)

# GDS against an earlier stream of the same level, on content, since GDS
# files written before the dates were fixed hold the time of their stream
GDS_OLD ?=
GDS_NEW ?= $(CHECK_SLICE_LAYOUT)/final.gds

.PHONY: gds-compare gds-bad-inputs
gds-compare:
	@[ -n "$(GDS_OLD)" ] || { echo "gds compare: give GDS_OLD"; exit 1; }
	python3 scripts/gds_compare.py $(GDS_OLD) $(GDS_NEW)

gds-bad-inputs:
	python3 tests/gds/bad_inputs.py --gds $(GDS_NEW) --work $(CHECKS_FOLDER)/gds_bad_inputs

# The routed scan check against a cut scan input, chains whose flops and ends
# differ from the placed layout's, and a missing placed layout
.PHONY: slice-check-bad-inputs
slice-check-bad-inputs:
	python3 tests/floorplan/bad_inputs.py --routed $(CHECK_SLICE_LAYOUT)/final.def \
		--placed $(CHECK_SLICE_LAYOUT)/6_detail_place.def --settings flow/slice/settings.tcl \
		--platform $(PLATFORM_DIR) --work $(CHECKS_FOLDER)/floorplan_bad_inputs

# Hold census of the slice: the ends that miss hold at each corner and the
# hold buffers, each by the kind of end (scan input, SRAM input, port, other).
# A reading is stage:wires:unpadded, where unpadded takes the hold buffers out.
CENSUS_LAYOUT ?= $(CHECK_SLICE_LAYOUT)
CENSUS_FOLDER ?= $(CHECKS_FOLDER)/census
CENSUS_READINGS ?= 7_clock_tree:placement:1 7_clock_tree:placement:0 8_global_route:global:0 9_finish:spef:0

.PHONY: hold-census
hold-census:
	@mkdir -p $(CENSUS_FOLDER)
	@for reading in $(CENSUS_READINGS); do \
		set -- $$(echo $$reading | tr : ' '); \
		name=$$1.$$2$$([ "$$3" = 1 ] && echo .unpadded); \
		CENSUS_DB=$(CENSUS_LAYOUT)/$$1.odb CENSUS_WIRES=$$2 CENSUS_UNPADDED=$$3 \
		CENSUS_OUT=$(CENSUS_FOLDER)/$$name.tsv SLICE_SDC=$(SLICE_SDC) \
		$(call layout_run,scripts/hold_census.tcl,$(CENSUS_FOLDER)/$$name.log); \
		grep -h "^census: .*\(ends miss\|serve\)" $(CENSUS_FOLDER)/$$name.log; \
	done

# Top hold buffers by the end they pad and what drives them
TOP_CENSUS_NETLIST ?= $(BUILD)/signoff/mdf_top/layout/final.v
TOP_CENSUS_FOLDER ?= $(CHECKS_FOLDER)/top_census
TOP_CENSUS_LEFS = $(CHECK_PLATFORM_LEFS) $(CHECK_SLICE_LAYOUT)/mdf_slice.lef

.PHONY: top-hold-census
top-hold-census:
	python3 scripts/top_hold_census.py --netlist $(TOP_CENSUS_NETLIST) \
		$(addprefix --lef ,$(TOP_CENSUS_LEFS)) --folder $(TOP_CENSUS_FOLDER)

# Loads and slews of the slice's delay cells on the signed-off layout. The
# limits are the last load and slew index of the HB cells' tables at SS and FF.
DELAY_CELLS_DB ?= $(BUILD)/signoff/mdf_slice/layout/final.odb
DELAY_CELLS_SPEF ?= $(BUILD)/signoff/mdf_slice/parasitics
DELAY_CELLS_FOLDER ?= $(CHECKS_FOLDER)/delay_cells
DELAY_CELLS_CPUS ?= $(LAYOUT_CPUS)
DELAY_LOAD_LIMIT = 23.04
DELAY_SLEW_LIMIT = 320

.PHONY: delay-cells
delay-cells:
	@mkdir -p $(DELAY_CELLS_FOLDER)
	@echo "delay cells: timing $(DELAY_CELLS_DB), log $(DELAY_CELLS_FOLDER)/run.log"
	@DELAY_DB=$(DELAY_CELLS_DB) DELAY_SDC=$(SLICE_SDC) DELAY_SPEF=$(DELAY_CELLS_SPEF) \
		DELAY_OUT=$(DELAY_CELLS_FOLDER)/delay_cells.tsv \
		DELAY_LOAD_LIMIT=$(DELAY_LOAD_LIMIT) DELAY_SLEW_LIMIT=$(DELAY_SLEW_LIMIT) \
		$(call cpu_pin,$(DELAY_CELLS_CPUS)) openroad -no_splash -threads $(CHECK_THREADS) -exit \
		scripts/delay_cell_loads.tcl > $(DELAY_CELLS_FOLDER)/run.log 2>&1; \
		status=$$?; grep "^delay cells:\|^Error" $(DELAY_CELLS_FOLDER)/run.log; exit $$status
