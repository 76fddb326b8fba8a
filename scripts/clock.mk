# Clock tree measurement of the flat design

CLOCK_DIR ?= $(BUILD)/clock
CLOCK_SIGNOFF ?= $(BUILD)/signoff
CLOCK_TOP_NETLIST ?= $(CLOCK_SIGNOFF)/mdf_top/layout/final.v
CLOCK_TOP_PARASITICS ?= $(CLOCK_SIGNOFF)/mdf_top/parasitics
CLOCK_TOP_DEF ?= $(CLOCK_SIGNOFF)/mdf_top/layout/final.def
CLOCK_TOP_POWER ?= $(CLOCK_SIGNOFF)/mdf_top/power/instances.tsv
CLOCK_TOP_TIMING ?= $(CLOCK_SIGNOFF)/mdf_top/timing
CLOCK_SLICE_NETLIST ?= $(CLOCK_SIGNOFF)/mdf_slice/layout/final.v
CLOCK_SLICE_PARASITICS ?= $(CLOCK_SIGNOFF)/mdf_slice/parasitics
CLOCK_SLICE_DEF ?= $(CLOCK_SIGNOFF)/mdf_slice/layout/final.def
CLOCK_SLICE_POWER ?= $(CLOCK_SIGNOFF)/mdf_slice/power/instances.tsv
CLOCK_SLICE_TIMING ?= $(CLOCK_SIGNOFF)/mdf_slice/timing
CLOCK_CORNERS ?= SS TT FF
CLOCK_CPUS ?= $(CPUS)
CLOCK_THREADS ?= 3

CLOCK_TABLES = $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(corner)/clock_tree.tsv)
CLOCK_LIBERTY = $(CLOCK_DIR)/liberty
CLOCK_SEQ_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: clock-report
clock-report: $(CLOCK_TABLES)
	python3 scripts/clock_report.py --dir $(CLOCK_DIR) --corners "$(CLOCK_CORNERS)" \
		--top-def $(CLOCK_TOP_DEF) --slice-def $(CLOCK_SLICE_DEF) \
		--top-power $(CLOCK_TOP_POWER) --slice-power $(CLOCK_SLICE_POWER) \
		--top-timing $(CLOCK_TOP_TIMING) --report $(CLOCK_DIR)/clock_tree.rst

# Copy the cell libraries as the flat run does, into this run's own folder
$(CLOCK_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	$(FLAT_LIBERTY_COPY)

# One flat session for each corner
$(CLOCK_DIR)/%/clock_tree.tsv: scripts/clock_tree.tcl $(FLAT_SCRIPTS) $(CLOCK_SEQ_LIBS) FORCE
	@mkdir -p $(@D)
	@echo "clock tree: $* (log in $(@D)/clock_tree.log)"
	@rm -f $@
	@CLOCK_CORNER=$* CLOCK_OUT=$(@D) FLAT_LIBERTY=$(CLOCK_LIBERTY) \
		FLAT_TOP_TIMING=$(CLOCK_TOP_TIMING) FLAT_SLICE_TIMING=$(CLOCK_SLICE_TIMING) \
		FLAT_TOP_NETLIST=$(CLOCK_TOP_NETLIST) FLAT_TOP_SPEF=$(CLOCK_TOP_PARASITICS)/$*.spef \
		FLAT_SLICE_NETLIST=$(CLOCK_SLICE_NETLIST) FLAT_SLICE_SPEF=$(CLOCK_SLICE_PARASITICS)/$*.spef \
		$(call layout_run,scripts/clock_tree.tcl,$(@D)/clock_tree.log)
	@grep -E "^(clock|reference):" $(@D)/clock_tree.log

$(CLOCK_DIR)/%/clock_tree.tsv: LAYOUT_THREADS = $(CLOCK_THREADS)
$(CLOCK_DIR)/%/clock_tree.tsv: LAYOUT_CPUS = $(CLOCK_CPUS)
