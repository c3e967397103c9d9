# -----------------------------------------------------------------------------
# Makefile : build of the SMEM seeding cluster's levels
# -----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOOLS_DIR   := $(PROJECT_DIR)/tools
include $(TOOLS_DIR)/tools.mk

FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
BUILD_DIR   := $(PROJECT_DIR)/build

.PHONY: FORCE
FORCE:

# $(call input_stamp,STAMP,FILES) rewrites STAMP only when the contents of
# FILES change, so that a stage whose recipe depends on the stamp is redone
# only then, whatever the files' times.
define input_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# =============================================================================
# Lane partition
# =============================================================================
LANE_DIR       := $(BUILD_DIR)/smem_lane
LANE_CONFIG    := $(PROJECT_DIR)/flow/smem_lane/config.mk
LANE_FILE_LIST ?= $(PROJECT_DIR)/rtl/lane.f
LANE_RTL        = $(addprefix $(PROJECT_DIR)/,$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(LANE_FILE_LIST)))
LANE_SDC       := $(wildcard $(PROJECT_DIR)/constraints/smem_lane_*.sdc)
LANE_STAMPS    := $(LANE_DIR)/stamps

LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(TOOLS_DIR)/flow_steps.mk \
  DESIGN_CONFIG=$(LANE_CONFIG) LANE_FILE_LIST=$(LANE_FILE_LIST) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  RESULTS_DIR=$(LANE_DIR) LOG_DIR=$(LANE_DIR)/logs \
  REPORTS_DIR=$(LANE_DIR)/reports OBJECTS_DIR=$(LANE_DIR)/objects

FLOW_SETTINGS  := $(LANE_CONFIG) $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/flow_steps.mk

LANE_LEFS       = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_*.lef \
                    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef)

# Targets of the floorplan check. The die is sized for 54% with the clock tree
# and hold buffers in, which the placement before them reads up to two points
# lower.
LANE_UTILIZATION           := 54
LANE_UTILIZATION_TOLERANCE := 3

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-check lane-equivalence lane-ci lane-report lane-image lane-views lane-grt lane-route lane-final lane-clean

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
lane-synth: $(LANE_DIR)/1_synth.odb

$(LANE_STAMPS)/synth: FORCE
	$(call input_stamp,$@,$(LANE_FILE_LIST) $(LANE_RTL) $(LANE_SDC) $(TOOLS_DIR)/synth_block.tcl $(FLOW_SETTINGS))

$(LANE_DIR)/1_synth.odb: $(LANE_STAMPS)/synth
	$(LANE_FLOW) do-synthesis do-yosys do-1_synth

# -----------------------------------------------------------------------------
# Floorplan: die, pins, scan flip-flops, SRAMs, taps and power grid
# -----------------------------------------------------------------------------
lane-floorplan: $(LANE_DIR)/2_floorplan.odb

$(LANE_STAMPS)/floorplan: $(LANE_DIR)/1_synth.odb FORCE
	$(call input_stamp,$@,$(LANE_DIR)/1_synth.odb $(LANE_DIR)/1_synth.sdc \
	  $(wildcard $(PROJECT_DIR)/flow/smem_lane/*.tcl) $(PROJECT_DIR)/flow/common/scan_swap.tcl $(FLOW_SETTINGS))

$(LANE_DIR)/2_floorplan.odb: $(LANE_STAMPS)/floorplan
	$(LANE_FLOW) do-floorplan

# -----------------------------------------------------------------------------
# Placement, with the scan chains stitched after the first global placement
# -----------------------------------------------------------------------------
lane-place: $(LANE_DIR)/3_place.odb

$(LANE_STAMPS)/place: $(LANE_DIR)/2_floorplan.odb FORCE
	$(call input_stamp,$@,$(LANE_DIR)/2_floorplan.odb $(LANE_DIR)/2_floorplan.sdc \
	  $(PROJECT_DIR)/flow/common/scan_stitch.tcl $(FLOW_SETTINGS))

$(LANE_DIR)/3_place.odb: $(LANE_STAMPS)/place
	$(LANE_FLOW) do-place

# -----------------------------------------------------------------------------
# Clock tree with setup and hold repair, the trial that sizes the die
# -----------------------------------------------------------------------------
lane-cts: $(LANE_DIR)/4_cts.odb

$(LANE_STAMPS)/cts: $(LANE_DIR)/3_place.odb FORCE
	$(call input_stamp,$@,$(LANE_DIR)/3_place.odb $(LANE_DIR)/3_place.sdc \
	  $(PROJECT_DIR)/flow/common/post_cts.tcl $(addprefix $(PROJECT_DIR)/flow/smem_lane/,pre_cts.tcl post_cts.tcl) \
	  $(LANE_SDC) $(FLOW_SETTINGS))

$(LANE_DIR)/4_cts.odb: $(LANE_STAMPS)/cts
	$(LANE_FLOW) do-cts

# -----------------------------------------------------------------------------
# Global route with setup and hold repair, then detailed route and fill cells
# -----------------------------------------------------------------------------
LANE_ROUTE_SETTINGS := $(PROJECT_DIR)/flow/smem_lane/route.mk

lane-grt: $(LANE_DIR)/5_1_grt.odb

$(LANE_STAMPS)/grt: $(LANE_DIR)/4_cts.odb FORCE
	$(call input_stamp,$@,$(LANE_DIR)/4_cts.odb $(LANE_DIR)/4_cts.sdc $(LANE_ROUTE_SETTINGS) $(FLOW_SETTINGS))

$(LANE_DIR)/5_1_grt.odb: $(LANE_STAMPS)/grt
	$(LANE_FLOW) do-5_1_grt

lane-route: $(LANE_DIR)/5_route.odb

$(LANE_STAMPS)/route: $(LANE_DIR)/5_1_grt.odb FORCE
	$(call input_stamp,$@,$(LANE_DIR)/5_1_grt.odb $(LANE_DIR)/5_1_grt.sdc $(LANE_ROUTE_SETTINGS))

$(LANE_DIR)/5_route.odb: $(LANE_STAMPS)/route
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# -----------------------------------------------------------------------------
# Final database, parasitics, GDS and the sign-off DEF
# -----------------------------------------------------------------------------
lane-final: $(LANE_DIR)/final/smem_lane.gds

$(LANE_STAMPS)/final: $(LANE_DIR)/5_route.odb FORCE
	$(call input_stamp,$@,$(LANE_DIR)/5_route.odb $(LANE_DIR)/5_route.sdc $(LANE_ROUTE_SETTINGS))

$(LANE_DIR)/6_final.odb: $(LANE_STAMPS)/final
	$(LANE_FLOW) do-finish

$(LANE_DIR)/final/smem_lane.gds: $(LANE_DIR)/6_final.odb
	$(LANE_FLOW) do-gds
	mkdir -p $(LANE_DIR)/final
	cp $(LANE_DIR)/6_final.def $(LANE_DIR)/final/smem_lane.def
	cp $(LANE_DIR)/6_final.gds $@

# -----------------------------------------------------------------------------
# Checks of the placed lane, and equivalence of its netlist with the RTL
# -----------------------------------------------------------------------------
lane-check: $(LANE_DIR)/3_place.odb
	$(LANE_FLOW) do-check-design do-check-logs do-export-def CHECK_STAGE=3_place
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(LANE_CONFIG) \
	  --def $(LANE_DIR)/3_place.def --lef $(LANE_LEFS) \
	  --utilization $(LANE_UTILIZATION) --tolerance $(LANE_UTILIZATION_TOLERANCE) --chains 2

lane-equivalence: $(LANE_DIR)/3_place.odb
	$(LANE_FLOW) do-equivalence CHECK_STAGE=3_place

# The lane's path in CI: synthesis, the flow through global placement, the
# stage's figures, the checks and the equivalence check.
lane-ci: lane-place
	$(MAKE) --no-print-directory lane-report
	$(MAKE) --no-print-directory lane-check
	$(MAKE) --no-print-directory lane-equivalence

# Figures of a saved stage: make lane-report STAGE=4_cts
STAGE ?= 3_place
lane-report:
	$(LANE_FLOW) do-report-stage CHECK_STAGE=$(STAGE)

# Picture of the lane at a stage, drawn by openroad from the DEF:
# make lane-image LANE_IMAGE_STAGE=6_final
LANE_IMAGE_STAGE ?= 3_place
lane-image: $(LANE_DIR)/$(LANE_IMAGE_STAGE).def
	IMAGE_LEFS="$(LANE_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$(LANE_DIR)/reports/$(LANE_IMAGE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -exit $(PROJECT_DIR)/flow/common/layout_image.tcl \
	  > $(LANE_DIR)/logs/$(LANE_IMAGE_STAGE)_image.log 2>&1

$(LANE_DIR)/6_final.def: $(LANE_DIR)/6_final.odb ;

$(LANE_DIR)/3_place.def: $(LANE_DIR)/3_place.odb
	$(LANE_FLOW) do-export-def CHECK_STAGE=3_place

# -----------------------------------------------------------------------------
# Abstract for the cluster top: LEF and one Liberty view a corner
# -----------------------------------------------------------------------------
# Each corner's view is written in a session of its own. The views come from
# the placed database by default, so that the top can start early; the
# hand-off views are made with LANE_VIEWS_SOURCE=6_final. LANE_VIEWS_SPEF
# names a folder with an extraction of each corner (SS.spef, TT.spef, FF.spef)
# to use in place of the flow's.
LANE_VIEWS_SOURCE ?= 3_place
LANE_VIEWS_SPEF   ?=
LANE_VIEWS_DIR    := $(LANE_DIR)/views

lane-views: $(LANE_DIR)/$(LANE_VIEWS_SOURCE).odb
	@rm -f $(LANE_VIEWS_DIR)/smem_lane.lef $(LANE_VIEWS_DIR)/smem_lane_*.lib $(LANE_VIEWS_DIR)/smem_lane_*.csv
	@for corner in ss ff tt; do \
	  spef=$(if $(LANE_VIEWS_SPEF),$(LANE_VIEWS_SPEF)/$$(echo $$corner | tr a-z A-Z).spef); \
	  echo "lane views: $$corner corner from $(LANE_VIEWS_SOURCE)$${spef:+ with $$spef}"; \
	  $(LANE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(LANE_VIEWS_SOURCE) VIEWS_DIR=$(LANE_VIEWS_DIR) VIEW_SPEF=$$spef \
	    VIEW_SDC=$(PROJECT_DIR)/constraints/smem_lane_func.sdc > /dev/null || exit 1; \
	  test -s $(LANE_VIEWS_DIR)/smem_lane_$$corner.lib || { echo "no $$corner view"; exit 1; }; \
	  test -s $(LANE_VIEWS_DIR)/smem_lane_$${corner}_clocks.csv || { echo "no $$corner clock latencies"; exit 1; }; \
	done
	test -s $(LANE_VIEWS_DIR)/smem_lane.lef
	@grep -h "^Error\|\[ERROR" $(LANE_DIR)/logs/views_*.log && exit 1 || true

lane-clean:
	rm -rf $(LANE_DIR)

# =============================================================================
# Cluster top
# =============================================================================
include $(PROJECT_DIR)/flow/smem_cluster/cluster.mk

# =============================================================================
# Testbenches on the RTL
# =============================================================================
.PHONY: sim
sim:
	SIM_BUILD="$(SIM_BUILD)" bash $(PROJECT_DIR)/tb/run.sh

# =============================================================================
# Protocol models, outside CI
# =============================================================================
.PHONY: model
model:
	$(MAKE) --no-print-directory -C $(PROJECT_DIR)/formal model

# =============================================================================
# Continuous integration
# =============================================================================
.PHONY: ci
ci:
	bash $(PROJECT_DIR)/scripts/ci.sh

include $(PROJECT_DIR)/scripts/own/own.mk
include $(PROJECT_DIR)/scripts/views/views.mk
include $(PROJECT_DIR)/scripts/records/records.mk

# =============================================================================
# Sign-off of both levels
# =============================================================================
# Builds the lane to GDS and signs it off, writes its views from the final
# database with the sign-off's extraction, then builds the top, runs the
# sign-off command whole on it and the project's own checks. Every step runs,
# and the target fails if any of them failed.
SIGNOFF_JOBS ?= 8
# --release for a release run, which also takes the release bars
SIGNOFF_FLAGS ?=
LANE_SIGNOFF_VIEWS = lane-views LANE_VIEWS_SOURCE=6_final LANE_VIEWS_SPEF=$(SIGNOFF_OUT)/smem_lane/parasitics

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane-final || status=1; \
	signoff run signoff/smem_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/smem_lane || status=1; \
	$(MAKE) --no-print-directory $(LANE_SIGNOFF_VIEWS) || status=1; \
	$(MAKE) --no-print-directory cluster-final || status=1; \
	signoff run signoff/smem_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/smem_cluster || status=1; \
	$(MAKE) --no-print-directory own || status=1; \
	exit $$status

# =============================================================================
# Hand-off views of the cluster
# =============================================================================
# The cluster's GDS with the lanes merged, LEF, Liberty a corner, routed
# netlist, parasitics and constraints of each mode; the same views of the lane
# as the cluster's sign-off used, with its netlist, parasitics and budgets;
# and the PLL's views, with the bench package whose lock-loss flag the PLL's
# model reads. HANDOFF_RUN names the run in the manifest.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_RUN ?= handoff-$(shell git -C $(PROJECT_DIR) rev-parse --short HEAD 2>/dev/null || echo unknown)

HANDOFF_TOP     = $(CLUSTER_DIR)
HANDOFF_SIGNOFF = $(SIGNOFF_OUT)/smem_cluster

HANDOFF_FILES = \
  smem_cluster/smem_cluster.gds=$(HANDOFF_TOP)/final/smem_cluster.gds \
  smem_cluster/smem_cluster.lef=$(HANDOFF_TOP)/views/smem_cluster.lef \
  smem_cluster/smem_cluster_ss.lib=$(HANDOFF_TOP)/views/smem_cluster_ss.lib \
  smem_cluster/smem_cluster_tt.lib=$(HANDOFF_TOP)/views/smem_cluster_tt.lib \
  smem_cluster/smem_cluster_ff.lib=$(HANDOFF_TOP)/views/smem_cluster_ff.lib \
  smem_cluster/smem_cluster_ss_clocks.csv=$(HANDOFF_TOP)/views/smem_cluster_ss_clocks.csv \
  smem_cluster/smem_cluster_tt_clocks.csv=$(HANDOFF_TOP)/views/smem_cluster_tt_clocks.csv \
  smem_cluster/smem_cluster_ff_clocks.csv=$(HANDOFF_TOP)/views/smem_cluster_ff_clocks.csv \
  smem_cluster/smem_cluster.v=$(HANDOFF_TOP)/6_final.v \
  smem_cluster/smem_cluster.spef=$(HANDOFF_SIGNOFF)/parasitics/SS.spef \
  smem_cluster/smem_cluster_func.sdc=$(PROJECT_DIR)/constraints/smem_cluster_func.sdc \
  smem_cluster/smem_cluster_shift.sdc=$(PROJECT_DIR)/constraints/smem_cluster_shift.sdc \
  smem_lane/smem_lane.gds=$(LANE_DIR)/final/smem_lane.gds \
  smem_lane/smem_lane.lef=$(LANE_DIR)/views/smem_lane.lef \
  smem_lane/smem_lane_ss.lib=$(LANE_DIR)/views/smem_lane_ss.lib \
  smem_lane/smem_lane_tt.lib=$(LANE_DIR)/views/smem_lane_tt.lib \
  smem_lane/smem_lane_ff.lib=$(LANE_DIR)/views/smem_lane_ff.lib \
  smem_lane/smem_lane_ss_clocks.csv=$(LANE_DIR)/views/smem_lane_ss_clocks.csv \
  smem_lane/smem_lane_tt_clocks.csv=$(LANE_DIR)/views/smem_lane_tt_clocks.csv \
  smem_lane/smem_lane_ff_clocks.csv=$(LANE_DIR)/views/smem_lane_ff_clocks.csv \
  smem_lane/smem_lane.v=$(LANE_DIR)/6_final.v \
  smem_lane/smem_lane.spef=$(SIGNOFF_OUT)/smem_lane/parasitics/SS.spef \
  smem_lane/smem_lane_func.sdc=$(PROJECT_DIR)/constraints/smem_lane_func.sdc \
  smem_lane/smem_lane_shift.sdc=$(PROJECT_DIR)/constraints/smem_lane_shift.sdc \
  clk_pll/clk_pll.lef=$(PROJECT_DIR)/views/clk_pll/clk_pll.lef \
  clk_pll/clk_pll_ss.lib=$(PROJECT_DIR)/views/clk_pll/clk_pll_ss.lib \
  clk_pll/clk_pll_tt.lib=$(PROJECT_DIR)/views/clk_pll/clk_pll_tt.lib \
  clk_pll/clk_pll_ff.lib=$(PROJECT_DIR)/views/clk_pll/clk_pll_ff.lib \
  clk_pll/clk_pll_model.sv=$(PROJECT_DIR)/tb/models/clk_pll_model.sv \
  clk_pll/smem_tb_pkg.sv=$(PROJECT_DIR)/tb/smem_tb_pkg.sv

.PHONY: handoff handoff-views handoff-gather

handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-gather

# The views are written again from the final databases with the sign-off's
# extraction, whatever the last lane-views took them from.
handoff-views:
	$(MAKE) --no-print-directory lane-final
	$(MAKE) --no-print-directory $(LANE_SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory cluster-views CLUSTER_VIEWS_SPEF=$(SIGNOFF_OUT)/smem_cluster/parasitics

handoff-gather:
	$(PYTHON) $(PROJECT_DIR)/scripts/views/handoff_set.py --out $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	  --project $(PROJECT_DIR) $(HANDOFF_FILES)
