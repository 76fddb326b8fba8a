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

# The ASAP7 platform has one set of extraction rules, so both RC corners read it
HANDOFF_RULES_max ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RULES_min ?= $(PLATFORM_DIR)/rcx_patterns.rules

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

HANDOFF_SLICE_VIEWS = $(addprefix $(HANDOFF_SLICE)/mdf_slice,.odb .gds .lef .v .rc_max.spef .rc_min.spef \
	$(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_TOP)/mdf_top,.odb .gds .lef .v .rc_max.spef .rc_min.spef \
	$(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

.PHONY: handoff handoff-views handoff-copies handoff-check handoff-check-liberty FORCE

handoff: handoff-views handoff-copies
	$(handoff_check_steps)
	@python3 scripts/check_handoff.py manifest --handoff $(HANDOFF_DIR) --records $(HANDOFF_WORK)/made \
		--out $(HANDOFF_DIR)/manifest.tsv
	@echo "handoff: done in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP)/mdf_top.pins.csv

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

# Parasitics of each final database, one session for each RC corner
$(HANDOFF_SLICE)/mdf_slice.rc_%.spef: $(HANDOFF_SLICE)/mdf_slice.odb flow/handoff/spef.tcl
	@mkdir -p $(HANDOFF_SLICE_WORK)
	@echo "handoff: slice SPEF at $* RC (log in $(HANDOFF_SLICE_WORK)/spef.$*.log)"
	@HANDOFF_DB=$< HANDOFF_RULES=$(HANDOFF_RULES_$*) HANDOFF_OUT=$@.part \
		$(call layout_run,flow/handoff/spef.tcl,$(HANDOFF_SLICE_WORK)/spef.$*.log)
	@mv $@.part $@
	$(call handoff_record,$@,flow/handoff/spef.tcl,HANDOFF_DB=$(notdir $<) HANDOFF_RULES=$(HANDOFF_RULES_$*) layout_run flow/handoff/spef.tcl)

$(HANDOFF_TOP)/mdf_top.rc_%.spef: $(HANDOFF_TOP)/mdf_top.odb flow/handoff/spef.tcl
	@mkdir -p $(HANDOFF_TOP_WORK)
	@echo "handoff: top SPEF at $* RC (log in $(HANDOFF_TOP_WORK)/spef.$*.log)"
	@HANDOFF_DB=$< HANDOFF_RULES=$(HANDOFF_RULES_$*) HANDOFF_OUT=$@.part \
		$(call layout_run,flow/handoff/spef.tcl,$(HANDOFF_TOP_WORK)/spef.$*.log)
	@mv $@.part $@
	$(call handoff_record,$@,flow/handoff/spef.tcl,HANDOFF_DB=$(notdir $<) HANDOFF_RULES=$(HANDOFF_RULES_$*) layout_run flow/handoff/spef.tcl)

# Slice Liberty, one session for each corner, with the LEF abstract from the slow one
HANDOFF_SLICE_SDC ?= constraints/mdf_slice.func.sdc
HANDOFF_SLICE_FLOW = flow/handoff/slice_views.tcl flow/slice/load.tcl flow/slice/settings.tcl $(LAYOUT_HOOKS)

$(HANDOFF_SLICE)/mdf_slice.%.lib: $(HANDOFF_SLICE)/mdf_slice.odb $(HANDOFF_SLICE_FLOW) $(HANDOFF_SLICE_SDC)
	@mkdir -p $(HANDOFF_SLICE_WORK)
	@ln -sf $(abspath $<) $(HANDOFF_SLICE_WORK)/9_finish.odb
	@rm -f $(HANDOFF_SLICE_WORK)/mdf_slice.$*.lib
	@echo "handoff: slice $* views (log in $(HANDOFF_SLICE_WORK)/views.$*.log)"
	@SLICE_BUILD=$(HANDOFF_SLICE_WORK) SLICE_SDC=$(HANDOFF_SLICE_SDC) SLICE_CORNER=$* \
		$(call layout_run,flow/handoff/slice_views.tcl,$(HANDOFF_SLICE_WORK)/views.$*.log)
	@grep -h "^Clock:" $(HANDOFF_SLICE_WORK)/views.$*.log
	@cp $(HANDOFF_SLICE_WORK)/mdf_slice.$*.lib $@
	$(call handoff_record,$@,flow/handoff/slice_views.tcl,SLICE_CORNER=$* SLICE_SDC=$(HANDOFF_SLICE_SDC) layout_run flow/handoff/slice_views.tcl)

$(HANDOFF_SLICE)/mdf_slice.lef: $(HANDOFF_SLICE)/mdf_slice.slow.lib
	@cp $(HANDOFF_SLICE_WORK)/mdf_slice.lef $@
	$(call handoff_record,$@,flow/handoff/slice_views.tcl,SLICE_CORNER=slow SLICE_SDC=$(HANDOFF_SLICE_SDC) layout_run flow/handoff/slice_views.tcl)

# Top Liberty, each corner timed with the slice Liberty and the sign-off's parasitics of
# the same corner. The parasitics are no prerequisite when missing, so that make never
# reruns the sign-off, and the rule fails on them instead.
HANDOFF_TOP_SDC ?= constraints/mdf_top.func.sdc
HANDOFF_TOP_FLOW = flow/top/13_views.tcl flow/top/load.tcl flow/top/settings.tcl $(LAYOUT_HOOKS)
HANDOFF_SLICE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/mdf_slice.$(corner).lib)
HANDOFF_TOP_SPEF_slow ?= $(HANDOFF_SIGNOFF)/mdf_top/parasitics/SS.spef
HANDOFF_TOP_SPEF_typical ?= $(HANDOFF_SIGNOFF)/mdf_top/parasitics/TT.spef
HANDOFF_TOP_SPEF_fast ?= $(HANDOFF_SIGNOFF)/mdf_top/parasitics/FF.spef
HANDOFF_TOP_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SPEF_$(corner)))

$(HANDOFF_TOP)/mdf_top.%.lib: $(HANDOFF_TOP)/mdf_top.odb $(HANDOFF_TOP_FLOW) $(HANDOFF_TOP_SDC) \
		$(HANDOFF_SLICE_LIBS) $(HANDOFF_SLICE)/mdf_slice.lef $(wildcard $(HANDOFF_TOP_SPEFS))
	@[ -s "$(HANDOFF_TOP_SPEF_$*)" ] || { echo "handoff: top $* parasitics $(HANDOFF_TOP_SPEF_$*) are missing or empty"; exit 1; }
	@mkdir -p $(HANDOFF_TOP_WORK)
	@ln -sf $(abspath $<) $(HANDOFF_TOP_WORK)/12_finish.odb
	@rm -f $(HANDOFF_TOP_WORK)/mdf_top.$*.lib
	@echo "handoff: top $* views on $(HANDOFF_TOP_SPEF_$*) (log in $(HANDOFF_TOP_WORK)/13_views.$*.log)"
	@TOP_BUILD=$(HANDOFF_TOP_WORK) TOP_CORNER=$* TOP_NETLIST=$(HANDOFF_TOP_LAYOUT)/final.v TOP_FUNC_SDC=$(HANDOFF_TOP_SDC) \
		TOP_SPEF=$(HANDOFF_TOP_SPEF_$*) \
		SLICE_LEF=$(HANDOFF_SLICE)/mdf_slice.lef SLICE_LIBS_SLOW=$(HANDOFF_SLICE)/mdf_slice.slow.lib \
		SLICE_LIBS_TYPICAL=$(HANDOFF_SLICE)/mdf_slice.typical.lib SLICE_LIBS_FAST=$(HANDOFF_SLICE)/mdf_slice.fast.lib \
		$(call layout_run,flow/top/13_views.tcl,$(HANDOFF_TOP_WORK)/13_views.$*.log)
	@cp $(HANDOFF_TOP_WORK)/mdf_top.$*.lib $@
	$(call handoff_record,$@,flow/top/13_views.tcl,TOP_CORNER=$* TOP_FUNC_SDC=$(HANDOFF_TOP_SDC) TOP_SPEF=$(HANDOFF_TOP_SPEF_$*) layout_run flow/top/13_views.tcl with mdf_slice/mdf_slice.$*.lib)

$(HANDOFF_TOP)/mdf_top.lef: $(HANDOFF_TOP)/mdf_top.slow.lib
	@cp $(HANDOFF_TOP_WORK)/mdf_top.lef $@
	$(call handoff_record,$@,flow/top/13_views.tcl,TOP_CORNER=slow TOP_FUNC_SDC=$(HANDOFF_TOP_SDC) TOP_SPEF=$(HANDOFF_TOP_SPEF_slow) layout_run flow/top/13_views.tcl)

# Standalone SDC of each mode, on the final netlist and the sign-off's SS parasitics
$(HANDOFF_SLICE)/mdf_slice.%.sdc: $(HANDOFF_SLICE)/mdf_slice.v constraints/mdf_slice.%.sdc flow/handoff/sdc.tcl
	@echo "handoff: slice $* SDC (log in $(HANDOFF_SLICE_WORK)/sdc.$*.log)"
	@mkdir -p $(HANDOFF_SLICE_WORK)
	@HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF_SRAM_LEF)" HANDOFF_LIBS="$(HANDOFF_CELL_LIBS_SS) $(HANDOFF_SRAM_LIB)" \
		HANDOFF_NETLIST=$< HANDOFF_DESIGN=mdf_slice HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/mdf_slice/parasitics/SS.spef \
		HANDOFF_SDC=constraints/mdf_slice.$*.sdc HANDOFF_OUT=$@ \
		$(call layout_run,flow/handoff/sdc.tcl,$(HANDOFF_SLICE_WORK)/sdc.$*.log)
	$(call handoff_record,$@,flow/handoff/sdc.tcl,HANDOFF_SDC=constraints/mdf_slice.$*.sdc HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/mdf_slice/parasitics/SS.spef layout_run flow/handoff/sdc.tcl)

$(HANDOFF_TOP)/mdf_top.%.sdc: $(HANDOFF_TOP)/mdf_top.v constraints/mdf_top.%.sdc flow/handoff/sdc.tcl \
		$(HANDOFF_SLICE)/mdf_slice.slow.lib $(HANDOFF_SLICE)/mdf_slice.lef
	@echo "handoff: top $* SDC (log in $(HANDOFF_TOP_WORK)/sdc.$*.log)"
	@mkdir -p $(HANDOFF_TOP_WORK)
	@HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF_SLICE)/mdf_slice.lef" \
		HANDOFF_LIBS="$(HANDOFF_CELL_LIBS_SS) $(HANDOFF_SLICE)/mdf_slice.slow.lib" \
		HANDOFF_NETLIST=$< HANDOFF_DESIGN=mdf_top HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/mdf_top/parasitics/SS.spef \
		HANDOFF_SDC=constraints/mdf_top.$*.sdc HANDOFF_OUT=$@ \
		$(call layout_run,flow/handoff/sdc.tcl,$(HANDOFF_TOP_WORK)/sdc.$*.log)
	$(call handoff_record,$@,flow/handoff/sdc.tcl,HANDOFF_SDC=constraints/mdf_top.$*.sdc HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/mdf_top/parasitics/SS.spef layout_run flow/handoff/sdc.tcl)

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

# Time each Liberty view as a black box with its level's own constraints, and measure
# the clock at the register that sign-off counted the budgets from. Then check every
# view against the sign-off and the views that the top was signed off with.
HANDOFF_PORTS = $(HANDOFF_WORK)/ports

define handoff_check_steps
@mkdir -p $(HANDOFF_PORTS)
@for level in mdf_slice mdf_top; do \
		[ -s $(HANDOFF_DIR)/$$level/$$level.v ] || continue; \
		python3 scripts/check_handoff.py wrapper --netlist $(HANDOFF_DIR)/$$level/$$level.v --module $$level \
			--out $(HANDOFF_PORTS)/$$level.wrapper.v || continue; \
		for corner in $(HANDOFF_CORNERS); do \
			case $$corner in slow) short=SS;; typical) short=TT;; fast) short=FF;; esac; \
			liberty=$(HANDOFF_DIR)/$$level/$$level.$$corner.lib; \
			[ -s $$liberty ] || continue; \
			cells="$$(echo $(HANDOFF_CELL_LIBS_SS) | sed s/_SS_/_$${short}_/g)"; \
			case $$level in \
				mdf_slice) lefs="$(HANDOFF_CELL_LEFS) $(HANDOFF_SRAM_LEF)"; parts="$(HANDOFF_SRAM_LIB)";; \
				mdf_top) lefs="$(HANDOFF_CELL_LEFS) $(HANDOFF_SLICE)/mdf_slice.lef"; \
					parts=$(HANDOFF_SLICE)/mdf_slice.$$corner.lib;; \
			esac; \
			rm -f $(HANDOFF_PORTS)/$$level.$$corner.tsv $(HANDOFF_PORTS)/$$level.$$corner.reference.tsv; \
			log=$(HANDOFF_PORTS)/$$level.$$corner.reference.log; \
			echo "handoff: $$level $$corner budget reference on the sign-off's parasitics (log in $$log)"; \
			( HANDOFF_LEFS="$$lefs" HANDOFF_LIBS="$$cells $$parts" HANDOFF_NETLIST=$(HANDOFF_DIR)/$$level/$$level.v \
			  HANDOFF_DESIGN=$$level HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$$level/parasitics/$$short.spef \
			  HANDOFF_SDC=constraints/$$level.func.sdc \
			  HANDOFF_SIGNOFF_TIMING=$(HANDOFF_SIGNOFF)/$$level/timing/func/$$short/sta.tsv \
			  HANDOFF_OUT=$(HANDOFF_PORTS)/$$level.$$corner.reference.tsv \
			  $(call layout_run,flow/handoff/reference.tcl,$$log) ) || true; \
			log=$(HANDOFF_PORTS)/$$level.$$corner.log; \
			echo "handoff: $$level $$corner Liberty as a black box (log in $$log)"; \
			( HANDOFF_LIBS="$$cells $(HANDOFF_SRAM_LIB) $$liberty" \
			  HANDOFF_WRAPPER=$(HANDOFF_PORTS)/$$level.wrapper.v HANDOFF_WRAPPER_TOP=$${level}_view_check \
			  HANDOFF_SDC=constraints/$$level.func.sdc \
			  HANDOFF_OUT=$(HANDOFF_PORTS)/$$level.$$corner.tsv \
			  $(call layout_run,flow/handoff/port_timing.tcl,$$log) ) || true; \
		done; \
	done
@python3 scripts/check_handoff.py check --handoff $(HANDOFF_DIR) --ports $(HANDOFF_PORTS) \
		--signoff $(HANDOFF_SIGNOFF) --budgets $(HANDOFF_BUDGETS) --top-slice-views $(HANDOFF_TOP_LAYOUT)/slice \
		--top-def $(HANDOFF_TOP_LAYOUT)/final.def --flat-files $(HANDOFF_FLAT_FILES) \
		--report $(HANDOFF_DIR)/view_checks.rpt
$(call handoff_record,$(HANDOFF_DIR)/view_checks.rpt,scripts/check_handoff.py,make handoff-check)
endef

handoff-check:
	$(handoff_check_steps)

# Move one value of a slice arc by 3 ps in a copy of the slow view, which the Liberty check
# must reject, then compare the real views. The arc's table differs in shape between the two
# writes, so a shape change alone must pass.
HANDOFF_PLANTED = $(HANDOFF_WORK)/planted
HANDOFF_PLANTED_ARC ?= --pin 'cl_tdata[119]' --table cell_rise --shift 3

handoff-check-liberty:
	@mkdir -p $(HANDOFF_PLANTED)
	@python3 scripts/check_handoff.py liberty-plant --liberty $(HANDOFF_SLICE)/mdf_slice.slow.lib $(HANDOFF_PLANTED_ARC) \
		--out $(HANDOFF_PLANTED)/mdf_slice.slow.lib
	@if python3 scripts/check_handoff.py liberty-diff --old $(HANDOFF_TOP_LAYOUT)/slice/mdf_slice.slow.lib \
		--new $(HANDOFF_PLANTED)/mdf_slice.slow.lib; then echo "handoff: the planted move passed"; exit 1; fi
	@python3 scripts/check_handoff.py liberty-diff \
		--old $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_LAYOUT)/slice/mdf_slice.$(corner).lib) \
		--new $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/mdf_slice.$(corner).lib)

FORCE:
