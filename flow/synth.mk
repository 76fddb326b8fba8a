# Synthesis of the slice and the top

# $(call content_key,FILES,TEXT) writes the target afresh only when the content
# of FILES and TEXT changes, so that what depends on it reruns on content, not dates
define content_key
@mkdir -p $(@D)
@{ cat $(1) && echo "$(2)"; } > $@.text
@sha256sum < $@.text > $@.new && rm $@.text
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key: $@ changed"; fi
endef

# The RTL's own PREFETCH_DEPTH holds unless one is given, as in sizing runs
PREFETCH_DEPTH ?=
SLICE_SYNTH ?= $(BUILD)/mdf_slice/synth
TOP_SYNTH ?= $(BUILD)/mdf_top/synth

COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/mdf_slice.sv

.PHONY: slice-synth top-synth FORCE
slice-synth: $(SLICE_SYNTH)/mdf_slice.v
top-synth: $(TOP_SYNTH)/mdf_top.v

# Key each run by the content of its sources, constraints, script and parameters
$(SLICE_SYNTH)/mdf_slice.key: FORCE
	$(call content_key,$(SLICE_RTL) constraints/mdf_slice.func.sdc $(SYNTH_SCRIPT),$(PREFETCH_DEPTH))
$(TOP_SYNTH)/mdf_top.key: FORCE
	$(call content_key,$(TOP_RTL) constraints/mdf_top.func.sdc $(SYNTH_SCRIPT),)

# Slice
$(SLICE_SYNTH)/mdf_slice.v: SYNTH_TOP = mdf_slice
$(SLICE_SYNTH)/mdf_slice.v: SYNTH_RTL = $(SLICE_RTL)
$(SLICE_SYNTH)/mdf_slice.v: SYNTH_SDC = constraints/mdf_slice.func.sdc
$(SLICE_SYNTH)/mdf_slice.v: SYNTH_PARAMETERS = $(if $(PREFETCH_DEPTH),PREFETCH_DEPTH=$(PREFETCH_DEPTH))
$(SLICE_SYNTH)/mdf_slice.v: SYNTH_BLACKBOXES =
$(SLICE_SYNTH)/mdf_slice.v: $(SLICE_SYNTH)/mdf_slice.key
	$(synthesize)

# Top with the slice as a black box, until the slice's layout gives its timing view
$(TOP_SYNTH)/mdf_top.v: SYNTH_TOP = mdf_top
$(TOP_SYNTH)/mdf_top.v: SYNTH_RTL = $(TOP_RTL)
$(TOP_SYNTH)/mdf_top.v: SYNTH_SDC = constraints/mdf_top.func.sdc
$(TOP_SYNTH)/mdf_top.v: SYNTH_PARAMETERS =
$(TOP_SYNTH)/mdf_top.v: SYNTH_BLACKBOXES = mdf_slice
$(TOP_SYNTH)/mdf_top.v: $(TOP_SYNTH)/mdf_top.key
	$(synthesize)

# Equivalence of a slice netlist with the RTL, by default the synthesized one.
# A netlist with stitched scan chains is compared in functional mode, with
# scan_en held at 0 and scan_out, which the RTL drives low, left out.
SLICE_EQUIV_NETLIST ?= $(SLICE_SYNTH)/mdf_slice.v

.PHONY: slice-equiv
slice-equiv: EQUIV_TOP = mdf_slice
slice-equiv: EQUIV_RTL = $(SLICE_RTL)
slice-equiv: EQUIV_PARAMETERS = $(if $(PREFETCH_DEPTH),PREFETCH_DEPTH=$(PREFETCH_DEPTH))
slice-equiv: EQUIV_NETLIST = $(SLICE_EQUIV_NETLIST)
slice-equiv: EQUIV_SYNTH = $(SLICE_SYNTH)
slice-equiv: EQUIV_DROPPED = scan_out
slice-equiv: EQUIV_CONSTANTS = scan_en=0
slice-equiv: EQUIV_DIR = $(BUILD)/equiv/mdf_slice
slice-equiv: $(SLICE_EQUIV_NETLIST)
	$(check_equivalence)
