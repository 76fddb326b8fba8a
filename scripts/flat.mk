# Flat timing of the top with its eight slices

FLAT_DIR ?= $(BUILD)/flat
FLAT_SIGNOFF ?= $(BUILD)/signoff
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/mdf_top/layout/final.v
FLAT_TOP_SPEF_SS ?= $(FLAT_SIGNOFF)/mdf_top/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_SIGNOFF)/mdf_top/parasitics/FF.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/mdf_slice/layout/final.v
FLAT_SLICE_SPEF_SS ?= $(FLAT_SIGNOFF)/mdf_slice/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SIGNOFF)/mdf_slice/parasitics/FF.spef
FLAT_SLICE_TIMING ?= $(FLAT_SIGNOFF)/mdf_slice/timing
FLAT_TOP_TIMING ?= $(FLAT_SIGNOFF)/mdf_top/timing
FLAT_ALONE_NETLIST ?= $(FLAT_SIGNOFF)/mdf_slice/layout/final.v
FLAT_ALONE_SPEF_SS ?= $(FLAT_SIGNOFF)/mdf_slice/parasitics/SS.spef
FLAT_ALONE_SPEF_FF ?= $(FLAT_SIGNOFF)/mdf_slice/parasitics/FF.spef
FLAT_PARASITICS ?= extracted
FLAT_CLOCKS ?= propagated
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_LIMIT_PS ?= 20
FLAT_THREADS ?= 4
FLAT_CPUS ?= $(CPUS)

# The slice-alone session stands in for the sign-off where it names no figure, so it must give the
# sign-off's own figures within a tenth of the flat limit wherever both exist
FLAT_CROSS_PS ?= 2

# Release 1.3 passed scan_en hold at FF with +0.03 ps, so a pass must now keep 3 ps in hand
FLAT_SCAN_FLOOR_PS ?= 3.0

FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner)))
FLAT_PORT_TABLES = $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/ports.tsv)
FLAT_ALONE_TABLES = $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/slice/$(run)/port_slack.tsv)
FLAT_SCAN_TABLES = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/scan_enable/$(corner)/scan_enable.tsv)
FLAT_LIBERTY = $(FLAT_DIR)/liberty
FLAT_SEQ_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach corner,SS FF,$(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

FLAT_SESSION = FLAT_LIBERTY=$(FLAT_LIBERTY) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_TOP_TIMING=$(FLAT_TOP_TIMING) FLAT_SLICE_TIMING=$(FLAT_SLICE_TIMING)
FLAT_SCRIPTS = scripts/flat_design.tcl scripts/flat_libraries.tcl scripts/flat_reference.tcl

.PHONY: eco-gap flat-timing flat-ports flat-scan-enable flat-bad-inputs flat-scan-enable-bad-inputs flat-estimate \
	flat-timing-placed FORCE
flat-timing: flat-ports flat-scan-enable

flat-ports: $(FLAT_PORT_TABLES) $(FLAT_ALONE_TABLES)
	python3 scripts/flat_compare.py --flat $(FLAT_DIR) --signoff $(FLAT_SLICE_TIMING) --alone $(FLAT_DIR)/slice \
		--modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" --limit $(FLAT_LIMIT_PS) --cross $(FLAT_CROSS_PS) \
		--parasitics $(FLAT_PARASITICS) --clocks $(FLAT_CLOCKS) --report $(FLAT_DIR)/flat_timing.rpt

flat-scan-enable: $(FLAT_SCAN_TABLES)
	python3 scripts/flat_scan_enable.py --flat $(FLAT_DIR)/scan_enable --corners "$(FLAT_CORNERS)" \
		--floor $(FLAT_SCAN_FLOOR_PS) --report $(FLAT_DIR)/scan_enable.rpt

# Input hold of the top ECO's timer against sign-off and the flat scan enable run
ECO_GAP_LOG ?= $(BUILD)/mdf_top/layout/11_eco.log
eco-gap: $(FLAT_SCAN_TABLES)
	python3 scripts/eco_gap.py --eco-log $(ECO_GAP_LOG) --timing $(FLAT_TOP_TIMING)/func \
		--scan-enable $(FLAT_DIR)/scan_enable --corners "$(FLAT_CORNERS)" > $(FLAT_DIR)/eco_gap.rpt \
		|| { cat $(FLAT_DIR)/eco_gap.rpt; exit 1; }
	@cat $(FLAT_DIR)/eco_gap.rpt

# Plant faults in a copy of the last run's tables, each of which the checks must reject
flat-bad-inputs:
	python3 tests/flat/bad_inputs.py --flat $(FLAT_DIR) --signoff $(FLAT_SLICE_TIMING) --scan-floor $(FLAT_SCAN_FLOOR_PS) \
		--work $(FLAT_DIR)/bad_inputs

# The scan enable floor on release 1.3's tables and on planted copies, with no flat run needed
flat-scan-enable-bad-inputs:
	python3 tests/flat/scan_enable_floor.py --tables tests/cases/flat_scan_enable/release_1.3 \
		--floor $(FLAT_SCAN_FLOOR_PS) --work $(FLAT_DIR)/scan_enable_bad_inputs

# Drop the clock gates' test enable condition, with which the timer passes no clock edge
# through a gate whose enable or test enable is held at 1 (the scan shift mode)
FLAT_LIBERTY_COPY = awk '/timing_type : combinational/ { arc = 1 } arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { arc = 0; next } \
	/^ *}/ { arc = 0 } { print }' $< > $@

$(FLAT_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	$(FLAT_LIBERTY_COPY)

# One flat session for each mode and corner
$(FLAT_DIR)/%/ports.tsv: scripts/flat_timing.tcl $(FLAT_SCRIPTS) $(FLAT_SEQ_LIBS) FORCE
	@mkdir -p $(@D)
	@echo "flat: $* (log in $(@D)/flat.log)"
	@rm -f $@ $(@D)/worst.tsv $(@D)/slice_ports.rpt
	@FLAT_MODE=$(word 1,$(subst /, ,$*)) FLAT_CORNER=$(word 2,$(subst /, ,$*)) FLAT_OUT=$(@D) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
		FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(word 2,$(subst /, ,$*))) \
		FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(word 2,$(subst /, ,$*))) $(FLAT_SESSION) \
		$(call layout_run,scripts/flat_timing.tcl,$(@D)/flat.log)
	@grep -E "^(flat|reference):|^(worst slack|tns)" $(@D)/flat.log

# The slice alone in each mode and corner, on its sign-off's netlist and parasitics. It runs in the
# sign-off's own timer, because the layout tool's timer counts an output's budget from the reference
# register's pessimistic clock arrival and gave every output 32.5 ps less slack than the sign-off at SS.
FLAT_ALONE_TIMER = $(call cpu_pin,$(FLAT_CPUS)) openroad -no_splash -threads $(FLAT_THREADS) -exit

$(FLAT_DIR)/slice/%/port_slack.tsv: scripts/slice_port_timing.tcl $(FLAT_SCRIPTS) $(FLAT_SEQ_LIBS) FORCE
	@mkdir -p $(@D)
	@echo "slice alone: $* (log in $(@D)/slice.log)"
	@rm -f $@
	@FLAT_MODE=$(word 1,$(subst /, ,$*)) FLAT_CORNER=$(word 2,$(subst /, ,$*)) FLAT_OUT=$(@D) \
		FLAT_SLICE_NETLIST=$(FLAT_ALONE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_ALONE_SPEF_$(word 2,$(subst /, ,$*))) \
		$(FLAT_SESSION) $(FLAT_ALONE_TIMER) scripts/slice_port_timing.tcl > $(@D)/slice.log 2>&1 \
		|| { tail -n 30 $(@D)/slice.log; exit 1; }
	@grep -E "^(slice|reference):|^worst slack" $(@D)/slice.log

# The flat design in the shift mode with scan_en free, at each corner
$(FLAT_DIR)/scan_enable/%/scan_enable.tsv: scripts/flat_scan_enable.tcl $(FLAT_SCRIPTS) $(FLAT_SEQ_LIBS) FORCE
	@mkdir -p $(@D)
	@echo "scan enable: $* (log in $(@D)/scan_enable.log)"
	@rm -f $@
	@FLAT_MODE=shift FLAT_CORNER=$* FLAT_OUT=$(@D) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
		FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$*) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$*) $(FLAT_SESSION) \
		$(call layout_run,scripts/flat_scan_enable.tcl,$(@D)/scan_enable.log)
	@grep -E "^(flat|reference|scan enable):|^worst slack" $(@D)/scan_enable.log

# Netlists and parasitics estimated from the placed databases, until the routed ones are signed off
FLAT_PLACED = $(FLAT_DIR)/placed
FLAT_TOP_DEF ?= $(BUILD)/mdf_top/layout/9_clock_tree.def
FLAT_SLICE_DEF ?= $(BUILD)/mdf_slice/layout/6_detail_place.def

flat-estimate: $(FLAT_PLACED)/mdf_top.spef $(FLAT_PLACED)/mdf_slice.spef

$(FLAT_PLACED)/mdf_slice.spef: $(FLAT_SLICE_DEF) scripts/flat_estimate.tcl
	@mkdir -p $(@D)
	@FLAT_DEF=$< FLAT_MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
		FLAT_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
		FLAT_NETLIST_OUT=$(@D)/mdf_slice.v FLAT_SPEF_OUT=$@ \
		$(call layout_run,scripts/flat_estimate.tcl,$(@D)/estimate_slice.log)
	@grep "^estimate:" $(@D)/estimate_slice.log

$(FLAT_PLACED)/mdf_top.spef: $(FLAT_TOP_DEF) scripts/flat_estimate.tcl
	@mkdir -p $(@D)
	@FLAT_DEF=$< FLAT_MACRO_LEFS=$(BUILD)/mdf_top/layout/slice/mdf_slice.lef \
		FLAT_MACRO_LIBS=$(BUILD)/mdf_top/layout/slice/mdf_slice.slow.lib \
		FLAT_NETLIST_OUT=$(@D)/mdf_top.v FLAT_SPEF_OUT=$@ \
		$(call layout_run,scripts/flat_estimate.tcl,$(@D)/estimate_top.log)
	@grep "^estimate:" $(@D)/estimate_top.log

# Flat timing of the placed databases, with estimated wires and, while the slice has no tree, ideal clocks
FLAT_PLACED_CLOCKS ?= ideal
flat-timing-placed: FLAT_PARASITICS = estimated
flat-timing-placed: FLAT_CLOCKS = $(FLAT_PLACED_CLOCKS)
flat-timing-placed: FLAT_TOP_NETLIST = $(FLAT_PLACED)/mdf_top.v
flat-timing-placed: FLAT_SLICE_NETLIST = $(FLAT_PLACED)/mdf_slice.v
flat-timing-placed: FLAT_TOP_SPEF_SS = $(FLAT_PLACED)/mdf_top.spef
flat-timing-placed: FLAT_TOP_SPEF_FF = $(FLAT_PLACED)/mdf_top.spef
flat-timing-placed: FLAT_SLICE_SPEF_SS = $(FLAT_PLACED)/mdf_slice.spef
flat-timing-placed: FLAT_SLICE_SPEF_FF = $(FLAT_PLACED)/mdf_slice.spef
flat-timing-placed: flat-estimate flat-timing

$(FLAT_DIR)/%/ports.tsv $(FLAT_DIR)/slice/%/port_slack.tsv $(FLAT_DIR)/scan_enable/%/scan_enable.tsv: \
	LAYOUT_THREADS = $(FLAT_THREADS)
$(FLAT_DIR)/%/ports.tsv $(FLAT_DIR)/slice/%/port_slack.tsv $(FLAT_DIR)/scan_enable/%/scan_enable.tsv: \
	LAYOUT_CPUS = $(FLAT_CPUS)
$(FLAT_PLACED)/%.spef: LAYOUT_THREADS = $(FLAT_THREADS)
$(FLAT_PLACED)/%.spef: LAYOUT_CPUS = $(FLAT_CPUS)

FORCE:
