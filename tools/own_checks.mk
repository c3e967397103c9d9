# -----------------------------------------------------------------------------
# own_checks.mk : simulator commands of the project's own checks
# -----------------------------------------------------------------------------
# Each command takes the testbench's top module next, then the files.

# RTL from an all-X start, in four states
OWN_SIM_RTL  := $(SIM_EXE) sim --threads $(THREADS) --seed 1 --top

# Netlists with the kit's cell models, their specify blocks off
OWN_SIM_GATE := $(SIM_EXE) sim --threads $(THREADS) -nospecify --seed 1 --top
