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

# Every register within this Manhattan distance (um) of every cell of one
# whole cluster, and the spares' share of the standard-cell area (percent)
SPARES_SLICE_REACH = 30
SPARES_TOP_REACH = 50
SPARES_SHARE = 1 2

spares_slice_inputs = --def $(SPARES_SLICE_DEF) --spares $(SPARES_SLICE_LIST) $(addprefix --lef ,$(SPARES_SLICE_LEFS))
spares_top_inputs = --def $(SPARES_TOP_DEF) --spares $(SPARES_TOP_LIST) $(addprefix --lef ,$(SPARES_TOP_LEFS))

.PHONY: check-spares check-spares-slice check-spares-top spares-bad-inputs spare-pictures

check-spares: check-spares-slice check-spares-top

check-spares-slice:
	python3 scripts/check_spares.py $(spares_slice_inputs) --reach $(SPARES_SLICE_REACH) --share $(SPARES_SHARE)

check-spares-top:
	python3 scripts/check_spares.py $(spares_top_inputs) --reach $(SPARES_TOP_REACH) --share $(SPARES_SHARE)

# A removed spare, an untied input, a moved spare, an output on a functional
# net, a resized spare, an input on another cluster's tie net, an unclocked
# flop and a missing spare list, each of which the check must reject
spares-bad-inputs:
	python3 tests/spares/bad_inputs.py --level mdf_slice $(spares_slice_inputs) \
		--reach $(SPARES_SLICE_REACH) --share $(SPARES_SHARE) --work $(SPARES_FOLDER)/bad_inputs/mdf_slice
	python3 tests/spares/bad_inputs.py --level mdf_top $(spares_top_inputs) \
		--reach $(SPARES_TOP_REACH) --share $(SPARES_SHARE) --work $(SPARES_FOLDER)/bad_inputs/mdf_top

# Spare clusters over each level's floorplan
SPARES_PICTURE_FLOW = scripts/spare_picture.py scripts/spare_cells.py

spare-pictures: $(SPARES_SLICE_LAYOUT)/final.spares.png $(SPARES_TOP_LAYOUT)/final.spares.png

$(SPARES_SLICE_LAYOUT)/final.spares.png: $(SPARES_SLICE_DEF) $(SPARES_SLICE_LIST) $(SPARES_PICTURE_FLOW)
	python3 scripts/spare_picture.py $(spares_slice_inputs) --height 1400 --bar 20 --out $@

$(SPARES_TOP_LAYOUT)/final.spares.png: $(SPARES_TOP_DEF) $(SPARES_TOP_LIST) $(SPARES_PICTURE_FLOW)
	python3 scripts/spare_picture.py $(spares_top_inputs) --height 2000 --bar 50 --out $@
