# Layout with laypnr, pictures with OpenROAD's viewer

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= $(THREADS)
LAYOUT_CPUS ?= $(CPUS)
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
export PLATFORM_DIR LAYOUT_THREADS LAYOUT_HOOKS

# Run one layout script with its log, on a fixed number of threads
define layout_run
$(call cpu_pin,$(LAYOUT_CPUS)) laypnr -exit -no_splash -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 \
	|| { tail -n 30 $(2); exit 1; }
endef

# Draw a layout picture from a script that reads the DEF
define layout_picture
QT_QPA_PLATFORM=offscreen $(call cpu_pin,$(LAYOUT_CPUS)) openroad -no_splash -threads $(LAYOUT_THREADS) \
	-exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef
