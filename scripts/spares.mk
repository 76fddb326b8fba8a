# Spare cells of both levels

SPARES_SLICE_LAYOUT ?= $(BUILD)/mdf_slice/layout
SPARES_TOP_LAYOUT ?= $(BUILD)/mdf_top/layout
SPARES_SLICE_DEF ?= $(SPARES_SLICE_LAYOUT)/final.def
SPARES_TOP_DEF ?= $(SPARES_TOP_LAYOUT)/final.def
SPARES_SLICE_LIST ?= $(SPARES_SLICE_LAYOUT)/5_1_spares.csv
SPARES_TOP_LIST ?= $(SPARES_TOP_LAYOUT)/5_1_spares.csv
SPARES_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SPARES_SLICE_LEFS ?= $(SPARES_CELL_LEFS)
SPARES_TOP_LEFS ?= $(SPARES_CELL_LEFS) $(SPARES_TOP_LAYOUT)/slice/mdf_slice.lef
SPARES_FOLDER ?= $(BUILD)/checks/spares
SPARES_SLICE_USED ?= eco/mdf_slice.used_spares.csv
SPARES_TOP_USED ?= eco/mdf_top.used_spares.csv
SPARES_CLOCK_PORT = clk

# Spare flop clocking (tree, tied or leaf) as each level's settings give it
SPARES_SLICE_CLOCKING ?= $(shell tclsh scripts/spare_clocking.tcl flow/slice/settings.tcl 'spare(clocking)' 2>/dev/null)
SPARES_TOP_CLOCKING ?= $(shell tclsh scripts/spare_clocking.tcl flow/top/settings.tcl spare_clocking 2>/dev/null)

# Every register within this Manhattan distance (um) of every cell of one
# whole cluster of free spares, and the free spares' share of the
# standard-cell area (percent), before and after an ECO
SPARES_SLICE_REACH = 30
SPARES_TOP_REACH = 50
SPARES_SHARE = 1 2

spares_slice_layout = --def $(SPARES_SLICE_DEF) --spares $(SPARES_SLICE_LIST) $(addprefix --lef ,$(SPARES_SLICE_LEFS))
spares_top_layout = --def $(SPARES_TOP_DEF) --spares $(SPARES_TOP_LIST) $(addprefix --lef ,$(SPARES_TOP_LEFS))
spares_slice_inputs = $(spares_slice_layout) --used $(SPARES_SLICE_USED) \
	--clocking "$(SPARES_SLICE_CLOCKING)" --clock-port $(SPARES_CLOCK_PORT)
spares_top_inputs = $(spares_top_layout) --used $(SPARES_TOP_USED) \
	--clocking "$(SPARES_TOP_CLOCKING)" --clock-port $(SPARES_CLOCK_PORT)

.PHONY: check-spares check-spares-slice check-spares-top spares-bad-inputs spare-pictures spare-tables

check-spares: check-spares-slice check-spares-top

check-spares-slice:
	python3 scripts/check_spares.py $(spares_slice_inputs) --reach $(SPARES_SLICE_REACH) --share $(SPARES_SHARE)

check-spares-top:
	python3 scripts/check_spares.py $(spares_top_inputs) --reach $(SPARES_TOP_REACH) --share $(SPARES_SHARE)

# Bad copies of each level's DEF, spare list and used list, each of which the
# check must reject, and good copies under each clocking scheme and with a
# used spare, which it must pass
spares-bad-inputs:
	python3 tests/spares/bad_inputs.py --level mdf_slice $(spares_slice_inputs) \
		--reach $(SPARES_SLICE_REACH) --share $(SPARES_SHARE) --work $(SPARES_FOLDER)/bad_inputs/mdf_slice
	python3 tests/spares/bad_inputs.py --level mdf_top $(spares_top_inputs) \
		--reach $(SPARES_TOP_REACH) --share $(SPARES_SHARE) --work $(SPARES_FOLDER)/bad_inputs/mdf_top

# Spare clusters over each level's floorplan
SPARES_PICTURE_FLOW = scripts/spare_picture.py scripts/spare_cells.py

spare-pictures: $(SPARES_SLICE_LAYOUT)/final.spares.png $(SPARES_TOP_LAYOUT)/final.spares.png

$(SPARES_SLICE_LAYOUT)/final.spares.png: $(SPARES_SLICE_DEF) $(SPARES_SLICE_LIST) $(SPARES_PICTURE_FLOW)
	python3 scripts/spare_picture.py $(spares_slice_layout) --height 1400 --bar 20 --out $@

$(SPARES_TOP_LAYOUT)/final.spares.png: $(SPARES_TOP_DEF) $(SPARES_TOP_LIST) $(SPARES_PICTURE_FLOW)
	python3 scripts/spare_picture.py $(spares_top_layout) --height 2000 --bar 50 --out $@

# Clock arrival at the spare flops, one timing session for each level and corner
# on the sign-off's netlist and parasitics
SPARES_SIGNOFF ?= $(BUILD)/signoff
SPARES_NLDM = $(PLATFORM_DIR)/lib/NLDM
SPARES_CELL_LIBS_SS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(SPARES_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
spares_cell_libs = $(subst _SS_,_$(1)_,$(SPARES_CELL_LIBS_SS))
spares_view_SS = slow
spares_view_FF = fast
spares_libs_mdf_slice = $(call spares_cell_libs,$(1)) $(SPARES_NLDM)/fakeram_256x128.lib
spares_libs_mdf_top = $(call spares_cell_libs,$(1)) $(SPARES_TOP_LAYOUT)/slice/mdf_slice.$(spares_view_$(1)).lib
spares_lefs_mdf_slice = $(SPARES_SLICE_LEFS)
spares_lefs_mdf_top = $(SPARES_TOP_LEFS)
# The layout, netlist and parasitics are never prerequisites, so that make never rebuilds
# a signed-off layout for the table: every session and table is written afresh
define spares_arrivals
@mkdir -p $(SPARES_FOLDER)
@echo "spares: $(1) clock arrivals at $(2) (log in $(SPARES_FOLDER)/$(1).$(2).arrivals.log)"
@SPARES_LEFS="$(spares_lefs_$(1))" SPARES_LIBS="$(call spares_libs_$(1),$(2))" SPARES_DESIGN=$(1) SPARES_CORNER=$(2) \
	SPARES_NETLIST=$(SPARES_SIGNOFF)/$(1)/layout/final.v SPARES_SPEF=$(SPARES_SIGNOFF)/$(1)/parasitics/$(2).spef \
	SPARES_SDC=constraints/$(1).func.sdc SPARES_OUT=$(SPARES_FOLDER)/$(1).$(2).arrivals.tsv \
	$(call layout_run,scripts/spare_arrivals.tcl,$(SPARES_FOLDER)/$(1).$(2).arrivals.log)
@grep -h "^spare arrivals:" $(SPARES_FOLDER)/$(1).$(2).arrivals.log
endef

# Free spares of each level, with each spare flop's clock net, its driver and
# its clock arrival at SS and FF
spare-tables:
	$(call spares_arrivals,mdf_slice,SS)
	$(call spares_arrivals,mdf_slice,FF)
	python3 scripts/spare_table.py $(spares_slice_layout) --used $(SPARES_SLICE_USED) --clocking "$(SPARES_SLICE_CLOCKING)" \
		$(foreach corner,SS FF,--arrivals $(corner)=$(SPARES_FOLDER)/mdf_slice.$(corner).arrivals.tsv) \
		--out $(SPARES_FOLDER)/mdf_slice.spares.csv
	$(call spares_arrivals,mdf_top,SS)
	$(call spares_arrivals,mdf_top,FF)
	python3 scripts/spare_table.py $(spares_top_layout) --used $(SPARES_TOP_USED) --clocking "$(SPARES_TOP_CLOCKING)" \
		$(foreach corner,SS FF,--arrivals $(corner)=$(SPARES_FOLDER)/mdf_top.$(corner).arrivals.tsv) \
		--out $(SPARES_FOLDER)/mdf_top.spares.csv
