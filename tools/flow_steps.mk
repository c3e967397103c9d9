# -----------------------------------------------------------------------------
# flow_steps.mk : tool steps run inside the flow's make
# -----------------------------------------------------------------------------
# Read beside the flow's Makefile (make -f FLOW/Makefile -f flow_steps.mk), so
# that the platform's lists and the design's settings reach the tools as the
# flow's own steps see them.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOOLS_DIR)/tools.mk

SYNTH_DIR      = $(RESULTS_DIR)/synth
CHECK_STAGE   ?= 3_place
EQCHECK_DIR    = $(realpath $(RESULTS_DIR))/eqcheck

empty :=
space := $(empty) $(empty)
comma := ,

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
.PHONY: do-synthesis
do-synthesis:
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(SYNTH_EXE) $(SYNTH_TCL) $(SYNTH_DIR) > $(LOG_DIR)/1_0_synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/1_0_synth.log; exit 1; }
	@grep -h "FLOW-04[0-2]" $(LOG_DIR)/1_0_synth.log || true

# -----------------------------------------------------------------------------
# Checks of a stage: each mode's constraints, placement, macros and supplies
# -----------------------------------------------------------------------------
.PHONY: do-check-design do-check-logs do-report-stage do-export-def
do-check-design:
	@rm -f $(LOG_DIR)/check_$(CHECK_STAGE)_*.log
	@for sdc in $(MODE_SDC_FILES); do \
	  log=$(LOG_DIR)/check_$(CHECK_STAGE)_$$(basename $$sdc .sdc).log; \
	  echo "check_design $(CHECK_STAGE) with $$(basename $$sdc) > $$log"; \
	  env -u SCAN_CONTROLS_FREE CHECK_ODB=$(RESULTS_DIR)/$(CHECK_STAGE).odb CHECK_SDC=$$sdc \
	    $(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/check_design.tcl > $$log 2>&1 || exit 1; \
	done

# Every session log of the stages up to CHECK_STAGE, and the checks' own.
do-check-logs:
	@status=0; \
	if grep -HE "$(SYNTH_FAIL_PATTERNS)" $(LOG_DIR)/1_0_synth.log; then status=1; fi; \
	if grep -HE "$(PNR_FAIL_PATTERNS)" $(LOG_DIR)/[1-9]_*.log $(LOG_DIR)/check_$(CHECK_STAGE)_*.log; then status=1; fi; \
	if [ $$status = 0 ]; then echo "Logs of $(CHECK_STAGE): clean"; else echo "Logs of $(CHECK_STAGE): FAIL"; fi; \
	exit $$status

do-report-stage:
	REPORT_STAGE=$(CHECK_STAGE) REPORT_SDC=$(CHECK_STAGE).sdc \
	  $(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/report_stage.tcl > $(LOG_DIR)/$(CHECK_STAGE)_summary.log 2>&1
	sed -n '/^stage /,$$p' $(LOG_DIR)/$(CHECK_STAGE)_summary.log | tee $(REPORTS_DIR)/$(CHECK_STAGE)_summary.txt

do-export-def:
	ODB_FILE=$(RESULTS_DIR)/$(CHECK_STAGE).odb DEF_FILE=$(RESULTS_DIR)/$(CHECK_STAGE).def \
	  $(OPENROAD_CMD) -no_splash $(SCRIPTS_DIR)/write_def.tcl > $(LOG_DIR)/$(CHECK_STAGE)_def.log 2>&1

# -----------------------------------------------------------------------------
# Equivalence of a stage's netlist with the RTL
# -----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
EQCHECK_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(LIB_FILES),'$(lib)'))
EQCHECK_CLOCKS  = $(subst $(space),$(comma)$(space),$(foreach clock,$(PROOF_CLOCKS),'$(clock)'))
EQCHECK_CONSTS  = $(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(PROOF_CONSTANTS))))

.PHONY: do-equivalence
do-equivalence:
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	ODB_FILE=$(RESULTS_DIR)/$(CHECK_STAGE).odb VERILOG_FILE=$(EQCHECK_DIR)/in/netlist.v \
	  $(OPENROAD_CMD) -no_splash $(FLOW_COMMON_DIR)/proof_netlist.tcl > $(LOG_DIR)/eqcheck_netlist.log 2>&1
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	  $(foreach port,$(PROOF_REMOVED_PORTS),--remove-port $(port)) \
	  --findings $(EQCHECK_DIR)/in/reference.findings -o $(EQCHECK_DIR)/in/reference.v \
	  $(VERILOG_FILES) > $(LOG_DIR)/eqcheck_reference.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	@# An x in the reference may take any value only where its findings show one.
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/reference.findings; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" \
	    -e "s|@CLOCKS@|$(EQCHECK_CLOCKS)|" -e "s|@CONSTANTS@|$(EQCHECK_CONSTS)|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" \
	    $(EQCHECK_JOB) > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK_EXE) --config job.yaml > $(LOG_DIR)/eqcheck.log 2>&1; \
	  status=$$?; grep -h "Verdict" $(LOG_DIR)/eqcheck.log; exit $$status
