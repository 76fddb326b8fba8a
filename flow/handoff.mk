# Hand-off views of both levels

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR).work
HANDOFF_SLICE_LAYOUT ?= $(BUILD)/mdf_slice/layout
HANDOFF_TOP_LAYOUT ?= $(BUILD)/mdf_top/layout
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_BUDGETS ?= constraints/budgets
FLAT_DIR ?= $(BUILD)/flat

HANDOFF_SLICE = $(HANDOFF_DIR)/mdf_slice
HANDOFF_TOP = $(HANDOFF_DIR)/mdf_top
HANDOFF_SLICE_WORK = $(HANDOFF_WORK)/mdf_slice
HANDOFF_TOP_WORK = $(HANDOFF_WORK)/mdf_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SHORT_slow = SS
HANDOFF_SHORT_typical = TT
HANDOFF_SHORT_fast = FF

# Flat timing reports, relative to FLAT_DIR
HANDOFF_FLAT_CORNERS ?= SS FF
HANDOFF_FLAT_RUNS ?= $(foreach mode,func shift,$(foreach corner,$(HANDOFF_FLAT_CORNERS),$(mode)/$(corner)))
HANDOFF_FLAT_TABLES ?= flat_timing.rpt $(foreach run,$(HANDOFF_FLAT_RUNS),$(run)/ports.tsv $(run)/slice_ports.rpt)
HANDOFF_FLAT_PATHS ?= $(foreach run,$(HANDOFF_FLAT_RUNS),$(run)/setup.rpt $(run)/hold.rpt $(run)/worst_paths.rpt)
HANDOFF_FLAT_SCAN_ENABLE ?= scan_enable.rpt \
	$(foreach corner,$(HANDOFF_FLAT_CORNERS),scan_enable/$(corner)/scan_enable.tsv scan_enable/$(corner)/scan_enable.rpt)
HANDOFF_FLAT_FILES = $(HANDOFF_FLAT_TABLES) $(HANDOFF_FLAT_PATHS) $(HANDOFF_FLAT_SCAN_ENABLE)

# Liberty and LEF files of the platform
HANDOFF_NLDM = $(PLATFORM_DIR)/lib/NLDM
HANDOFF_CELL_LIBS_SS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(HANDOFF_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
HANDOFF_SRAM_LIB = $(HANDOFF_NLDM)/fakeram_256x128.lib
HANDOFF_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef

HANDOFF_SLICE_VIEWS = $(addprefix $(HANDOFF_SLICE)/mdf_slice,.odb .gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),.$(corner).spef .$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),.$(mode).sdc .$(mode).typical.sdc .$(mode).fast.sdc))
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_TOP)/mdf_top,.odb .gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),.$(corner).spef .$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),.$(mode).sdc .$(mode).typical.sdc .$(mode).fast.sdc))

.PHONY: handoff handoff-views handoff-copies handoff-check handoff-check-liberty handoff-bad-inputs handoff-bad-sdc \
	handoff-figures FORCE

handoff: handoff-views handoff-copies
	$(handoff_check_steps)
	@python3 scripts/check_handoff.py manifest --handoff $(HANDOFF_DIR) --records $(HANDOFF_WORK)/made \
		--out $(HANDOFF_DIR)/manifest.tsv
	@echo "handoff: done in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP)/mdf_top.pins.csv \
	$(HANDOFF_SLICE)/mdf_slice.spares.csv $(HANDOFF_TOP)/mdf_top.spares.csv

# Record the script and command that made a file, for the manifest
define handoff_record
@mkdir -p $(HANDOFF_WORK)/made
@printf '%s\t%s\t%s\n' "$(patsubst $(HANDOFF_DIR)/%,%,$(1))" "$(2)" "$(strip $(3))" \
	> $(HANDOFF_WORK)/made/$(subst /,__,$(patsubst $(HANDOFF_DIR)/%,%,$(1))).tsv
endef

# Copy a file that the sign-off or flat run holds, only when its content changed.
# The sources are never prerequisites, so that make never rebuilds a signed-off layout.
define handoff_copy
@mkdir -p $(@D)
@[ -s $(1) ] || { echo "handoff: $(1) is missing or empty"; exit 1; }
@cmp -s $(1) $@ || { cp $(1) $@ && echo "handoff: copied $(1)"; }
$(call handoff_record,$@,flow/handoff.mk,cp $(1) $(patsubst $(HANDOFF_DIR)/%,%,$@))
endef

# Databases, GDS and netlists
$(HANDOFF_SLICE)/mdf_slice.odb: FORCE
	$(call handoff_copy,$(HANDOFF_SLICE_LAYOUT)/9_finish.odb)
$(HANDOFF_TOP)/mdf_top.odb: FORCE
	$(call handoff_copy,$(HANDOFF_TOP_LAYOUT)/12_finish.odb)
$(HANDOFF_SLICE)/mdf_slice.gds: FORCE
	$(call handoff_copy,$(HANDOFF_SLICE_LAYOUT)/final.gds)
$(HANDOFF_TOP)/mdf_top.gds: FORCE
	$(call handoff_copy,$(HANDOFF_TOP_LAYOUT)/final.gds)
$(HANDOFF_SLICE)/mdf_slice.v: FORCE
	$(call handoff_copy,$(HANDOFF_SLICE_LAYOUT)/final.v)
# Every block pin with its edge, layer and place, from the final DEF
$(HANDOFF_TOP)/mdf_top.pins.csv: $(HANDOFF_TOP_LAYOUT)/final.def scripts/pin_table.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@python3 scripts/pin_table.py --def $< --csv $@ > $(HANDOFF_TOP_WORK).pins.rst || { cat $(HANDOFF_TOP_WORK).pins.rst; exit 1; }
	$(call handoff_record,$@,scripts/pin_table.py,python3 scripts/pin_table.py --def $< --csv $(patsubst $(HANDOFF_DIR)/%,%,$@))

$(HANDOFF_TOP)/mdf_top.v: FORCE
	$(call handoff_copy,$(HANDOFF_TOP_LAYOUT)/final.v)

# Free spare cells with their flops' clocks, as make spare-tables writes them
# from the final DEF, the used lists and the sign-off's timing
define handoff_spares
@mkdir -p $(@D)
@[ -s $(SPARES_FOLDER)/$(@F) ] || { echo "handoff: no spare table $(SPARES_FOLDER)/$(@F)"; exit 1; }
@cmp -s $(SPARES_FOLDER)/$(@F) $@ || cp $(SPARES_FOLDER)/$(@F) $@
$(call handoff_record,$@,scripts/spare_table.py,make spare-tables)
endef

$(HANDOFF_SLICE)/mdf_slice.spares.csv: spare-tables
	$(handoff_spares)
$(HANDOFF_TOP)/mdf_top.spares.csv: spare-tables
	$(handoff_spares)

# The parasitics that sign-off timed at each corner
$(HANDOFF_SLICE)/mdf_slice.%.spef: FORCE
	$(call handoff_copy,$(HANDOFF_SIGNOFF)/mdf_slice/parasitics/$(HANDOFF_SHORT_$*).spef)
$(HANDOFF_TOP)/mdf_top.%.spef: FORCE
	$(call handoff_copy,$(HANDOFF_SIGNOFF)/mdf_top/parasitics/$(HANDOFF_SHORT_$*).spef)

# Time a Liberty view as a black box with its level's own constraints, measure the
# clock at the register that sign-off counted the budgets from, and put a margin
# on every port check that reads better than sign-off: (level, corner, view, out)
HANDOFF_PORTS = $(HANDOFF_WORK)/ports
handoff_cells = $(subst _SS_,_$(HANDOFF_SHORT_$(1))_,$(HANDOFF_CELL_LIBS_SS))
handoff_parts_mdf_slice = $(HANDOFF_SRAM_LIB)
handoff_parts_mdf_top = $(HANDOFF_TOP_LAYOUT)/slice/mdf_slice.$(1).lib
handoff_lefs_mdf_slice = $(HANDOFF_CELL_LEFS) $(HANDOFF_SRAM_LEF)
handoff_lefs_mdf_top = $(HANDOFF_CELL_LEFS) $(HANDOFF_TOP_LAYOUT)/slice/mdf_slice.lef

# The session runs in the sign-off's own timer, as the flat check's slice-alone session
# does: the layout tool's timer counts an output's budget from the reference register's
# early clock arrival for setup and its late one for hold, and read every output of the
# slice 24.5 to 35.1 ps worse than the sign-off at SS (runs/handoff_4.rst).
HANDOFF_TIMER = $(call cpu_pin,$(LAYOUT_CPUS)) openroad -no_splash -threads $(LAYOUT_THREADS) -exit

define handoff_reference
@mkdir -p $(HANDOFF_PORTS)
@echo "handoff: $(1) $(2) budget reference on the sign-off's parasitics (log in $(HANDOFF_PORTS)/$(1).$(2).reference.log)"
@HANDOFF_LEFS="$(handoff_lefs_$(1))" HANDOFF_LIBS="$(call handoff_cells,$(2)) $(call handoff_parts_$(1),$(2))" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_DESIGN=$(1) \
	HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(HANDOFF_SHORT_$(2)).spef HANDOFF_SDC=constraints/$(1).func.sdc \
	HANDOFF_SIGNOFF_TIMING=$(HANDOFF_SIGNOFF)/$(1)/timing/func/$(HANDOFF_SHORT_$(2))/sta.tsv \
	HANDOFF_OUT=$(HANDOFF_PORTS)/$(1).$(2).reference.tsv \
	$(HANDOFF_TIMER) flow/handoff/reference.tcl > $(HANDOFF_PORTS)/$(1).$(2).reference.log 2>&1 \
	|| { tail -n 30 $(HANDOFF_PORTS)/$(1).$(2).reference.log; exit 1; }
endef

define handoff_black_box
@mkdir -p $(HANDOFF_PORTS)
@echo "handoff: $(3) as a black box at $(2) (log in $(4:.tsv=.log))"
@HANDOFF_LIBS="$(call handoff_cells,$(2)) $(HANDOFF_SRAM_LIB) $(3)" \
	HANDOFF_WRAPPER=$(HANDOFF_PORTS)/$(1).wrapper.v HANDOFF_WRAPPER_TOP=$(1)_view_check \
	HANDOFF_SDC=constraints/$(1).func.sdc HANDOFF_OUT=$(4) \
	$(call layout_run,flow/handoff/port_timing.tcl,$(4:.tsv=.log))
endef

define handoff_margin
$(call handoff_reference,$(1),$(2))
$(call handoff_black_box,$(1),$(2),$(3),$(HANDOFF_PORTS)/$(1).$(2).raw.tsv)
@python3 scripts/view_margin.py --liberty $(3) --out $@.part \
	--ports $(HANDOFF_PORTS)/$(1).$(2).raw.tsv --reference $(HANDOFF_PORTS)/$(1).$(2).reference.tsv \
	--signoff-timing $(HANDOFF_SIGNOFF)/$(1)/timing/func/$(HANDOFF_SHORT_$(2))/sta.tsv \
	--sdc constraints/$(1).func.sdc --table $(HANDOFF_PORTS)/$(1).$(2).margins.tsv
@mv $@.part $@
endef

$(HANDOFF_PORTS)/mdf_slice.wrapper.v: $(HANDOFF_SLICE)/mdf_slice.v scripts/check_handoff.py
	@mkdir -p $(@D)
	@python3 scripts/check_handoff.py wrapper --netlist $< --module mdf_slice --out $@
$(HANDOFF_PORTS)/mdf_top.wrapper.v: $(HANDOFF_TOP)/mdf_top.v scripts/check_handoff.py
	@mkdir -p $(@D)
	@python3 scripts/check_handoff.py wrapper --netlist $< --module mdf_top --out $@

# Slice Liberty, one session for each corner on the sign-off's parasitics of that
# corner, with the LEF abstract from the slow one
HANDOFF_SLICE_SDC ?= constraints/mdf_slice.func.sdc
HANDOFF_SLICE_FLOW = flow/handoff/slice_views.tcl flow/slice/load.tcl flow/slice/settings.tcl $(LAYOUT_HOOKS)
HANDOFF_MARGIN_FLOW = scripts/view_margin.py scripts/check_handoff.py flow/handoff/reference.tcl \
	flow/handoff/signoff_reference.tcl flow/handoff/port_timing.tcl

$(HANDOFF_SLICE_WORK)/mdf_slice.%.lib: $(HANDOFF_SLICE)/mdf_slice.odb $(HANDOFF_SLICE)/mdf_slice.%.spef \
		$(HANDOFF_SLICE_FLOW) $(HANDOFF_SLICE_SDC)
	@mkdir -p $(HANDOFF_SLICE_WORK)
	@ln -sf $(abspath $<) $(HANDOFF_SLICE_WORK)/9_finish.odb
	@rm -f $@
	@echo "handoff: slice $* views (log in $(HANDOFF_SLICE_WORK)/views.$*.log)"
	@SLICE_BUILD=$(HANDOFF_SLICE_WORK) SLICE_SDC=$(HANDOFF_SLICE_SDC) SLICE_CORNER=$* \
		SLICE_SPEF=$(HANDOFF_SLICE)/mdf_slice.$*.spef \
		$(call layout_run,flow/handoff/slice_views.tcl,$(HANDOFF_SLICE_WORK)/views.$*.log)
	@grep -h "^Clock:" $(HANDOFF_SLICE_WORK)/views.$*.log

$(HANDOFF_SLICE)/mdf_slice.%.lib: $(HANDOFF_SLICE_WORK)/mdf_slice.%.lib $(HANDOFF_PORTS)/mdf_slice.wrapper.v \
		$(HANDOFF_MARGIN_FLOW) $(HANDOFF_SLICE)/mdf_slice.v
	$(call handoff_margin,mdf_slice,$*,$<)
	$(call handoff_record,$@,flow/handoff/slice_views.tcl scripts/view_margin.py,SLICE_CORNER=$* SLICE_SDC=$(HANDOFF_SLICE_SDC) SLICE_SPEF=mdf_slice/mdf_slice.$*.spef layout_run flow/handoff/slice_views.tcl then view_margin.py against sign-off)

$(HANDOFF_SLICE)/mdf_slice.lef: $(HANDOFF_SLICE_WORK)/mdf_slice.slow.lib
	@cp $(HANDOFF_SLICE_WORK)/mdf_slice.lef $@
	$(call handoff_record,$@,flow/handoff/slice_views.tcl,SLICE_CORNER=slow SLICE_SDC=$(HANDOFF_SLICE_SDC) layout_run flow/handoff/slice_views.tcl)

# Top Liberty, each corner timed with the sign-off's parasitics of the same corner and
# the slice views that the top was closed and signed off with
HANDOFF_TOP_SDC ?= constraints/mdf_top.func.sdc
HANDOFF_TOP_FLOW = flow/top/13_views.tcl flow/top/load.tcl flow/top/settings.tcl $(LAYOUT_HOOKS)
HANDOFF_TOP_SLICE_VIEWS = $(HANDOFF_TOP_LAYOUT)/slice

$(HANDOFF_TOP_WORK)/mdf_top.%.lib: $(HANDOFF_TOP)/mdf_top.odb $(HANDOFF_TOP)/mdf_top.%.spef \
		$(HANDOFF_TOP_FLOW) $(HANDOFF_TOP_SDC)
	@mkdir -p $(HANDOFF_TOP_WORK)
	@ln -sf $(abspath $<) $(HANDOFF_TOP_WORK)/12_finish.odb
	@rm -f $@
	@echo "handoff: top $* views (log in $(HANDOFF_TOP_WORK)/13_views.$*.log)"
	@TOP_BUILD=$(HANDOFF_TOP_WORK) TOP_CORNER=$* TOP_NETLIST=$(HANDOFF_TOP_LAYOUT)/final.v TOP_FUNC_SDC=$(HANDOFF_TOP_SDC) \
		TOP_SPEF=$(HANDOFF_TOP)/mdf_top.$*.spef SLICE_LEF=$(HANDOFF_TOP_SLICE_VIEWS)/mdf_slice.lef \
		SLICE_LIBS_SLOW=$(HANDOFF_TOP_SLICE_VIEWS)/mdf_slice.slow.lib \
		SLICE_LIBS_TYPICAL=$(HANDOFF_TOP_SLICE_VIEWS)/mdf_slice.typical.lib \
		SLICE_LIBS_FAST=$(HANDOFF_TOP_SLICE_VIEWS)/mdf_slice.fast.lib \
		SLICE_REGISTERS_SLOW=$(HANDOFF_TOP_SLICE_VIEWS)/mdf_slice.slow.registers \
		SLICE_REGISTERS_FAST=$(HANDOFF_TOP_SLICE_VIEWS)/mdf_slice.fast.registers \
		$(call layout_run,flow/top/13_views.tcl,$(HANDOFF_TOP_WORK)/13_views.$*.log)

$(HANDOFF_TOP)/mdf_top.%.lib: $(HANDOFF_TOP_WORK)/mdf_top.%.lib $(HANDOFF_PORTS)/mdf_top.wrapper.v \
		$(HANDOFF_MARGIN_FLOW) $(HANDOFF_TOP)/mdf_top.v
	$(call handoff_margin,mdf_top,$*,$<)
	$(call handoff_record,$@,flow/top/13_views.tcl scripts/view_margin.py,TOP_CORNER=$* TOP_FUNC_SDC=$(HANDOFF_TOP_SDC) TOP_SPEF=mdf_top/mdf_top.$*.spef layout_run flow/top/13_views.tcl with the top's own slice views then view_margin.py against sign-off)

$(HANDOFF_TOP)/mdf_top.lef: $(HANDOFF_TOP_WORK)/mdf_top.slow.lib
	@cp $(HANDOFF_TOP_WORK)/mdf_top.lef $@
	$(call handoff_record,$@,flow/top/13_views.tcl,TOP_CORNER=slow TOP_FUNC_SDC=$(HANDOFF_TOP_SDC) TOP_SPEF=mdf_top/mdf_top.slow.spef layout_run flow/top/13_views.tcl)

# Standalone SDC of each mode and corner, on the final netlist and the sign-off's
# parasitics of that corner, with the budgets counted from sign-off's own reference
# register there. Sign-off picks that register afresh at each corner, and in
# release 1.4 the top's pick at SS lay 3.9 ps from FF's (6.3 ps at c1ad8ae). The slow corner's SDC
# keeps the name LEVEL.MODE.sdc: (level, mode, corner)
handoff_sdc_name = $(if $(filter slow,$(3)),$(1).$(2).sdc,$(1).$(2).$(3).sdc)
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(call handoff_sdc_name,$(1),$(2),$(3)): $(HANDOFF_DIR)/$(1)/$(1).v constraints/$(1).$(2).sdc \
		flow/handoff/sdc.tcl flow/handoff/signoff_reference.tcl
	@echo "handoff: $(1) $(2) SDC at $(HANDOFF_SHORT_$(3)) (log in $(HANDOFF_WORK)/$(1)/sdc.$(2).$(3).log)"
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@HANDOFF_LEFS="$(handoff_lefs_$(1))" HANDOFF_LIBS="$$(call handoff_cells,$(3)) $$(call handoff_parts_$(1),$(3))" \
		HANDOFF_NETLIST=$$< HANDOFF_DESIGN=$(1) HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(HANDOFF_SHORT_$(3)).spef \
		HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_SIGNOFF_TIMING=$(HANDOFF_SIGNOFF)/$(1)/timing/$(2)/$(HANDOFF_SHORT_$(3))/sta.tsv \
		HANDOFF_OUT=$$@ $$(call layout_run,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc.$(2).$(3).log)
	$$(call handoff_record,$$@,flow/handoff/sdc.tcl,HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(HANDOFF_SHORT_$(3)).spef layout_run flow/handoff/sdc.tcl with sign-off's $(HANDOFF_SHORT_$(3)) reference register)
endef
$(foreach level,mdf_slice mdf_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# Budget sets and flat timing reports
handoff-copies:
	@mkdir -p $(HANDOFF_DIR)/budgets $(HANDOFF_WORK)/made
	@for file in $(HANDOFF_BUDGETS)/*; do \
		cmp -s $$file $(HANDOFF_DIR)/budgets/$${file##*/} || cp $$file $(HANDOFF_DIR)/budgets/; \
		printf '%s\t%s\t%s\n' "budgets/$${file##*/}" "flow/handoff.mk" "cp $$file" \
			> $(HANDOFF_WORK)/made/budgets__$${file##*/}.tsv; \
	done
	@missing=0; for file in $(HANDOFF_FLAT_FILES); do \
		if [ ! -s $(FLAT_DIR)/$$file ]; then echo "handoff: $(FLAT_DIR)/$$file is missing or empty"; missing=1; continue; fi; \
		mkdir -p $(HANDOFF_DIR)/flat/$$(dirname $$file); \
		cmp -s $(FLAT_DIR)/$$file $(HANDOFF_DIR)/flat/$$file || cp $(FLAT_DIR)/$$file $(HANDOFF_DIR)/flat/$$file; \
		printf '%s\t%s\t%s\n' "flat/$$file" "flow/handoff.mk" "cp $(FLAT_DIR)/$$file" \
			> $(HANDOFF_WORK)/made/flat__$$(echo $$file | sed 's|/|__|g').tsv; \
	done; [ $$missing -eq 0 ]
	@echo "handoff: budget sets and $(words $(HANDOFF_FLAT_FILES)) flat timing reports copied"

# Time each view as a black box again, with the slice views that the top was closed
# with beside the hand-off's, and check every view against the sign-off
define handoff_check_steps
$(foreach level,mdf_slice mdf_top,$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_black_box,$(level),$(corner),$(HANDOFF_DIR)/$(level)/$(level).$(corner).lib,$(HANDOFF_PORTS)/$(level).$(corner).tsv)))
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_black_box,mdf_slice,$(corner),$(HANDOFF_TOP_SLICE_VIEWS)/mdf_slice.$(corner).lib,$(HANDOFF_PORTS)/mdf_slice.flow.$(corner).tsv))
@python3 scripts/check_handoff.py check --handoff $(HANDOFF_DIR) --ports $(HANDOFF_PORTS) \
		--signoff $(HANDOFF_SIGNOFF) --budgets $(HANDOFF_BUDGETS) --top-slice-views $(HANDOFF_TOP_SLICE_VIEWS) \
		--top-def $(HANDOFF_TOP_LAYOUT)/final.def --flat-files $(HANDOFF_FLAT_FILES) \
		--report $(HANDOFF_DIR)/view_checks.rpt
$(call handoff_record,$(HANDOFF_DIR)/view_checks.rpt,scripts/check_handoff.py,make handoff-check)
endef

handoff-check: handoff-views
	$(handoff_check_steps)

# Make one port check of the top's slow view 3 ps better than its sign-off in a copy,
# time the copy as a black box, and see the Liberty check reject it
HANDOFF_PLANTED = $(HANDOFF_WORK)/planted
HANDOFF_PLANTED_PORT ?= scan_in[2] input min 3

handoff-check-liberty: handoff-views
	@mkdir -p $(HANDOFF_PLANTED)/mdf_top
	@python3 scripts/view_margin.py --liberty $(HANDOFF_TOP)/mdf_top.slow.lib --out $(HANDOFF_PLANTED)/mdf_top/mdf_top.slow.lib \
		--shift $(HANDOFF_PLANTED_PORT)
	$(call handoff_black_box,mdf_top,slow,$(HANDOFF_PLANTED)/mdf_top/mdf_top.slow.lib,$(HANDOFF_PLANTED)/mdf_top.slow.tsv)
	@if python3 scripts/check_handoff.py port-slack --label "planted mdf_top.slow.lib" --short SS \
		--table $(HANDOFF_PLANTED)/mdf_top.slow.tsv --reference $(HANDOFF_PORTS)/mdf_top.slow.reference.tsv \
		--signoff-timing $(HANDOFF_SIGNOFF)/mdf_top/timing/func/SS/sta.tsv; then \
		echo "handoff: the planted optimism passed"; exit 1; fi
	@echo "handoff: the planted optimism was rejected"

# Show two hand-off checks rejecting what they guard against: the slice's whole-level
# session at SS run in the layout tool's timer, which counts the outputs' budgets from
# another clock arrival than sign-off, and the slice's functional SDC written with the
# session's own pick of the reference register in place of sign-off's; then the
# corner comparison of the standalone SDC (handoff-bad-sdc)
HANDOFF_OTHER_TIMER = $(HANDOFF_WORK)/bad_inputs

handoff-bad-inputs: handoff-views
	@mkdir -p $(HANDOFF_OTHER_TIMER)
	$(call handoff_black_box,mdf_slice,slow,$(HANDOFF_SLICE)/mdf_slice.slow.lib,$(HANDOFF_PORTS)/mdf_slice.slow.tsv)
	@echo "handoff: mdf_slice slow session in the layout tool's timer (log in $(HANDOFF_OTHER_TIMER)/reference.log)"
	@HANDOFF_LEFS="$(handoff_lefs_mdf_slice)" HANDOFF_LIBS="$(call handoff_cells,slow) $(call handoff_parts_mdf_slice,slow)" \
		HANDOFF_NETLIST=$(HANDOFF_SLICE)/mdf_slice.v HANDOFF_DESIGN=mdf_slice \
		HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/mdf_slice/parasitics/SS.spef HANDOFF_SDC=constraints/mdf_slice.func.sdc \
		HANDOFF_SIGNOFF_TIMING=$(HANDOFF_SIGNOFF)/mdf_slice/timing/func/SS/sta.tsv \
		HANDOFF_OUT=$(HANDOFF_OTHER_TIMER)/mdf_slice.slow.reference.tsv \
		$(call layout_run,flow/handoff/reference.tcl,$(HANDOFF_OTHER_TIMER)/reference.log)
	@if python3 scripts/check_handoff.py port-slack --label "mdf_slice.slow.lib, layout tool's timer" --short SS \
		--table $(HANDOFF_PORTS)/mdf_slice.slow.tsv --reference $(HANDOFF_OTHER_TIMER)/mdf_slice.slow.reference.tsv \
		--signoff-timing $(HANDOFF_SIGNOFF)/mdf_slice/timing/func/SS/sta.tsv; then \
		echo "handoff: the layout tool's session passed"; exit 1; fi
	@echo "handoff: the layout tool's session was rejected"
	@echo "handoff: mdf_slice func SDC with the session's own reference register (log in $(HANDOFF_OTHER_TIMER)/sdc.log)"
	@HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF_SRAM_LEF)" HANDOFF_LIBS="$(HANDOFF_CELL_LIBS_SS) $(HANDOFF_SRAM_LIB)" \
		HANDOFF_NETLIST=$(HANDOFF_SLICE)/mdf_slice.v HANDOFF_DESIGN=mdf_slice \
		HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/mdf_slice/parasitics/SS.spef \
		HANDOFF_SDC=constraints/mdf_slice.func.sdc HANDOFF_OWN_REFERENCE=1 HANDOFF_OUT=$(HANDOFF_OTHER_TIMER)/mdf_slice.func.sdc \
		$(call layout_run,flow/handoff/sdc.tcl,$(HANDOFF_OTHER_TIMER)/sdc.log)
	@grep -h "^sdc: budgets" $(HANDOFF_OTHER_TIMER)/sdc.log
	@if python3 scripts/check_handoff.py sdc --sdc $(HANDOFF_OTHER_TIMER)/mdf_slice.func.sdc --label mdf_slice.func.sdc \
		--signoff-timing $(HANDOFF_SIGNOFF)/mdf_slice/timing/func/SS/sta.tsv; then \
		echo "handoff: the SDC with the session's own reference passed"; exit 1; fi
	@echo "handoff: the SDC with the session's own reference was rejected"
	@$(MAKE) --no-print-directory handoff-bad-sdc

# Clock the slice SDC's register 3 ps later in a copy of sign-off's TT record, and
# see the corner comparison reject the SDC that it passes on the record itself.
# This needs only the hand-off's SDC and sign-off's record, not the whole hand-off.
HANDOFF_BAD_SDC = $(HANDOFF_WORK)/bad_sdc
HANDOFF_BAD_SDC_PS ?= 3
HANDOFF_BAD_SDC_RECORD = $(HANDOFF_SIGNOFF)/mdf_slice/timing/func/TT/sta.tsv

handoff-bad-sdc:
	@mkdir -p $(HANDOFF_BAD_SDC)
	@echo "handoff: mdf_slice.func.sdc against sign-off's TT record"
	@python3 scripts/check_handoff.py sdc-corner --sdc $(HANDOFF_SLICE)/mdf_slice.func.sdc --label mdf_slice.func.sdc \
		--corner TT --signoff-timing $(HANDOFF_BAD_SDC_RECORD)
	@python3 scripts/check_handoff.py timing-plant --timing $(HANDOFF_BAD_SDC_RECORD) \
		--sdc $(HANDOFF_SLICE)/mdf_slice.func.sdc --shift $(HANDOFF_BAD_SDC_PS) --out $(HANDOFF_BAD_SDC)/sta.TT.tsv
	@if python3 scripts/check_handoff.py sdc-corner --sdc $(HANDOFF_SLICE)/mdf_slice.func.sdc --label mdf_slice.func.sdc \
		--corner TT --signoff-timing $(HANDOFF_BAD_SDC)/sta.TT.tsv; then \
		echo "handoff: the SDC passed with its register moved"; exit 1; fi
	@echo "handoff: the SDC was rejected with its register moved"

# Write the integration notes' hand-off figures from a finished hand-off. It depends on
# nothing, so that it never rebuilds the views: run it after make handoff.
HANDOFF_FIGURES ?= doc/handoff_figures.rst

handoff-figures:
	@python3 scripts/handoff_figures.py --handoff $(HANDOFF_DIR) --out $(HANDOFF_FIGURES)

FORCE:
