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

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================
# The same synthesis as the release's, on the patched copy. Its netlist is the
# reference of the sign-off's equivalence check and the source of the ECO's
# netlist edits.
ECO1_SYNTH_DIR := $(ECO1_DIR)/smem_cluster
ECO1_VERILOG    = $(filter-out $(ECO1_SRC)/rtl/lane/% $(ECO1_SRC)/rtl/top/clk_pll.sv, \
                    $(addprefix $(ECO1_SRC)/,$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(PROJECT_DIR)/rtl/cluster.f)))

.PHONY: eco1-synth

$(ECO1_DIR)/stamps/synth: $(ECO1_SRC)/.applied FORCE
	$(call input_stamp,$@,$(ECO1_VERILOG) $(CLUSTER_SDC) $(CLUSTER_PLL_VIEWS) $(CLUSTER_LANE_VIEWS) \
	  $(TOOLS_DIR)/synth_block.tcl $(CLUSTER_SETTINGS))

$(ECO1_SYNTH_DIR)/synth/smem_cluster.v: $(ECO1_DIR)/stamps/synth
	$(CLUSTER_FLOW) RESULTS_DIR=$(ECO1_SYNTH_DIR) LOG_DIR=$(ECO1_SYNTH_DIR)/logs \
	  REPORTS_DIR=$(ECO1_SYNTH_DIR)/reports OBJECTS_DIR=$(ECO1_SYNTH_DIR)/objects \
	  VERILOG_FILES="$(ECO1_VERILOG)" do-synthesis

eco1-synth: $(ECO1_SYNTH_DIR)/synth/smem_cluster.v

# =============================================================================
# ECO on the released routed top
# =============================================================================
# The stage reads the release's routed database and the sign-off's extraction
# of it, adds the cone edits, the read data and the scan links, routes only the
# nets whose pins changed, and leaves 5_route.odb for the flow's finish.
ECO1_LAYOUT  := $(ECO1_DIR)/layout
ECO1_EDITS   := $(ECO1_DIR)/edits.tcl
ECO1_SCRIPTS := $(PROJECT_DIR)/flow/smem_cluster/eco1
ECO1_START   ?= $(CLUSTER_DIR)/6_final.odb
ECO1_SPEF    ?= $(SIGNOFF_OUT)/smem_cluster/parasitics
ECO1_LIBERTY  = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib*) \
                $(PROJECT_DIR)/views/clk_pll/clk_pll_ss.lib $(LANE_LIB_SLOW)

ECO1_FLOW = $(CLUSTER_FLOW) RESULTS_DIR=$(ECO1_LAYOUT) LOG_DIR=$(ECO1_LAYOUT)/logs \
  REPORTS_DIR=$(ECO1_LAYOUT)/reports OBJECTS_DIR=$(ECO1_LAYOUT)/objects

.PHONY: eco1-edits eco1-route eco1-final eco1-views eco1-image

$(ECO1_EDITS): $(ECO1_SYNTH_DIR)/synth/smem_cluster.v $(ECO1_SCRIPTS)/cone_edits.py
	$(PYTHON) $(ECO1_SCRIPTS)/cone_edits.py --netlist $< \
	  --registers $(ECO1_SYNTH_DIR)/synth/registers.tsv \
	  --released-registers $(CLUSTER_DIR)/synth/registers.tsv \
	  --liberty $(ECO1_LIBERTY) --out $@

eco1-edits: $(ECO1_EDITS)

$(ECO1_DIR)/stamps/route: $(ECO1_EDITS) FORCE
	$(call input_stamp,$@,$(ECO1_EDITS) $(ECO1_START) $(ECO1_SPEF)/SS.spef $(ECO1_SPEF)/FF.spef \
	  $(ECO1_SCRIPTS)/eco1.tcl $(CLUSTER_SDC) $(CLUSTER_FLOW_DIR)/fastroute.tcl $(CLUSTER_SETTINGS))

$(ECO1_LAYOUT)/5_route.odb: $(ECO1_DIR)/stamps/route
	rm -rf $(ECO1_LAYOUT)
	mkdir -p $(ECO1_LAYOUT)/logs $(ECO1_LAYOUT)/reports $(ECO1_LAYOUT)/objects
	cp $(CLUSTER_DIR)/5_route.sdc $(ECO1_LAYOUT)/5_route.sdc
	$(ECO1_FLOW) run RUN_SCRIPT=$(ECO1_SCRIPTS)/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
	  ECO_START=$(ECO1_START) ECO_SPEF=$(ECO1_SPEF) ECO_EDITS=$(ECO1_EDITS) \
	  ECO_SDC=$(PROJECT_DIR)/constraints/smem_cluster_func.sdc ECO_REPORT=$(ECO1_LAYOUT)/reports/eco1.txt \
	  > /dev/null
	@grep -h "^Error\|\[ERROR" $(ECO1_LAYOUT)/logs/eco1.log && exit 1 || true
	test -s $@

eco1-route: $(ECO1_LAYOUT)/5_route.odb

$(ECO1_LAYOUT)/final/smem_cluster.gds: $(ECO1_LAYOUT)/5_route.odb $(CLUSTER_LANE_GDS)
	$(ECO1_FLOW) do-finish
	$(ECO1_FLOW) do-gds
	mkdir -p $(ECO1_LAYOUT)/final
	cp $(ECO1_LAYOUT)/6_final.def $(ECO1_LAYOUT)/final/smem_cluster.def
	cp $(ECO1_LAYOUT)/6_final.gds $@

eco1-final: $(ECO1_LAYOUT)/final/smem_cluster.gds

# Abstract of the ECO's top, each corner in a session of its own with the
# sign-off's extraction, as cluster-views writes the release's
eco1-views: $(ECO1_LAYOUT)/final/smem_cluster.gds
	@rm -rf $(ECO1_LAYOUT)/views
	@for corner in ss ff tt; do \
	  spef=$(ECO1_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	  echo "eco1 views: $$corner corner from 6_final with $$spef"; \
	  $(ECO1_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEWS_DIR=$(ECO1_LAYOUT)/views VIEW_SPEF=$$spef \
	    VIEW_SDC=$(PROJECT_DIR)/constraints/smem_cluster_func.sdc \
	    VIEW_MACRO_LIBS="$(PROJECT_DIR)/views/clk_pll/clk_pll_$$corner.lib $(dir $(LANE_LEF))smem_lane_$$corner.lib" \
	    > /dev/null || exit 1; \
	  test -s $(ECO1_LAYOUT)/views/smem_cluster_$$corner.lib || { echo "no $$corner view"; exit 1; }; \
	  test -s $(ECO1_LAYOUT)/views/smem_cluster_$${corner}_clocks.csv || { echo "no $$corner clock latencies"; exit 1; }; \
	done
	test -s $(ECO1_LAYOUT)/views/smem_cluster.lef
	@grep -h "^Error\|\[ERROR" $(ECO1_LAYOUT)/logs/views_*.log && exit 1 || true

# =============================================================================
# Own checks on the ECO
# =============================================================================
# The checks of `make own` that the change can touch, on the ECO's layout and
# its sign-off run: four-state run of the patched RTL, scan shift through the
# chains with the new registers, the targets and flat timing. The patched PLL
# model reads the bench package's lock-loss flag, so the four-state run takes
# that package too. The lock-loss
# capture has an asynchronous clear and stays off the chains beside the reset
# synchronizers.
ECO1_SIGNOFF := $(SIGNOFF_OUT)/smem_cluster_eco1
ECO1_OWN     := $(ECO1_DIR)/own

.PHONY: eco1-own

eco1-own: eco1-src
	@status=0; \
	rm -rf $(ECO1_SRC)/scripts && mkdir -p $(ECO1_SRC)/scripts/own && cp -r $(OWN_DIR)/fourstate $(ECO1_SRC)/scripts/own/; \
	sed -i 's@^tb/models/clk_pll_model.sv@tb/smem_tb_pkg.sv\n&@' $(ECO1_SRC)/scripts/own/fourstate/cluster_fourstate.f; \
	cd $(ECO1_SRC) && $(PYTHON) $(OWN_DIR)/run_fourstate.py --simulator "$(OWN_SIM_RTL)" \
	  --level cluster:scripts/own/fourstate/cluster_fourstate.f:cluster_fourstate_tb \
	  --case tests/cases/tiny --out $(ECO1_OWN)/fourstate || status=1; \
	cd $(PROJECT_DIR); \
	$(MAKE) --no-print-directory own-scan OWN_BUILD=$(ECO1_OWN) OWN_CLUSTER_ODB=$(ECO1_LAYOUT)/6_final.odb \
	  OWN_SCAN_OFF_CHAIN="*_rst_sync.stage* *_lock_loss_capture.stage*" || status=1; \
	$(MAKE) --no-print-directory own-targets OWN_CLUSTER_DEF=$(ECO1_LAYOUT)/final/smem_cluster.def \
	  OWN_CLUSTER_REPORT=$(ECO1_SIGNOFF)/report.json || status=1; \
	$(MAKE) --no-print-directory own-flat OWN_BUILD=$(ECO1_OWN) \
	  OWN_FLAT_TOP_NETLIST=$(ECO1_SIGNOFF)/layout/final.v OWN_FLAT_TOP_SPEF=$(ECO1_SIGNOFF)/parasitics/CORNER.spef \
	  OWN_FLAT_VIEW_TIMING=$(ECO1_SIGNOFF)/timing OWN_CLUSTER_REPORT=$(ECO1_SIGNOFF)/report.json || status=1; \
	exit $$status

# Picture of the spine around the new cells, drawn by openroad from the DEF
eco1-image: $(ECO1_LAYOUT)/final/smem_cluster.gds
	IMAGE_LEFS="$(CLUSTER_LEFS)" IMAGE_DEF=$(ECO1_LAYOUT)/final/smem_cluster.def \
	  IMAGE_PNG=$(ECO1_LAYOUT)/reports/eco1_spine.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(THREADS) $(ECO1_SCRIPTS)/eco1_image.tcl \
	  > $(ECO1_LAYOUT)/logs/eco1_image.log 2>&1
	test -s $(ECO1_LAYOUT)/reports/eco1_spine.png
