# Top layout

TOP_LAYOUT ?= $(BUILD)/mdf_top/layout
TOP_NETLIST ?= $(BUILD)/mdf_top/synth/mdf_top.v
TOP_FUNC_SDC ?= constraints/mdf_top.func.sdc
SLICE_LEF ?= $(BUILD)/mdf_slice/layout/mdf_slice.lef
SLICE_LIBS_SLOW ?= $(BUILD)/mdf_slice/layout/mdf_slice.slow.lib
TOP_THREADS ?= 4
TOP_CPUS ?= 4-7
TOP_FLOW = flow/top
TOP_PLACED = $(TOP_LAYOUT)/7_detail_place
TOP_SLICE_LEF = $(TOP_LAYOUT)/slice/mdf_slice.lef
TOP_SLICE_LIB = $(TOP_LAYOUT)/slice/mdf_slice.slow.lib
export TOP_NETLIST TOP_FUNC_SDC
TOP_ENV = TOP_BUILD=$(TOP_LAYOUT) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIBS_SLOW=$(TOP_SLICE_LIB)
$(TOP_LAYOUT)/%: LAYOUT_THREADS = $(TOP_THREADS)
$(TOP_LAYOUT)/%: LAYOUT_CPUS = $(TOP_CPUS)

.PHONY: top-floorplan top-place top-picture top-check top-sources
top-floorplan: $(TOP_LAYOUT)/3_power.odb
top-place: $(TOP_LAYOUT)/reports/summary.rpt $(TOP_PLACED).png
top-picture: $(TOP_PLACED).png

# Keep a copy of the slice views, so that one run of the top sees one set
$(TOP_SLICE_LEF): $(SLICE_LEF)
	@mkdir -p $(@D)
	cp $< $@
$(TOP_SLICE_LIB): $(SLICE_LIBS_SLOW)
	@mkdir -p $(@D)
	cp $< $@

# Each stage reads the one before it
TOP_COMMON = $(TOP_FLOW)/load.tcl $(TOP_FLOW)/settings.tcl
$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_FUNC_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
$(TOP_LAYOUT)/2_scan_swap.odb: $(TOP_LAYOUT)/1_floorplan.odb
$(TOP_LAYOUT)/3_power.odb: $(TOP_LAYOUT)/2_scan_swap.odb
$(TOP_LAYOUT)/4_global_place.odb: $(TOP_LAYOUT)/3_power.odb
$(TOP_LAYOUT)/5_scan_stitch.odb: $(TOP_LAYOUT)/4_global_place.odb
$(TOP_LAYOUT)/6_repair.odb: $(TOP_LAYOUT)/5_scan_stitch.odb
$(TOP_LAYOUT)/7_detail_place.odb: $(TOP_LAYOUT)/6_repair.odb

$(TOP_LAYOUT)/%.odb: $(TOP_FLOW)/%.tcl $(TOP_COMMON)
	@mkdir -p $(@D)
	@echo "layout: top $* (log in $(TOP_LAYOUT)/$*.log)"
	@$(TOP_ENV) $(call layout_run,$(TOP_FLOW)/$*.tcl,$(TOP_LAYOUT)/$*.log)
	@grep -h -E "^(floorplan|scan):|^(tns|worst slack|Design area)" $(TOP_LAYOUT)/$*.log || true

$(TOP_LAYOUT)/reports/summary.rpt: $(TOP_PLACED).odb $(TOP_FLOW)/8_report.tcl $(TOP_COMMON)
	@echo "layout: top reports (log in $(TOP_LAYOUT)/8_report.log)"
	@$(TOP_ENV) $(call layout_run,$(TOP_FLOW)/8_report.tcl,$(TOP_LAYOUT)/8_report.log)
	@cat $@

$(TOP_PLACED).png: $(TOP_PLACED).odb $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture_view.tcl
	@echo "layout: top picture $@"
	@$(TOP_ENV) TOP_PICTURE_DEF=$(TOP_PLACED).def TOP_PICTURE=$@ \
		$(call layout_picture,$(TOP_FLOW)/picture.tcl,$(TOP_PLACED).picture.log)

# Hold the placed top to the floorplan plan
top-check: $(TOP_PLACED).odb
	python3 scripts/check_top_floorplan.py --def $(TOP_PLACED).def --slice-lef $(TOP_SLICE_LEF)

# Feed the supply at the bumps, for the sign-off's static drop
top-sources: $(TOP_LAYOUT)/3_power.odb
	python3 scripts/bump_sources.py --def $(TOP_LAYOUT)/3_power.def --out signoff/mdf_top.sources.toml
