# -----------------------------------------------------------------------------
# views.mk : checks of the hand-off views as the chip uses them
# -----------------------------------------------------------------------------
# Included by the project's Makefile after own.mk, which gives SIGNOFF_OUT.
# HANDOFF_DIR and HANDOFF_FILES come from the Makefile's hand-off section.

VIEWS_SCRIPTS   := $(PROJECT_DIR)/scripts/views
VIEWS_BUILD     ?= $(BUILD_DIR)/views
VIEWS_CASES     ?= $(PROJECT_DIR)/scripts/views/bad/bad_views.csv
VIEWS_SIGNOFF   ?= $(SIGNOFF_OUT)/smem_cluster
VIEWS_KIT       := $(FLOW_HOME)/platforms/asap7
VIEWS_CELLS_SLOW = $(wildcard $(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*)
VIEWS_CELLS_FAST = $(wildcard $(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib*)
VIEWS_TECH_LEF   = $(wildcard $(VIEWS_KIT)/lef/asap7_tech_1x_*.lef)

# A view may read better than the sign-off by no more than the hold
# uncertainty and 2 ps of table rounding, so that a check met through the view
# is met in the cluster. It may read worse by 20 ps, since it lumps each
# input's net into a pin capacitance (see README).
VIEWS_TOLERANCE       ?= 10
VIEWS_TOLERANCE_WORSE ?= 20

# $(call views_timing,HANDOFF,OUT) and $(call views_abstract,HANDOFF)
views_timing = $(PYTHON) $(VIEWS_SCRIPTS)/check_timing.py --rtl $(PROJECT_DIR)/rtl/top/smem_cluster.sv \
  --views $(1)/smem_cluster --cells-slow $(VIEWS_CELLS_SLOW) --cells-fast $(VIEWS_CELLS_FAST) \
  --chip-sdc $(VIEWS_SCRIPTS)/chip_func.sdc --cluster-sdc $(PROJECT_DIR)/constraints/smem_cluster_func.sdc \
  --signoff $(VIEWS_SIGNOFF) --config $(PROJECT_DIR)/signoff/smem_cluster.toml \
  --timer "$(PNR_EXE) $(PNR_ARGS)" --tolerance $(VIEWS_TOLERANCE) \
  --tolerance-worse $(VIEWS_TOLERANCE_WORSE) --out $(2)

views_abstract = $(PYTHON) $(VIEWS_SCRIPTS)/check_abstract.py --rtl $(PROJECT_DIR)/rtl/top/smem_cluster.sv \
  --lef $(1)/smem_cluster/smem_cluster.lef --tech-lef $(VIEWS_TECH_LEF) --gds $(1)/smem_cluster/smem_cluster.gds \
  --cluster-netlist $(1)/smem_cluster/smem_cluster.v --lane-netlist $(1)/smem_lane/smem_lane.v \
  --pll-lef $(1)/clk_pll/clk_pll.lef --pll-lib $(addprefix $(1)/clk_pll/clk_pll_,ss.lib tt.lib ff.lib) \
  --pll-model $(1)/clk_pll/clk_pll_model.sv

.PHONY: handoff-check handoff-check-manifest handoff-check-timing handoff-check-abstract handoff-check-bad

# Every check runs, and the target fails if any of them failed.
handoff-check:
	@status=0; \
	for check in handoff-check-manifest handoff-check-timing handoff-check-abstract handoff-check-bad; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

handoff-check-manifest:
	@$(PYTHON) $(VIEWS_SCRIPTS)/handoff_set.py --verify --out $(HANDOFF_DIR) $(HANDOFF_FILES)

handoff-check-timing:
	@$(call views_timing,$(HANDOFF_DIR),$(VIEWS_BUILD)/timing)

handoff-check-abstract:
	@$(call views_abstract,$(HANDOFF_DIR))

# =============================================================================
# Bad views, each of which must fail its check
# =============================================================================
handoff-check-bad:
	@$(PYTHON) $(VIEWS_SCRIPTS)/make_bad_views.py --cases $(VIEWS_CASES) --handoff $(HANDOFF_DIR) \
	  --out $(VIEWS_BUILD)/bad || exit 1; \
	status=0; \
	for folder in $(VIEWS_BUILD)/bad/*/; do \
	  name=$$(basename $$folder); \
	  check=$$(cat $$folder/check); \
	  case $$check in \
	    timing)   $(call views_timing,$$folder,$$folder/timing) > $$folder/result.log 2>&1 ;; \
	    abstract) $(call views_abstract,$$folder) > $$folder/result.log 2>&1 ;; \
	    *)        echo "unknown check" > $$folder/result.log; false ;; \
	  esac; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -qF -f $$folder/expect $$folder/result.log; then \
	    echo "PASS  bad $$name: the $$check check exits $$code with: $$(grep -F -f $$folder/expect $$folder/result.log | head -1)"; \
	  else \
	    echo "FAIL  bad $$name: the $$check check exits $$code without '$$(cat $$folder/expect)', see $$folder/result.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
