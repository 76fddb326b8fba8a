# Tool commands for the build, one include a tool family
-include tools/sim.mk
-include tools/synth.mk
-include tools/layout.mk
-include tools/equiv.mk
