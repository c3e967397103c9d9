# -----------------------------------------------------------------------------
# tools.mk : tool commands, options and thread counts
# -----------------------------------------------------------------------------

# Threads for every tool run
THREADS          := 4

# Synthesis
SYNTH_EXE        := gatesyn
SYNTH_TCL        := $(TOOLS_DIR)/synth_block.tcl
SYNTH_VERSION    := $(SYNTH_EXE) --version

# Place and route, run as the OpenROAD executable of the flow
PNR_EXE          := $(or $(shell command -v laypnr),/usr/local/bin/laypnr)
PNR_ARGS         := -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION      := $(PNR_EXE) -version

# Equivalence
EQCHECK_EXE      := eqcheck
EQCHECK_JOB      := $(TOOLS_DIR)/eqcheck_block.yaml
EQCHECK_VERSION  := $(EQCHECK_EXE) --version

# Simulation
SIM_EXE          := poppy
SIM_BUILD        := $(SIM_EXE) verilate
SIM_VERSION      := $(SIM_EXE) --version

# Messages that fail a build. Synthesis: a constraint that could not be read
# or matched nothing. Router sessions: the same, unconstrained endpoints, ports
# without a delay, and every error, the checks' own included.
SYNTH_FAIL_PATTERNS := SDC-002
PNR_FAIL_PATTERNS   := not found\.|does nothing|unconstrained endpoint|missing set_(input|output)_delay|^Error:|\[ERROR
