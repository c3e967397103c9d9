# -----------------------------------------------------------------------------
# records.mk : run record tables of a signed-off layout
# -----------------------------------------------------------------------------
# Included after own.mk, which gives SIGNOFF_OUT and the simulator commands.
# RECORDS_TOP_RUN and RECORDS_LANE_RUN name the runs in the records' titles
# and file names.

ifndef OWN_SIM_RTL
include $(TOOLS_DIR)/own_checks.mk
endif

RECORDS_DIR          := $(PROJECT_DIR)/scripts/records
RECORDS_WORK         ?= $(BUILD_DIR)/records
RECORDS_TOP_ODB      ?= $(CLUSTER_DIR)/6_final.odb
RECORDS_TOP_SIGNOFF  ?= $(BUILD_DIR)/signoff/smem_cluster
RECORDS_LANE_SIGNOFF ?= $(BUILD_DIR)/signoff/smem_lane
RECORDS_BUILD        ?= $(BUILD_DIR)
RECORDS_TOP_RUN      ?=
RECORDS_LANE_RUN     ?=

# An earlier sign-off folder of the top, to list the paths that moved since
RECORDS_BEFORE       ?=
RECORDS_BEFORE_RUN   ?= the earlier run

# The paths are timed again in the sign-off's own timer, on the run's database.
# The router's timer takes the inputs of a gate that carry one signal as
# switching together, which gave an output hold path of top-signoff-2 4.75 ps
# less slack than the sign-off.
RECORDS_TIMER_EXE ?= openroad

RECORDS_PY    = cd $(PROJECT_DIR) && $(PYTHON) $(RECORDS_DIR)/records.py
RECORDS_TIMER = --timer "$(RECORDS_TIMER_EXE) -no_init -no_splash -threads $(THREADS) -exit" --build $(RECORDS_BUILD)

.PHONY: records records-cells records-exceptions records-paths records-effects records-inputs records-selftest

records: records-cells records-exceptions records-paths records-effects records-inputs

# The run names become file names under runs/, so they must be given.
records-cells records-exceptions records-paths records-effects records-inputs: records-named

.PHONY: records-named
records-named:
	@test -n "$(RECORDS_TOP_RUN)" -a -n "$(RECORDS_LANE_RUN)" || \
	  { echo "records: give RECORDS_TOP_RUN and RECORDS_LANE_RUN, the runs' names"; exit 1; }

# =============================================================================
# Cells of the top by class
# =============================================================================
records-cells:
	@mkdir -p $(RECORDS_WORK)
	RECORDS_ODB=$(RECORDS_TOP_ODB) RECORDS_OUT=$(RECORDS_WORK)/cells-$(RECORDS_TOP_RUN).tsv \
	  $(PNR_EXE) $(PNR_ARGS) $(RECORDS_DIR)/cell_classes.tcl > $(RECORDS_WORK)/cells.log 2>&1 || \
	  { tail -5 $(RECORDS_WORK)/cells.log; exit 1; }
	$(RECORDS_PY) cells --tsv $(RECORDS_WORK)/cells-$(RECORDS_TOP_RUN).tsv \
	  --report $(RECORDS_TOP_SIGNOFF)/report.json --run $(RECORDS_TOP_RUN) \
	  --command "make records-cells RECORDS_TOP_RUN=$(RECORDS_TOP_RUN)" \
	  --out runs/smem_cluster/cells-$(RECORDS_TOP_RUN).rst

# =============================================================================
# Exceptions of both levels, and those inside one clock timed without them
# =============================================================================
records-exceptions:
	$(RECORDS_PY) exceptions --signoff $(RECORDS_TOP_SIGNOFF) --run $(RECORDS_TOP_RUN) \
	  --command "make records-exceptions RECORDS_TOP_RUN=$(RECORDS_TOP_RUN)" --work $(RECORDS_WORK)/exceptions --out runs/smem_cluster/exceptions-$(RECORDS_TOP_RUN).rst
	$(RECORDS_PY) exceptions --signoff $(RECORDS_LANE_SIGNOFF) --run $(RECORDS_LANE_RUN) --level Lane \
	  --command "make records-exceptions RECORDS_LANE_RUN=$(RECORDS_LANE_RUN)" --work $(RECORDS_WORK)/exceptions --out runs/smem_lane/exceptions-$(RECORDS_LANE_RUN).rst

records-effects:
	$(RECORDS_PY) effects --signoff $(RECORDS_TOP_SIGNOFF) --run $(RECORDS_TOP_RUN) $(RECORDS_TIMER) \
	  --command "make records-effects RECORDS_TOP_RUN=$(RECORDS_TOP_RUN)" --work $(RECORDS_WORK)/effects --out runs/smem_cluster/exceptions-timed-$(RECORDS_TOP_RUN).rst

# =============================================================================
# Worst paths of both levels
# =============================================================================
records-paths:
	$(RECORDS_PY) paths --signoff $(RECORDS_TOP_SIGNOFF) --run $(RECORDS_TOP_RUN) $(RECORDS_TIMER) \
	  --command "make records-paths RECORDS_TOP_RUN=$(RECORDS_TOP_RUN)" $(if $(RECORDS_BEFORE),--before $(RECORDS_BEFORE) --before-run "$(RECORDS_BEFORE_RUN)") \
	  --work $(RECORDS_WORK)/paths --out runs/smem_cluster/paths-$(RECORDS_TOP_RUN).rst
	$(RECORDS_PY) paths --signoff $(RECORDS_LANE_SIGNOFF) --run $(RECORDS_LANE_RUN) --level Lane \
	  --command "make records-paths RECORDS_LANE_RUN=$(RECORDS_LANE_RUN)" $(RECORDS_TIMER) --work $(RECORDS_WORK)/paths --out runs/smem_lane/paths-$(RECORDS_LANE_RUN).rst

# =============================================================================
# Input nets of the top and the pin capacitances of its slow view
# =============================================================================
RECORDS_TOP_VIEW ?= $(CLUSTER_DIR)/views/smem_cluster_ss.lib

records-inputs:
	@mkdir -p $(RECORDS_WORK)
	RECORDS_ODB=$(RECORDS_TOP_ODB) RECORDS_OUT=$(RECORDS_WORK)/inputs-$(RECORDS_TOP_RUN).tsv \
	  $(PNR_EXE) $(PNR_ARGS) $(RECORDS_DIR)/input_nets.tcl > $(RECORDS_WORK)/inputs.log 2>&1 || \
	  { tail -5 $(RECORDS_WORK)/inputs.log; exit 1; }
	$(RECORDS_PY) inputs --tsv $(RECORDS_WORK)/inputs-$(RECORDS_TOP_RUN).tsv --liberty $(RECORDS_TOP_VIEW) \
	  --spef $(RECORDS_TOP_SIGNOFF)/parasitics/SS.spef \
	  --run $(RECORDS_TOP_RUN) --port seed_out_ready \
	  --command "make records-inputs RECORDS_TOP_RUN=$(RECORDS_TOP_RUN)" \
	  --out runs/smem_cluster/inputs-$(RECORDS_TOP_RUN).rst

# =============================================================================
# Checks of the generators and of the assertions, each seen to fail
# =============================================================================
# Every bad input must fail with its own message, and the assertion run on
# the design must pass.
RECORDS_BAD := $(RECORDS_DIR)/bad

# $(call records_refuses,NAME,MESSAGE,ARGUMENTS)
define records_refuses
	@if $(RECORDS_PY) $(3) --out $(RECORDS_WORK)/selftest/$(1).rst > $(RECORDS_WORK)/selftest/$(1).log 2>&1; then \
	  echo "FAIL  $(1): a bad input passed"; exit 1; \
	elif grep -q "$(2)" $(RECORDS_WORK)/selftest/$(1).log; then \
	  echo "PASS  $(1): refused ($(2))"; \
	else \
	  echo "FAIL  $(1): failed for another reason, see $(RECORDS_WORK)/selftest/$(1).log"; exit 1; \
	fi
endef

records-selftest:
	@mkdir -p $(RECORDS_WORK)/selftest
	$(call records_refuses,cells,the classes hold,cells --tsv $(RECORDS_BAD)/cells_miscounted.tsv --run bad)
	$(call records_refuses,exceptions,exceptions were read,exceptions --signoff $(RECORDS_BAD)/signoff_miscounted \
	  --root $(RECORDS_BAD)/signoff_miscounted --run bad --work $(RECORDS_WORK)/selftest)
	$(call records_refuses,proofs,entries of the proofs file match,exceptions --signoff $(RECORDS_BAD)/signoff_unproved \
	  --root $(RECORDS_BAD)/signoff_unproved --proofs $(RECORDS_BAD)/signoff_unproved/proofs.toml \
	  --run bad --work $(RECORDS_WORK)/selftest)
	$(call records_refuses,inputs,has no capacitance,inputs --tsv $(RECORDS_BAD)/inputs_uncapped.tsv \
	  --liberty $(RECORDS_BAD)/inputs_uncapped.lib --spef $(RECORDS_BAD)/inputs_uncapped.spef --run bad)
	$(call records_refuses,extraction,the extraction has no net,inputs --tsv $(RECORDS_BAD)/inputs_uncapped.tsv \
	  --liberty $(RECORDS_BAD)/inputs_unextracted.lib --spef $(RECORDS_BAD)/inputs_uncapped.spef --run bad)
	$(call records_refuses,paths,the least setup slack,paths --signoff $(RECORDS_BAD)/signoff_miscounted \
	  --root $(RECORDS_BAD)/signoff_miscounted --run bad --timer false --work $(RECORDS_WORK)/selftest)
	@cd $(RECORDS_WORK)/selftest && \
	if $(OWN_SIM_RTL) reset_sync_test_tb $(PROJECT_DIR)/rtl/common/smem_reset_sync.sv \
	     $(PROJECT_DIR)/tb/assertions/smem_exception_checks.sv $(PROJECT_DIR)/tb/assertions/reset_sync_test_tb.sv \
	     > assertions.log 2>&1; then \
	  echo "PASS  reset_pin_in_test holds on the design"; \
	else echo "FAIL  reset_pin_in_test fails on the design, see assertions.log"; exit 1; fi
	@cd $(RECORDS_WORK)/selftest && \
	if $(OWN_SIM_RTL) reset_sync_test_tb $(RECORDS_BAD)/smem_reset_sync_no_bypass.sv \
	     $(PROJECT_DIR)/tb/assertions/smem_exception_checks.sv $(PROJECT_DIR)/tb/assertions/reset_sync_test_tb.sv \
	     > assertions_bad.log 2>&1; then \
	  echo "FAIL  reset_pin_in_test passed a synchronizer without the bypass"; exit 1; \
	elif grep -q "reset_pin_in_test" assertions_bad.log; then \
	  echo "PASS  reset_pin_in_test fails on a synchronizer without the bypass"; \
	else echo "FAIL  the bad synchronizer failed for another reason, see assertions_bad.log"; exit 1; fi
