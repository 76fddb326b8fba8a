# Top layout

TOP_LAYOUT ?= $(BUILD)/mdf_top/layout
TOP_NETLIST ?= $(BUILD)/mdf_top/synth/mdf_top.v
TOP_FUNC_SDC ?= constraints/mdf_top.func.sdc
SLICE_VIEW ?= $(BUILD)/mdf_slice/layout/mdf_slice
SLICE_LEF ?= $(SLICE_VIEW).lef
SLICE_LIBS_SLOW ?= $(SLICE_VIEW).slow.lib
SLICE_LIBS_FAST ?= $(SLICE_VIEW).fast.lib
SLICE_LIBS_TYPICAL ?= $(SLICE_VIEW).typical.lib
SLICE_GDS ?= $(BUILD)/mdf_slice/layout/final.gds
TOP_THREADS ?= 4
TOP_CPUS ?= $(CPUS)
TOP_FLOW = flow/top
TOP_PLACED = $(TOP_LAYOUT)/7_detail_place
TOP_SLICE_LEF = $(TOP_LAYOUT)/slice/mdf_slice.lef
TOP_SLICE_LIB = $(TOP_LAYOUT)/slice/mdf_slice.slow.lib
TOP_SLICE_LIB_FAST = $(TOP_LAYOUT)/slice/mdf_slice.fast.lib
TOP_SLICE_LIB_TYPICAL = $(TOP_LAYOUT)/slice/mdf_slice.typical.lib
TOP_SLICE_GDS = $(TOP_LAYOUT)/slice/mdf_slice.gds
TOP_SLICE_REGISTERS = $(TOP_LAYOUT)/slice/mdf_slice.slow.registers
TOP_SLICE_REGISTERS_FAST = $(TOP_LAYOUT)/slice/mdf_slice.fast.registers
TOP_FINAL = $(TOP_LAYOUT)/final
export TOP_NETLIST TOP_FUNC_SDC
TOP_ENV = TOP_BUILD=$(TOP_LAYOUT) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIBS_SLOW=$(TOP_SLICE_LIB) \
	SLICE_LIBS_FAST=$(TOP_SLICE_LIB_FAST) SLICE_REGISTERS_SLOW=$(TOP_SLICE_REGISTERS) \
	SLICE_REGISTERS_FAST=$(TOP_SLICE_REGISTERS_FAST)
$(TOP_LAYOUT)/%: LAYOUT_THREADS = $(TOP_THREADS)
$(TOP_LAYOUT)/%: LAYOUT_CPUS = $(TOP_CPUS)

.PHONY: top top-floorplan top-place top-picture top-check top-sources top-cts top-route top-final top-gds FORCE
top: top-final
top-floorplan: $(TOP_LAYOUT)/3_power.odb
top-place: $(TOP_LAYOUT)/reports/summary.rpt $(TOP_PLACED).png
top-picture: $(TOP_PLACED).png
top-cts: $(TOP_LAYOUT)/9_clock_tree.odb
top-route: $(TOP_LAYOUT)/10_route.odb
top-final: $(TOP_FINAL).def $(TOP_FINAL).v $(TOP_LAYOUT)/reports/final_names.rpt $(TOP_FINAL).gds $(TOP_FINAL).png \
	$(TOP_FINAL).clock.png \
	$(TOP_SLICE_LIB_TYPICAL)
top-gds: $(TOP_FINAL).gds

# Keep a copy of the slice views, so that one run of the top sees one set. A copy
# changes only with its content, so that other views can be named on the command line.
$(TOP_SLICE_LEF): FORCE
	@mkdir -p $(@D)
	@cmp -s $(SLICE_LEF) $@ || { cp $(SLICE_LEF) $@ && echo "layout: top takes $(SLICE_LEF)"; }
$(TOP_SLICE_LIB): FORCE
	@mkdir -p $(@D)
	@cmp -s $(SLICE_LIBS_SLOW) $@ || { cp $(SLICE_LIBS_SLOW) $@ && echo "layout: top takes $(SLICE_LIBS_SLOW)"; }
$(TOP_SLICE_LIB_FAST): FORCE
	@mkdir -p $(@D)
	@cmp -s $(SLICE_LIBS_FAST) $@ || { cp $(SLICE_LIBS_FAST) $@ && echo "layout: top takes $(SLICE_LIBS_FAST)"; }

# The top's flow times two corners, and sign-off reads the typical view beside them
$(TOP_SLICE_LIB_TYPICAL): FORCE
	@mkdir -p $(@D)
	@cmp -s $(SLICE_LIBS_TYPICAL) $@ || { cp $(SLICE_LIBS_TYPICAL) $@ && echo "layout: top takes $(SLICE_LIBS_TYPICAL)"; }

# Tabulate where the slice clocks its flops behind the clk pin, from the slice's finished database,
# in one session a corner as its views were written. The table follows the top's copy of the views,
# so that the top never starts a slice stage.
SLICE_FINISHED_DIR = $(dir $(SLICE_VIEW))
$(TOP_LAYOUT)/slice/mdf_slice.%.registers: $(TOP_FLOW)/slice_registers.tcl flow/extract.tcl $(TOP_LAYOUT)/slice/mdf_slice.%.lib
	@mkdir -p $(@D)
	@echo "layout: slice register latency at the $* corner (log in $(@D)/registers.$*.log)"
	@SLICE_BUILD=$(SLICE_FINISHED_DIR) SLICE_CORNER=$* SLICE_REGISTERS=$@ \
		$(call layout_run,$(TOP_FLOW)/slice_registers.tcl,$(@D)/registers.$*.log)
	@grep -h "^registers:" $(@D)/registers.$*.log | tail -n 1

# The top is streamed with the slice's own GDS, never with its abstract
$(TOP_SLICE_GDS): FORCE
	@mkdir -p $(@D)
	@[ -s $(SLICE_GDS) ] || { echo "layout: no slice GDS at $(SLICE_GDS); build the slice first"; exit 1; }
	@cmp -s $(SLICE_GDS) $@ || { cp $(SLICE_GDS) $@ && echo "layout: top takes $(SLICE_GDS) as the slice GDS"; }

# Key each stage by the content of its script, the common scripts and settings,
# and its further inputs, so that a stage runs again only when one of them changed
TOP_COMMON = $(TOP_FLOW)/load.tcl $(TOP_FLOW)/settings.tcl $(LAYOUT_HOOKS)
TOP_INPUTS_1_floorplan = $(TOP_NETLIST) $(TOP_FUNC_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
TOP_INPUTS_5_1_spares = flow/spares.tcl
TOP_INPUTS_11_eco = flow/extract.tcl
TOP_INPUTS_9_clock_tree = flow/spares.tcl $(TOP_SLICE_LIB_FAST) $(TOP_SLICE_REGISTERS) $(TOP_SLICE_REGISTERS_FAST)
$(TOP_LAYOUT)/%.key: FORCE
	$(call content_key,$(TOP_FLOW)/$*.tcl $(TOP_COMMON) $(TOP_INPUTS_$*),)

# Each stage reads the one before it
$(TOP_LAYOUT)/1_floorplan.key: $(TOP_INPUTS_1_floorplan)
$(TOP_LAYOUT)/9_clock_tree.key: $(TOP_INPUTS_9_clock_tree)
$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_LAYOUT)/1_floorplan.key
$(TOP_LAYOUT)/2_scan_swap.odb: $(TOP_LAYOUT)/2_scan_swap.key $(TOP_LAYOUT)/1_floorplan.odb
$(TOP_LAYOUT)/3_power.odb: $(TOP_LAYOUT)/3_power.key $(TOP_LAYOUT)/2_scan_swap.odb
$(TOP_LAYOUT)/4_global_place.odb: $(TOP_LAYOUT)/4_global_place.key $(TOP_LAYOUT)/3_power.odb
$(TOP_LAYOUT)/5_scan_stitch.odb: $(TOP_LAYOUT)/5_scan_stitch.key $(TOP_LAYOUT)/4_global_place.odb
$(TOP_LAYOUT)/5_1_spares.odb: $(TOP_LAYOUT)/5_1_spares.key $(TOP_LAYOUT)/5_scan_stitch.odb
$(TOP_LAYOUT)/6_repair.odb: $(TOP_LAYOUT)/6_repair.key $(TOP_LAYOUT)/5_1_spares.odb
$(TOP_LAYOUT)/7_detail_place.odb: $(TOP_LAYOUT)/7_detail_place.key $(TOP_LAYOUT)/6_repair.odb
$(TOP_LAYOUT)/9_clock_tree.odb: $(TOP_LAYOUT)/9_clock_tree.key $(TOP_LAYOUT)/7_detail_place.odb
$(TOP_LAYOUT)/10_route.odb: $(TOP_LAYOUT)/10_route.key $(TOP_LAYOUT)/9_clock_tree.odb
$(TOP_LAYOUT)/11_eco.odb: $(TOP_LAYOUT)/11_eco.key $(TOP_LAYOUT)/10_route.odb
$(TOP_LAYOUT)/12_finish.odb: $(TOP_LAYOUT)/12_finish.key $(TOP_LAYOUT)/11_eco.odb

$(TOP_LAYOUT)/%.odb:
	@mkdir -p $(@D)
	@echo "layout: top $* (log in $(TOP_LAYOUT)/$*.log)"
	@$(TOP_ENV) $(call layout_run,$(TOP_FLOW)/$*.tcl,$(TOP_LAYOUT)/$*.log)
	@grep -h -E "^(floorplan|power|place|scan|spares|clock|route|eco|finish):|^(tns|worst slack|Design area)" $(TOP_LAYOUT)/$*.log || true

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

# Final views: DEF, netlist, parasitics and reports come with the finish stage
$(TOP_FINAL).def $(TOP_FINAL).v: $(TOP_LAYOUT)/12_finish.odb
	@test -s $@

# A netlist reader refuses a name that is both a cell and a net
$(TOP_LAYOUT)/reports/final_names.rpt: $(TOP_FINAL).v $(TOP_FLOW)/check_names.py
	@python3 $(TOP_FLOW)/check_names.py $< > $@.new; status=$$?; cat $@.new; \
	 if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# Stream the GDS with the slices' own layout
$(TOP_FINAL).gds: $(TOP_FINAL).def $(TOP_FLOW)/stream_gds.py $(TOP_SLICE_GDS)
	@echo "layout: top GDS (log in $(TOP_LAYOUT)/stream_gds.log)"
	@klayout -zz -r $(TOP_FLOW)/stream_gds.py -rd def_file=$(TOP_FINAL).def -rd out=$@ \
		-rd platform=$(PLATFORM_DIR) -rd slice_lef=$(TOP_SLICE_LEF) -rd slice_gds=$(TOP_SLICE_GDS) \
		> $(TOP_LAYOUT)/stream_gds.log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/stream_gds.log; exit 1; }
	@grep -h "^gds:" $(TOP_LAYOUT)/stream_gds.log

# The trunk, taps and trees alone, over the slices
$(TOP_FINAL).clock.png: $(TOP_FINAL).def $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture_clock_view.tcl
	@echo "layout: top clock picture $@"
	@$(TOP_ENV) TOP_PICTURE_DEF=$(TOP_FINAL).def TOP_PICTURE=$@ TOP_PICTURE_VIEW=picture_clock_view.tcl \
		$(call layout_picture,$(TOP_FLOW)/picture.tcl,$(TOP_FINAL).clock.picture.log)

$(TOP_FINAL).png: $(TOP_FINAL).def $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture_route_view.tcl
	@echo "layout: top picture $@"
	@$(TOP_ENV) TOP_PICTURE_DEF=$(TOP_FINAL).def TOP_PICTURE=$@ TOP_PICTURE_VIEW=picture_route_view.tcl \
		$(call layout_picture,$(TOP_FLOW)/picture.tcl,$(TOP_FINAL).picture.log)
