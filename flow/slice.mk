# Slice layout

SLICE_LAYOUT ?= $(BUILD)/mdf_slice/layout
SLICE_NETLIST ?= $(BUILD)/mdf_slice/synth/mdf_slice.v
SLICE_SDC ?= constraints/mdf_slice.func.sdc
SLICE_FLOW = flow/slice
SLICE_PLACED = $(SLICE_LAYOUT)/6_detail_place
SLICE_FINISHED = $(SLICE_LAYOUT)/9_finish
SLICE_FINAL = $(SLICE_LAYOUT)/final
SLICE_MACROS = fakeram_256x128
SLICE_VIEWS = $(SLICE_LAYOUT)/mdf_slice.lef $(SLICE_LAYOUT)/mdf_slice.slow.lib \
	$(SLICE_LAYOUT)/mdf_slice.typical.lib $(SLICE_LAYOUT)/mdf_slice.fast.lib

SLICE_ENV = SLICE_BUILD=$(SLICE_LAYOUT) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC)

.PHONY: slice slice-floorplan slice-global-place slice-place slice-cts slice-route slice-final slice-views \
	slice-picture slice-check slice-check-routed FORCE
slice: slice-place slice-check slice-final slice-views
slice-floorplan: $(SLICE_LAYOUT)/2_power.odb
slice-global-place: $(SLICE_LAYOUT)/4_global_place.odb
slice-place: $(SLICE_PLACED).odb
slice-cts: $(SLICE_LAYOUT)/7_clock_tree.odb
slice-route: $(SLICE_LAYOUT)/8_route.odb
slice-final: $(SLICE_FINAL).def $(SLICE_FINAL).v $(SLICE_FINAL).gds $(SLICE_FINAL).png $(SLICE_FINAL).clock.png
slice-views: $(SLICE_VIEWS)
slice-picture: $(SLICE_PLACED).png $(SLICE_FINAL).png

# Settings groups and further inputs that each stage reads
SLICE_SETTINGS_1_floorplan = platform constraints floorplan power scan
SLICE_SETTINGS_2_power = platform constraints power
SLICE_SETTINGS_3_scan_swap = platform constraints scan
SLICE_SETTINGS_4_global_place = platform constraints floorplan place
SLICE_SETTINGS_5_scan_stitch = platform constraints scan
SLICE_SETTINGS_5_1_spares = platform constraints floorplan spare
SLICE_SETTINGS_6_detail_place = platform constraints scan repair
SLICE_SETTINGS_7_clock_tree = platform constraints floorplan scan repair ports clock spare
SLICE_SETTINGS_8_route = platform constraints floorplan scan repair clock route
SLICE_SETTINGS_9_finish = platform constraints scan clock finish
SLICE_SETTINGS_10_views = platform constraints clock
SLICE_INPUTS_1_floorplan = $(SLICE_NETLIST) $(SLICE_SDC)
SLICE_INPUTS_5_1_spares = flow/spares.tcl
SLICE_INPUTS_7_clock_tree = flow/spares.tcl

# Key each stage by the content of its script, settings and inputs, so that a
# stage runs again only when one of them really changed
$(SLICE_LAYOUT)/%.key: FORCE
	@mkdir -p $(@D)
	@{ cat $(SLICE_FLOW)/$*.tcl $(SLICE_FLOW)/load.tcl $(LAYOUT_HOOKS) $(SLICE_INPUTS_$*); \
	   echo 'source $(SLICE_FLOW)/settings.tcl; foreach group {$(SLICE_SETTINGS_$*)} { foreach name [lsort [array names $$group]] { puts "$$group $$name [set $${group}($$name)]" } }' | tclsh; \
	 } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: $* inputs changed"; fi

$(SLICE_LAYOUT)/1_floorplan.key: $(SLICE_NETLIST) $(SLICE_SDC)
$(SLICE_LAYOUT)/1_floorplan.odb: $(SLICE_LAYOUT)/1_floorplan.key
$(SLICE_LAYOUT)/2_power.odb: $(SLICE_LAYOUT)/2_power.key $(SLICE_LAYOUT)/1_floorplan.odb
$(SLICE_LAYOUT)/3_scan_swap.odb: $(SLICE_LAYOUT)/3_scan_swap.key $(SLICE_LAYOUT)/2_power.odb
$(SLICE_LAYOUT)/4_global_place.odb: $(SLICE_LAYOUT)/4_global_place.key $(SLICE_LAYOUT)/3_scan_swap.odb
$(SLICE_LAYOUT)/5_scan_stitch.odb: $(SLICE_LAYOUT)/5_scan_stitch.key $(SLICE_LAYOUT)/4_global_place.odb
$(SLICE_LAYOUT)/5_1_spares.odb: $(SLICE_LAYOUT)/5_1_spares.key $(SLICE_LAYOUT)/5_scan_stitch.odb
$(SLICE_LAYOUT)/6_detail_place.odb: $(SLICE_LAYOUT)/6_detail_place.key $(SLICE_LAYOUT)/5_1_spares.odb
$(SLICE_LAYOUT)/7_clock_tree.odb: $(SLICE_LAYOUT)/7_clock_tree.key $(SLICE_LAYOUT)/6_detail_place.odb
$(SLICE_LAYOUT)/8_route.odb: $(SLICE_LAYOUT)/8_route.key $(SLICE_LAYOUT)/7_clock_tree.odb
$(SLICE_FINISHED).odb: $(SLICE_LAYOUT)/9_finish.key $(SLICE_LAYOUT)/8_route.odb

$(SLICE_LAYOUT)/%.odb:
	@echo "layout: $* (log in $(SLICE_LAYOUT)/$*.log)"
	@$(SLICE_ENV) $(call layout_run,$(SLICE_FLOW)/$*.tcl,$(SLICE_LAYOUT)/$*.log)
	@grep -h -E "^(Macros|Scan|Ports|Clock|route|aim|plain|spares|$*):|^(tns|wns|worst slack|Design area)" $(SLICE_LAYOUT)/$*.log || true

# Views of the routed slice at each corner, one session a corner
$(SLICE_LAYOUT)/mdf_slice.lef $(SLICE_LAYOUT)/mdf_slice.slow.lib: $(SLICE_LAYOUT)/10_views.key $(SLICE_FINISHED).odb
	@echo "layout: slow views (log in $(SLICE_LAYOUT)/10_views.slow.log)"
	@$(SLICE_ENV) SLICE_CORNER=slow $(call layout_run,$(SLICE_FLOW)/10_views.tcl,$(SLICE_LAYOUT)/10_views.slow.log)
	@grep -h "^Clock:" $(SLICE_LAYOUT)/10_views.slow.log

$(SLICE_LAYOUT)/mdf_slice.%.lib: $(SLICE_LAYOUT)/10_views.key $(SLICE_FINISHED).odb
	@echo "layout: $* views (log in $(SLICE_LAYOUT)/10_views.$*.log)"
	@$(SLICE_ENV) SLICE_CORNER=$* $(call layout_run,$(SLICE_FLOW)/10_views.tcl,$(SLICE_LAYOUT)/10_views.$*.log)
	@grep -h "^Clock:" $(SLICE_LAYOUT)/10_views.$*.log

# Final database, netlist and GDS
$(SLICE_PLACED).def: $(SLICE_PLACED).odb
	@:
$(SLICE_FINAL).def $(SLICE_FINAL).v: $(SLICE_FINISHED).odb
	@:

$(SLICE_FINAL).gds: $(SLICE_FINAL).def $(SLICE_FLOW)/stream_gds.py
	@echo "layout: GDS (log in $(SLICE_LAYOUT)/stream_gds.log)"
	@klayout -zz -r $(SLICE_FLOW)/stream_gds.py -rd def_file=$(SLICE_FINAL).def -rd out=$@ \
		-rd platform=$(PLATFORM_DIR) -rd macros="$(SLICE_MACROS)" \
		> $(SLICE_LAYOUT)/stream_gds.log 2>&1 || { tail -n 30 $(SLICE_LAYOUT)/stream_gds.log; exit 1; }
	@grep -h "^gds:" $(SLICE_LAYOUT)/stream_gds.log

$(SLICE_FINAL).png: SLICE_PICTURE_WIRES = 1

# The routed clock tree alone over the floorplan
$(SLICE_FINAL).clock.png: $(SLICE_FINAL).def $(SLICE_FLOW)/picture.tcl $(SLICE_FLOW)/picture_view.tcl
	@echo "layout: clock picture $@"
	@SLICE_DEF=$< SLICE_PICTURE=$@ SLICE_PICTURE_WIRES=clock $(call layout_picture,$(SLICE_FLOW)/picture.tcl,$(SLICE_LAYOUT)/final.clock.picture.log)

$(SLICE_LAYOUT)/%.png: $(SLICE_LAYOUT)/%.def $(SLICE_FLOW)/picture.tcl $(SLICE_FLOW)/picture_view.tcl
	@echo "layout: picture $@"
	@SLICE_DEF=$< SLICE_PICTURE=$@ SLICE_PICTURE_WIRES=$(SLICE_PICTURE_WIRES) $(call layout_picture,$(SLICE_FLOW)/picture.tcl,$(SLICE_LAYOUT)/$*.picture.log)

# Hold the placed slice and the settings to the floorplan and scan targets
slice-check: $(SLICE_PLACED).odb
	python3 scripts/check_slice_floorplan.py --def $(SLICE_PLACED).def \
		--settings $(SLICE_FLOW)/settings.tcl --platform $(PLATFORM_DIR)

# Hold the routed slice to the same targets, and its chains to the placed ones:
# the clock tree stage re-orders the flops inside each chain by clock leaf, and
# keeps each chain's flops, first and last flop, ports and length
slice-check-routed: $(SLICE_FINAL).def $(SLICE_PLACED).odb
	python3 scripts/check_slice_floorplan.py --def $(SLICE_FINAL).def --placed $(SLICE_PLACED).def \
		--settings $(SLICE_FLOW)/settings.tcl --platform $(PLATFORM_DIR)
