# Tool fragments: synthesis, place and route, and the simulations of the project's own checks

include tools/synth.mk
include tools/pnr.mk
-include tools/pnr_back.mk
include tools/checks_sim.mk
include tools/eco.mk
-include tools/eco_pnr.mk
