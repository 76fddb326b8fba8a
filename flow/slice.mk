# Slice layout

SLICE_LAYOUT ?= $(BUILD)/mdf_slice/layout
SLICE_NETLIST ?= $(BUILD)/mdf_slice/synth/mdf_slice.v
SLICE_SDC ?= constraints/mdf_slice.func.sdc
SLICE_FLOW = flow/slice
SLICE_PLACED = $(SLICE_LAYOUT)/6_detail_place
SLICE_VIEWS = $(SLICE_LAYOUT)/mdf_slice.lef $(SLICE_LAYOUT)/mdf_slice.slow.lib $(SLICE_LAYOUT)/mdf_slice.fast.lib

SLICE_ENV = SLICE_BUILD=$(SLICE_LAYOUT) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC)

.PHONY: slice slice-floorplan slice-global-place slice-place slice-views slice-picture slice-check FORCE
slice: slice-place slice-views slice-check
slice-floorplan: $(SLICE_LAYOUT)/2_power.odb
slice-global-place: $(SLICE_LAYOUT)/4_global_place.odb
slice-place: $(SLICE_PLACED).odb
slice-views: $(SLICE_VIEWS)
slice-picture: $(SLICE_PLACED).png

# Settings groups and further inputs that each stage reads
SLICE_SETTINGS_1_floorplan = platform constraints floorplan power scan
SLICE_SETTINGS_2_power = platform constraints power
SLICE_SETTINGS_3_scan_swap = platform constraints scan
SLICE_SETTINGS_4_global_place = platform constraints floorplan place
SLICE_SETTINGS_5_scan_stitch = platform constraints scan
SLICE_SETTINGS_6_detail_place = platform constraints scan repair
SLICE_SETTINGS_7_views = platform constraints
SLICE_INPUTS_1_floorplan = $(SLICE_NETLIST) $(SLICE_SDC)

# Key each stage by the content of its script, settings and inputs, so that a
# stage runs again only when one of them really changed
$(SLICE_LAYOUT)/%.key: FORCE
	@mkdir -p $(@D)
	@{ cat $(SLICE_FLOW)/$*.tcl $(SLICE_FLOW)/load.tcl $(SLICE_INPUTS_$*); \
	   echo 'source $(SLICE_FLOW)/settings.tcl; foreach group {$(SLICE_SETTINGS_$*)} { foreach name [lsort [array names $$group]] { puts "$$group $$name [set $${group}($$name)]" } }' | tclsh; \
	 } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: $* inputs changed"; fi

$(SLICE_LAYOUT)/1_floorplan.key: $(SLICE_NETLIST) $(SLICE_SDC)
$(SLICE_LAYOUT)/1_floorplan.odb: $(SLICE_LAYOUT)/1_floorplan.key
$(SLICE_LAYOUT)/2_power.odb: $(SLICE_LAYOUT)/2_power.key $(SLICE_LAYOUT)/1_floorplan.odb
$(SLICE_LAYOUT)/3_scan_swap.odb: $(SLICE_LAYOUT)/3_scan_swap.key $(SLICE_LAYOUT)/2_power.odb
$(SLICE_LAYOUT)/4_global_place.odb: $(SLICE_LAYOUT)/4_global_place.key $(SLICE_LAYOUT)/3_scan_swap.odb
$(SLICE_LAYOUT)/5_scan_stitch.odb: $(SLICE_LAYOUT)/5_scan_stitch.key $(SLICE_LAYOUT)/4_global_place.odb
$(SLICE_LAYOUT)/6_detail_place.odb: $(SLICE_LAYOUT)/6_detail_place.key $(SLICE_LAYOUT)/5_scan_stitch.odb

$(SLICE_LAYOUT)/%.odb:
	@echo "layout: $* (log in $(SLICE_LAYOUT)/$*.log)"
	@$(SLICE_ENV) $(call layout_run,$(SLICE_FLOW)/$*.tcl,$(SLICE_LAYOUT)/$*.log)
	@grep -h -E "^(Macros|Scan|$*):|^(tns|wns|worst slack|Design area)" $(SLICE_LAYOUT)/$*.log || true

# Views at each corner, one session a corner
$(SLICE_LAYOUT)/mdf_slice.lef $(SLICE_LAYOUT)/mdf_slice.slow.lib: $(SLICE_LAYOUT)/7_views.key $(SLICE_PLACED).odb
	@echo "layout: slow views (log in $(SLICE_LAYOUT)/7_views.slow.log)"
	@$(SLICE_ENV) SLICE_CORNER=slow $(call layout_run,$(SLICE_FLOW)/7_views.tcl,$(SLICE_LAYOUT)/7_views.slow.log)

$(SLICE_LAYOUT)/mdf_slice.fast.lib: $(SLICE_LAYOUT)/7_views.key $(SLICE_PLACED).odb
	@echo "layout: fast views (log in $(SLICE_LAYOUT)/7_views.fast.log)"
	@$(SLICE_ENV) SLICE_CORNER=fast $(call layout_run,$(SLICE_FLOW)/7_views.tcl,$(SLICE_LAYOUT)/7_views.fast.log)

$(SLICE_PLACED).png: $(SLICE_PLACED).odb $(SLICE_FLOW)/picture.tcl $(SLICE_FLOW)/picture_view.tcl
	@echo "layout: picture $@"
	@SLICE_DEF=$(SLICE_PLACED).def SLICE_PICTURE=$@ $(call layout_picture,$(SLICE_FLOW)/picture.tcl,$(SLICE_PLACED).picture.log)

# Hold the placed slice and the settings to the floorplan and scan targets
slice-check: $(SLICE_PLACED).odb
	python3 scripts/check_slice_floorplan.py --def $(SLICE_PLACED).def \
		--settings $(SLICE_FLOW)/settings.tcl --platform $(PLATFORM_DIR)
