# =============================================================================
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# =============================================================================

# Simulator (four-state, also builds Verilator-style models)
SIM_RUN      = poppy sim
SIM_THREADS ?= 1

# Synthesis
SYNTH_RUN    = gatesyn

# Place and route (OpenROAD command language)
PNR_RUN      = laypnr -exit -no_init
PNR_THREADS ?= 8

# Equivalence
EQUIV_RUN    = eqcheck

# Random start state of one module: $(call SIM_RANDOM_START,SEED,MODULE)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
