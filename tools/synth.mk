# Synthesis with gatesyn

SYNTH_SCRIPT = tools/synth.tcl

# Run the synthesis script on one level and print its cell count
define synthesize
@mkdir -p $(@D)
@echo "synthesis: $(SYNTH_TOP) on $(THREADS) threads, log in $(@D)/synth.log"
@SYNTH_SOURCES="$(SYNTH_RTL)" SYNTH_SDC="$(SYNTH_SDC)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	THREADS=$(THREADS) $(call cpu_pin,$(CPUS)) gatesyn --run-record $(@D)/synth.run.json \
	$(SYNTH_SCRIPT) $(SYNTH_TOP) $(@D) > $(@D)/synth.log 2>&1 \
	|| { tail -n 30 $(@D)/synth.log; exit 1; }
@grep -h "^synthesis:" $(@D)/synth.log
@cat $(@D)/counts.rpt
endef
