# -----------------------------------------------------------------------------
# cluster.mk : build steps of the cluster top
# -----------------------------------------------------------------------------
# Included by the project's Makefile, which gives PROJECT_DIR, TOOLS_DIR,
# BUILD_DIR, FLOW_HOME, PNR_EXE, THREADS and input_stamp.

CLUSTER_DIR        := $(BUILD_DIR)/smem_cluster
CLUSTER_CONFIG     := $(PROJECT_DIR)/flow/smem_cluster/config.mk
CLUSTER_FLOW_DIR   := $(PROJECT_DIR)/flow/smem_cluster
CLUSTER_FILE_LIST  ?= $(PROJECT_DIR)/rtl/cluster.f
CLUSTER_RTL         = $(addprefix $(PROJECT_DIR)/,$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(CLUSTER_FILE_LIST)))
CLUSTER_SDC        := $(wildcard $(PROJECT_DIR)/constraints/smem_cluster_*.sdc)
CLUSTER_STAMPS     := $(CLUSTER_DIR)/stamps
CLUSTER_PLL_VIEWS  := $(wildcard $(PROJECT_DIR)/views/clk_pll/*)

# The lane abstract, from the lane's flow unless given on the command line
LANE_LEF           ?= $(BUILD_DIR)/smem_lane/views/smem_lane.lef
LANE_LIB_SLOW      ?= $(BUILD_DIR)/smem_lane/views/smem_lane_ss.lib
LANE_LIB_FAST      ?= $(BUILD_DIR)/smem_lane/views/smem_lane_ff.lib
CLUSTER_LANE_VIEWS  = $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)

CLUSTER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(TOOLS_DIR)/flow_steps.mk \
  DESIGN_CONFIG=$(CLUSTER_CONFIG) CLUSTER_FILE_LIST=$(CLUSTER_FILE_LIST) \
  LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  RESULTS_DIR=$(CLUSTER_DIR) LOG_DIR=$(CLUSTER_DIR)/logs \
  REPORTS_DIR=$(CLUSTER_DIR)/reports OBJECTS_DIR=$(CLUSTER_DIR)/objects

CLUSTER_SETTINGS   := $(CLUSTER_CONFIG) $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/flow_steps.mk

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-report cluster-check cluster-check-old \
        cluster-cts cluster-route cluster-final cluster-views cluster-stage cluster-image cluster-bumps cluster-ci cluster-clean

# -----------------------------------------------------------------------------
# Synthesis, with the lanes and the PLL as black boxes
# -----------------------------------------------------------------------------
cluster-synth: $(CLUSTER_DIR)/1_synth.odb

$(CLUSTER_STAMPS)/synth: FORCE
	$(call input_stamp,$@,$(CLUSTER_FILE_LIST) $(CLUSTER_RTL) $(CLUSTER_SDC) $(CLUSTER_PLL_VIEWS) \
	  $(CLUSTER_LANE_VIEWS) $(TOOLS_DIR)/synth_block.tcl $(CLUSTER_SETTINGS))

$(CLUSTER_DIR)/1_synth.odb: $(CLUSTER_STAMPS)/synth
	$(CLUSTER_FLOW) do-synthesis do-yosys do-1_synth

# -----------------------------------------------------------------------------
# Floorplan: outline, lanes, PLL and ring, pin bands, taps and power grid
# -----------------------------------------------------------------------------
cluster-floorplan: $(CLUSTER_DIR)/2_floorplan.odb

$(CLUSTER_STAMPS)/floorplan: $(CLUSTER_DIR)/1_synth.odb FORCE
	$(call input_stamp,$@,$(CLUSTER_DIR)/1_synth.odb $(CLUSTER_DIR)/1_synth.sdc \
	  $(addprefix $(CLUSTER_FLOW_DIR)/,outline.py geometry.tcl pins.tcl macro_place.tcl tapcell.tcl pdn.tcl) \
	  $(TOOLS_DIR)/cluster_noise.tcl $(PROJECT_DIR)/flow/common/scan_swap.tcl \
	  $(CLUSTER_SETTINGS))

$(CLUSTER_DIR)/2_floorplan.odb: $(CLUSTER_STAMPS)/floorplan
	$(CLUSTER_FLOW) do-floorplan

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
cluster-place: $(CLUSTER_DIR)/3_place.odb

$(CLUSTER_STAMPS)/place: $(CLUSTER_DIR)/2_floorplan.odb FORCE
	$(call input_stamp,$@,$(CLUSTER_DIR)/2_floorplan.odb $(CLUSTER_DIR)/2_floorplan.sdc \
	  $(CLUSTER_FLOW_DIR)/scan_stitch.tcl $(CLUSTER_SETTINGS))

$(CLUSTER_DIR)/3_place.odb: $(CLUSTER_STAMPS)/place
	$(CLUSTER_FLOW) do-place

# -----------------------------------------------------------------------------
# Clock trees, the forwarded clock, setup and hold repair
# -----------------------------------------------------------------------------
cluster-cts: $(CLUSTER_DIR)/4_cts.odb

$(CLUSTER_STAMPS)/cts: $(CLUSTER_DIR)/3_place.odb FORCE
	$(call input_stamp,$@,$(CLUSTER_DIR)/3_place.odb $(CLUSTER_DIR)/3_place.sdc $(CLUSTER_SDC) \
	  $(addprefix $(CLUSTER_FLOW_DIR)/,post_cts.tcl port_buffers.tcl geometry.tcl fabric_inputs.tcl) \
	  $(PROJECT_DIR)/flow/common/post_cts.tcl $(CLUSTER_SETTINGS))

$(CLUSTER_DIR)/4_cts.odb: $(CLUSTER_STAMPS)/cts
	$(CLUSTER_FLOW) do-cts

# -----------------------------------------------------------------------------
# Global and detailed routing, fill cells
# -----------------------------------------------------------------------------
cluster-route: $(CLUSTER_DIR)/5_route.odb

$(CLUSTER_STAMPS)/route: $(CLUSTER_DIR)/4_cts.odb FORCE
	$(call input_stamp,$@,$(CLUSTER_DIR)/4_cts.odb $(CLUSTER_DIR)/4_cts.sdc $(CLUSTER_FLOW_DIR)/fastroute.tcl \
	  $(CLUSTER_FLOW_DIR)/global_route_final.tcl $(CLUSTER_FLOW_DIR)/fabric_inputs.tcl \
	  $(CLUSTER_FLOW_DIR)/port_eco.tcl $(CLUSTER_SETTINGS))

$(CLUSTER_DIR)/5_route.odb: $(CLUSTER_STAMPS)/route
	$(CLUSTER_FLOW) do-route

# -----------------------------------------------------------------------------
# Metal fill, final report, GDS with the lanes merged, and the sign-off DEF
# -----------------------------------------------------------------------------
cluster-final: $(CLUSTER_DIR)/final/smem_cluster.gds

# The lane's GDS joins the merge once the lane's flow has written it.
CLUSTER_LANE_GDS   := $(wildcard $(BUILD_DIR)/smem_lane/final/smem_lane.gds)

$(CLUSTER_DIR)/final/smem_cluster.gds: $(CLUSTER_DIR)/5_route.odb $(CLUSTER_LANE_GDS)
	$(CLUSTER_FLOW) do-finish
	$(CLUSTER_FLOW) do-gds
	mkdir -p $(CLUSTER_DIR)/final
	cp $(CLUSTER_DIR)/6_final.def $(CLUSTER_DIR)/final/smem_cluster.def
	cp $(CLUSTER_DIR)/6_final.gds $@

# -----------------------------------------------------------------------------
# Abstract for the chip: LEF and one Liberty view a corner
# -----------------------------------------------------------------------------
# Each corner's view is written in a session of its own, with the lanes' and
# the PLL's views of the same corner. CLUSTER_VIEWS_SPEF names a folder with
# an extraction of each corner (SS.spef, TT.spef, FF.spef) to use in place of
# the flow's.
CLUSTER_VIEWS_DIR  := $(CLUSTER_DIR)/views
CLUSTER_VIEWS_SPEF ?=

cluster-views: $(CLUSTER_DIR)/final/smem_cluster.gds
	@rm -f $(CLUSTER_VIEWS_DIR)/smem_cluster.lef $(CLUSTER_VIEWS_DIR)/smem_cluster_*.lib $(CLUSTER_VIEWS_DIR)/smem_cluster_*.csv
	@for corner in ss ff tt; do \
	  spef=$(if $(CLUSTER_VIEWS_SPEF),$(CLUSTER_VIEWS_SPEF)/$$(echo $$corner | tr a-z A-Z).spef); \
	  echo "cluster views: $$corner corner from 6_final$${spef:+ with $$spef}"; \
	  $(CLUSTER_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEWS_DIR=$(CLUSTER_VIEWS_DIR) VIEW_SPEF=$$spef \
	    VIEW_SDC=$(PROJECT_DIR)/constraints/smem_cluster_func.sdc \
	    VIEW_MACRO_LIBS="$(PROJECT_DIR)/views/clk_pll/clk_pll_$$corner.lib $(dir $(LANE_LEF))smem_lane_$$corner.lib" \
	    > /dev/null || exit 1; \
	  test -s $(CLUSTER_VIEWS_DIR)/smem_cluster_$$corner.lib || { echo "no $$corner view"; exit 1; }; \
	  test -s $(CLUSTER_VIEWS_DIR)/smem_cluster_$${corner}_clocks.csv || { echo "no $$corner clock latencies"; exit 1; }; \
	done
	test -s $(CLUSTER_VIEWS_DIR)/smem_cluster.lef
	@grep -h "^Error\|\[ERROR" $(CLUSTER_DIR)/logs/views_*.log && exit 1 || true

# Picture of the top at a stage, drawn by openroad from the DEF:
# make cluster-image STAGE=3_place
cluster-image: $(CLUSTER_DIR)/$(STAGE).odb
	$(CLUSTER_FLOW) do-export-def CHECK_STAGE=$(STAGE)
	IMAGE_LEFS="$(CLUSTER_LEFS)" IMAGE_DEF=$(CLUSTER_DIR)/$(STAGE).def \
	  IMAGE_PNG=$(CLUSTER_DIR)/reports/$(STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -exit $(CLUSTER_FLOW_DIR)/layout_image.tcl \
	  > $(CLUSTER_DIR)/logs/$(STAGE)_image.log 2>&1

CLUSTER_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_*.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef) \
               $(PROJECT_DIR)/views/clk_pll/clk_pll.lef $(LANE_LEF)

# Slack at both corners, cells by kind and threshold voltage, and area of a
# saved stage: make cluster-stage STAGE=4_cts
cluster-stage: $(CLUSTER_DIR)/$(STAGE).odb
	$(CLUSTER_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=$(STAGE)_summary \
	  REPORT_STAGE=$(STAGE) REPORT_SDC=$(STAGE).sdc
	sed -n '/^stage /,$$p' $(CLUSTER_DIR)/logs/$(STAGE)_summary.log | tee $(CLUSTER_DIR)/reports/$(STAGE)_summary.txt

# Timing, memory fabric ports and cells at each corner in a session of its
# own, and the routing demand of the placed top:
# make cluster-report [REPORT_STAGE=5_1_grt]
REPORT_STAGE ?= 3_place

cluster-report: $(CLUSTER_DIR)/$(REPORT_STAGE).odb
	@for corner in slow fast; do \
	  $(CLUSTER_FLOW) run RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/report_corner.tcl \
	    RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report_$$corner REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$$corner \
	    > /dev/null || exit 1; \
	done
	@if [ $(REPORT_STAGE) = 3_place ]; then \
	  sed -n '/Final congestion report/,/Total wirelength/p' $(CLUSTER_DIR)/logs/3_place_report_slow.log \
	    >> $(CLUSTER_DIR)/reports/3_place_report_slow.rpt; \
	fi
	@cat $(CLUSTER_DIR)/reports/$(REPORT_STAGE)_report_slow.rpt $(CLUSTER_DIR)/reports/$(REPORT_STAGE)_report_fast.rpt

# -----------------------------------------------------------------------------
# Checks of the placed top
# -----------------------------------------------------------------------------
cluster-check: $(CLUSTER_DIR)/3_place.odb
	$(CLUSTER_FLOW) do-check-design do-check-logs do-export-def CHECK_STAGE=3_place
	$(CLUSTER_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_cluster_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_floorplan_check CHECK_ODB=$(CLUSTER_DIR)/3_place.odb

# -----------------------------------------------------------------------------
# The floorplan check on a layout that must fail it
# -----------------------------------------------------------------------------
# The layout signed off at commit 0246305 had a 56 um channel between lanes 1
# and 2 over the die's full height, which its own check did not measure. Its
# placement is rebuilt from that commit with that commit's lane abstract, in a
# folder of its own and with none of this build's settings in the environment,
# and the check must fail on the channels 1/2 and 5/6.
CLUSTER_OLD_COMMIT ?= 0246305
CLUSTER_OLD_DIR    ?= $(BUILD_DIR)/old_layout
CLUSTER_OLD_ODB    ?= $(CLUSTER_OLD_DIR)/build/smem_cluster/3_place.odb

$(CLUSTER_OLD_DIR)/build/smem_cluster/3_place.odb:
	rm -rf $(CLUSTER_OLD_DIR)
	mkdir -p $(CLUSTER_OLD_DIR)
	git -C $(PROJECT_DIR) archive $(CLUSTER_OLD_COMMIT) | tar -x -C $(CLUSTER_OLD_DIR)
	env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) -C $(CLUSTER_OLD_DIR) --no-print-directory lane-views
	env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) -C $(CLUSTER_OLD_DIR) --no-print-directory cluster-place

cluster-check-old: $(CLUSTER_OLD_ODB)
	@mkdir -p $(CLUSTER_DIR)/logs
	@$(CLUSTER_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_cluster_floorplan.tcl \
	  RUN_LOG_NAME_STEM=old_floorplan_check CHECK_ODB=$(CLUSTER_OLD_ODB) > /dev/null 2>&1; \
	  status=$$?; log=$(CLUSTER_DIR)/logs/old_floorplan_check.log; \
	  grep -E "^FAIL|^Cluster floorplan" $$log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  channel 1/2 " $$log && grep -q "^FAIL  channel 5/6 " $$log; then \
	    echo "Old layout: the floorplan check fails, as it must"; \
	  else \
	    echo "Old layout: the floorplan check did not fail on the channels 1/2 and 5/6"; exit 1; \
	  fi

# -----------------------------------------------------------------------------
# Supply bumps as feed points for the sign-off's drop analysis
# -----------------------------------------------------------------------------
cluster-bumps: $(CLUSTER_DIR)/2_floorplan.odb
	$(CLUSTER_FLOW) run RUN_SCRIPT=$(CLUSTER_FLOW_DIR)/bumps.tcl RUN_LOG_NAME_STEM=2_bumps \
	  BUMPS_ODB=$(CLUSTER_DIR)/2_floorplan.odb BUMPS_FILE=$(CLUSTER_FLOW_DIR)/bumps.toml

# The top's path in CI: synthesis, flow through global placement and checks
cluster-ci: cluster-check

cluster-clean:
	rm -rf $(CLUSTER_DIR)
