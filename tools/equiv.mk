# Equivalence check with eqcheck

EQUIV_BUDGET ?= 1800
EQUIV_GOLDEN_X ?= free
EQUIV_IGNORED ?= TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL
EQUIV_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

equiv_comma = ,
equiv_space = $(equiv_empty) $(equiv_empty)
equiv_quoted = $(subst $(equiv_space),$(equiv_comma) ,$(foreach word,$(1),'$(word)'))

# Prove a netlist equal to the RTL, with some outputs dropped and some inputs held
define check_equivalence
@rm -rf $(EQUIV_DIR)
@mkdir -p $(EQUIV_DIR)/in
@echo "equivalence: $(EQUIV_NETLIST) against the RTL of $(EQUIV_TOP) on $(THREADS) threads, log in $(EQUIV_DIR)"
@$(call cpu_pin,$(CPUS)) gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	$(addprefix -G ,$(EQUIV_PARAMETERS)) $(addprefix --remove-port ,$(EQUIV_DROPPED)) \
	--threads $(THREADS) --findings $(EQUIV_DIR)/in/reference.findings \
	-o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	|| { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
@grep -E "^(x|z|undriven|full_case|parallel_case|latch) " $(EQUIV_DIR)/in/reference.findings \
	| sed 's/^/equivalence: the RTL has /' || true
@tclsh tools/drop_ports.tcl $(EQUIV_NETLIST) $(EQUIV_TOP) $(EQUIV_DIR)/in/netlist.v $(EQUIV_DROPPED)
@if [ -d "$(EQUIV_SYNTH)/stages" ]; then cp -r $(EQUIV_SYNTH)/stages $(EQUIV_DIR)/in/hints; fi
@sed -e "s|@TOP@|$(EQUIV_TOP)|" \
	-e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBERTY))|" \
	-e "s|@IGNORED@|$(call equiv_quoted,$(EQUIV_IGNORED))|" \
	-e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
	-e "s|@CONSTANTS@|$(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(EQUIV_CONSTANTS)))|" \
	-e "s|@HINTS@|$(if $(wildcard $(EQUIV_SYNTH)/stages),'in/hints')|" \
	-e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
@cd $$(realpath $(EQUIV_DIR)) && timeout $$(( $(EQUIV_BUDGET) + 300 )) \
	$(call cpu_pin,$(CPUS)) eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h "Verdict" run.log || tail -n 20 run.log; \
	echo "equivalence: eqcheck exit $$status"; exit $$status
endef
