# Rules that run the synthesis, layout, simulation and equivalence tools

include tools/synth.mk
include tools/layout.mk
include tools/gates.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/checks.mk
-include tools/rc.mk
-include tools/margins.mk
-include tools/eco.mk
