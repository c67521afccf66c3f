# SIMULATION
SIM_THREADS ?= 2
SIM_SEED ?= 1

# Netlists run without delays, so specify paths and timing checks are switched off
SIM_GATE_OPTIONS := -nospecify

# $(call simulate,TOP,FILES,LOG,OPTIONS)
# Files without a time unit get picoseconds. The exit status is the simulator's.
define simulate
$(SIM) sim --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--timescale 1ps/1ps $(4) $(2) > $(3) 2>&1
endef
