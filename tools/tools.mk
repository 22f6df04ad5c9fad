# Command lines of the team's tools; the Makefile names only these variables.

THREADS = 8

# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version

# place and route, and its database as DEF for the open tools and sign-off
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
LAYOUT_VERSION = laypnr --version
# the layout tool's own steps, sourced by the flow's stages by name
export LAYOUT_HOOKS = tools/hooks

# simulation
SIMULATE = poppy sim
SIMULATION_VERSION = poppy --version

# equivalence
EQUIVALENCE = eqcheck --config
EQUIVALENCE_VERSION = eqcheck --version

# synthesis summary: cells, registers and the estimated clock, from the synthesis log
synthesis_summary = grep -h "FLOW-040" $(1) || true
