# -----------------------------------------------------------------------------
# eco.mk : patched sources and build of change order 1
# -----------------------------------------------------------------------------
# The released RTL and testbench stay as they are. The change's patches are
# applied to a copy under build/, which the ECO's synthesis, simulation and
# sign-off read.
ECO_DIR      := $(PROJECT_DIR)/eco
ECO1_DIR     := $(BUILD_DIR)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(ECO_DIR)/eco1_rtl.patch $(wildcard $(ECO_DIR)/eco1_tb.patch)
ECO1_COPIED  := $(shell find $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/tests/cases -type f 2>/dev/null | sort)

.PHONY: eco1-src eco1-sim

# =============================================================================
# Patched copy
# =============================================================================
$(ECO1_DIR)/stamps/src: FORCE
	$(call input_stamp,$@,$(ECO1_COPIED) $(ECO1_PATCHES))

$(ECO1_SRC)/.applied: $(ECO1_DIR)/stamps/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(ECO1_SRC)/
	cp -r $(PROJECT_DIR)/tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

eco1-src: $(ECO1_SRC)/.applied

# =============================================================================
# Testbenches on the patched RTL
# =============================================================================
eco1-sim: eco1-src
	cd $(ECO1_SRC) && SIM_BUILD="$(SIM_BUILD)" TB_BUILD=$(ECO1_DIR)/tb bash tb/run.sh cluster
