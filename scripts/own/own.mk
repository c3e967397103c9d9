# -----------------------------------------------------------------------------
# own.mk : the project's own sign-off checks
# -----------------------------------------------------------------------------
# Included at the end of the project's Makefile, which gives PROJECT_DIR,
# TOOLS_DIR, BUILD_DIR, FLOW_HOME, PYTHON, PNR_EXE, PNR_ARGS, LANE_DIR,
# CLUSTER_DIR, LANE_LEFS, LANE_LEF and the lane's utilization target.

include $(TOOLS_DIR)/own_checks.mk

OWN_DIR       := $(PROJECT_DIR)/scripts/own
OWN_BUILD     := $(BUILD_DIR)/own
SIGNOFF_OUT   := $(BUILD_DIR)/signoff
OWN_CELLS_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_SRAM_MODELS = $(addprefix $(PROJECT_DIR)/tb/models/,fakeram_256x64.sv fakeram7_256x32.sv fakeram7_128x64.sv)

# Layouts: the final one of each level where it exists, else the placed one
OWN_LANE_ODB    ?= $(firstword $(wildcard $(LANE_DIR)/6_final.odb) $(LANE_DIR)/3_place.odb)
OWN_CLUSTER_ODB ?= $(firstword $(wildcard $(CLUSTER_DIR)/6_final.odb) $(CLUSTER_DIR)/3_place.odb)
OWN_LANE_DEF    ?= $(firstword $(wildcard $(LANE_DIR)/final/smem_lane.def) $(LANE_DIR)/3_place.def)
OWN_CLUSTER_DEF ?= $(firstword $(wildcard $(CLUSTER_DIR)/final/smem_cluster.def) $(CLUSTER_DIR)/3_place.def)

# Reports of the sign-off's whole runs
OWN_LANE_REPORT    ?= $(SIGNOFF_OUT)/smem_lane/report.json
OWN_CLUSTER_REPORT ?= $(SIGNOFF_OUT)/smem_cluster/report.json

.PHONY: own own-fourstate own-scan own-targets own-flat own-mutant-proofs own-throughput throughput-diagnose

# Every check runs, and the target fails if any of them failed.
own:
	@status=0; \
	for check in own-fourstate own-scan own-targets own-flat own-mutant-proofs own-throughput; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# =============================================================================
# Four-state runs of both levels' RTL
# =============================================================================
own-fourstate:
	cd $(PROJECT_DIR) && $(PYTHON) $(OWN_DIR)/run_fourstate.py --simulator "$(OWN_SIM_RTL)" \
	  --level lane:scripts/own/fourstate/lane_fourstate.f:lane_fourstate_tb \
	  --level cluster:scripts/own/fourstate/cluster_fourstate.f:cluster_fourstate_tb \
	  --case tests/cases/tiny --out $(OWN_BUILD)/fourstate

# =============================================================================
# Scan shift through every chain, lane first, then the top through the lanes
# =============================================================================
# Both levels hold scan enable to the tester's rule that the top's bound on it
# sets, since the lanes' scan enable comes from the top's port.
# Flip-flops with no scan twin, which stay off the chains
OWN_SCAN_OFF_CHAIN ?= *_rst_sync.stage* *_lock_loss_capture.stage*

OWN_SCAN = $(PYTHON) $(OWN_DIR)/scan_chains.py --cells $(OWN_CELLS_DIR) --simulate "$(OWN_SIM_GATE)" \
  --hold test_mode=1 --scan-enable-bound $(PROJECT_DIR)/constraints/smem_cluster_func.sdc \
  --scan-enable-timing $(OWN_DIR)/scan_enable_timing.sv

own-scan:
	@mkdir -p $(OWN_BUILD)/scan
	@status=0; \
	echo "lane netlist from $(OWN_LANE_ODB)"; \
	rm -f $(OWN_BUILD)/scan/smem_lane.v; \
	NETLIST_ODB=$(OWN_LANE_ODB) NETLIST_OUT=$(OWN_BUILD)/scan/smem_lane.v \
	  $(PNR_EXE) $(PNR_ARGS) $(OWN_DIR)/write_netlist.tcl > $(OWN_BUILD)/scan/smem_lane_netlist.log 2>&1 || \
	  { echo "FAIL  lane netlist, see $(OWN_BUILD)/scan/smem_lane_netlist.log"; status=1; }; \
	$(OWN_SCAN) --netlist $(OWN_BUILD)/scan/smem_lane.v --top smem_lane --models $(OWN_SRAM_MODELS) \
	  --clock clk --sim-files $(OWN_SRAM_MODELS) --out $(OWN_BUILD)/scan/smem_lane || status=1; \
	echo "cluster netlist from $(OWN_CLUSTER_ODB)"; \
	rm -f $(OWN_BUILD)/scan/smem_cluster.v; \
	NETLIST_ODB=$(OWN_CLUSTER_ODB) NETLIST_OUT=$(OWN_BUILD)/scan/smem_cluster.v \
	  $(PNR_EXE) $(PNR_ARGS) $(OWN_DIR)/write_netlist.tcl > $(OWN_BUILD)/scan/smem_cluster_netlist.log 2>&1 || \
	  { echo "FAIL  cluster netlist, see $(OWN_BUILD)/scan/smem_cluster_netlist.log"; status=1; }; \
	$(OWN_SCAN) --netlist $(OWN_BUILD)/scan/smem_cluster.v --top smem_cluster \
	  --models $(OWN_SRAM_MODELS) $(PROJECT_DIR)/tb/smem_tb_pkg.sv $(PROJECT_DIR)/tb/models/clk_pll_model.sv $(PROJECT_DIR)/rtl/lane/smem_lane.sv \
	  --block smem_lane=$(OWN_BUILD)/scan/smem_lane/smem_lane_chains.json \
	  --clock ref_clk --clock fabric_clk $(foreach pattern,$(OWN_SCAN_OFF_CHAIN),--off-chain '$(pattern)') \
	  --sim-files $(OWN_SRAM_MODELS) $(PROJECT_DIR)/tb/smem_tb_pkg.sv $(PROJECT_DIR)/tb/models/clk_pll_model.sv $(OWN_BUILD)/scan/smem_lane.v \
	  --out $(OWN_BUILD)/scan/smem_cluster || status=1; \
	exit $$status

# =============================================================================
# Targets that the sign-off does not measure
# =============================================================================
# Further options of the script, such as other bounds
OWN_TARGETS_ARGS ?=

own-targets:
	$(PYTHON) $(OWN_DIR)/check_targets.py --lane-def $(OWN_LANE_DEF) --cluster-def $(OWN_CLUSTER_DEF) \
	  --lef $(LANE_LEFS) $(PROJECT_DIR)/views/clk_pll/clk_pll.lef $(LANE_LEF) \
	  --utilization $(LANE_UTILIZATION) --tolerance $(LANE_UTILIZATION_TOLERANCE) \
	  --ir-lane $(OWN_LANE_REPORT) --ir-cluster $(OWN_CLUSTER_REPORT) $(OWN_TARGETS_ARGS)

# =============================================================================
# Flat timing across the top and its lanes, one session a mode and corner
# =============================================================================
# The sign-off's whole runs leave each level's netlist and parasitics in
# their out folders; a netlist or SPEF given on the command line replaces them.
# The constraints must be those that the top's sign-off read, and its timing
# folder gives the registers and arrivals that the port budgets count from.
OWN_FLAT_CONSTRAINTS  ?= $(PROJECT_DIR)/constraints
OWN_FLAT_TOP_NETLIST  ?= $(SIGNOFF_OUT)/smem_cluster/layout/final.v
OWN_FLAT_LANE_NETLIST ?= $(SIGNOFF_OUT)/smem_lane/layout/final.v
OWN_FLAT_TOP_SPEF     ?= $(SIGNOFF_OUT)/smem_cluster/parasitics/CORNER.spef
OWN_FLAT_LANE_SPEF    ?= $(SIGNOFF_OUT)/smem_lane/parasitics/CORNER.spef
OWN_FLAT_VIEW_TIMING  ?= $(SIGNOFF_OUT)/smem_cluster/timing

own-flat:
	@mkdir -p $(OWN_BUILD)/flat
	@status=0; passed=0; failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    tag=$$([ $$corner = slow ] && echo SS || echo FF); \
	    log=$(OWN_BUILD)/flat/$${mode}_$$corner.log; \
	    start=$$(date +%s); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(OWN_BUILD)/flat \
	    FLAT_TOP_NETLIST=$(OWN_FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(OWN_FLAT_LANE_NETLIST) \
	    FLAT_TOP_SPEF=$$(echo $(OWN_FLAT_TOP_SPEF) | sed "s/CORNER/$$tag/") \
	    FLAT_LANE_SPEF=$$(echo $(OWN_FLAT_LANE_SPEF) | sed "s/CORNER/$$tag/") \
	    FLAT_REPORT=$(OWN_CLUSTER_REPORT) FLAT_LANE_REPORT=$(OWN_LANE_REPORT) \
	    FLAT_VIEW_TIMING=$(OWN_FLAT_VIEW_TIMING) FLAT_CONSTRAINTS=$(OWN_FLAT_CONSTRAINTS) FLOW_HOME=$(FLOW_HOME) \
	      $(PNR_EXE) $(PNR_ARGS) $(OWN_DIR)/flat_timing.tcl > $$log 2>&1 || status=1; \
	    echo "$$mode at $$corner: $$(( $$(date +%s) - start )) s, $$log"; \
	    grep -E '^(PASS|FAIL)  ' $$log || { echo "FAIL  flat $$mode $$corner  no result, see $$log"; status=1; }; \
	    passed=$$((passed + $$(grep -c '^PASS  ' $$log))); \
	    failed=$$((failed + $$(grep -c '^FAIL  ' $$log))); \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status

# =============================================================================
# Lane port budgets from the sign-off and flat timing
# =============================================================================
# Reads the reports of the last own-flat and sign-off runs; name the run and
# the commit that its layouts were built at.
LANE_BUDGET_RUN    ?=
LANE_BUDGET_COMMIT ?=

.PHONY: lane-budgets
lane-budgets:
	@test -n "$(LANE_BUDGET_RUN)" -a -n "$(LANE_BUDGET_COMMIT)" || \
	  { echo "FAIL  lane budgets  set LANE_BUDGET_RUN and LANE_BUDGET_COMMIT"; exit 1; }
	$(PYTHON) $(OWN_DIR)/lane_budgets.py --constraints $(OWN_FLAT_CONSTRAINTS)/smem_lane_func.sdc \
	  --pins $(PROJECT_DIR)/flow/smem_lane/pins.tcl --lane-timing $(SIGNOFF_OUT)/smem_lane/timing \
	  --reports $(OWN_LANE_REPORT) $(OWN_CLUSTER_REPORT) --flat $(OWN_BUILD)/flat \
	  --run "$(LANE_BUDGET_RUN)" --commit $(LANE_BUDGET_COMMIT) --out $(PROJECT_DIR)/doc/lane_budgets.rst

# =============================================================================
# Mutants that the sign-off's proof leaves undecided, proved at their module,
# at the lane's search stages S2 to S6 (proofs/smem_lane_stages.sv) or at its
# line tag hits (proofs/smem_lane_line_tag_hits.sv)
# =============================================================================
# Sequential equivalence with Yosys and ABC's reachability engine, each clock
# a free input. The equivalence checker of the tool layer gave no answer on
# the first of these mutants (Tools, section 4).
own-mutant-proofs:
	cd $(PROJECT_DIR) && $(PYTHON) $(OWN_DIR)/mutant_proofs.py --list scripts/own/mutant_proofs.csv \
	  --out $(OWN_BUILD)/mutant_proofs

# =============================================================================
# Cluster workload on many seeds
# =============================================================================
# Every seed's lowest lane must reach the throughput goal. OWN_THROUGHPUT_ROOT
# names another tree (rtl/, tb/, tests/cases/) to sweep, such as a release's.
OWN_THROUGHPUT_ROOT  ?= $(PROJECT_DIR)
OWN_THROUGHPUT_SEEDS ?= 1-40
OWN_THROUGHPUT_JOBS  ?= 8
THROUGHPUT_SCRIPT    := $(PYTHON) $(PROJECT_DIR)/scripts/throughput/throughput.py

own-throughput:
	$(THROUGHPUT_SCRIPT) sweep --simulator "$(SIM_BUILD)" --root $(OWN_THROUGHPUT_ROOT) \
	  --seeds $(OWN_THROUGHPUT_SEEDS) --bar 0.95 --jobs $(OWN_THROUGHPUT_JOBS) \
	  --out $(OWN_BUILD)/throughput --table $(OWN_BUILD)/throughput/seeds.txt

# Bubble counts of each lane inside the workload's window, for run records
throughput-diagnose:
	$(THROUGHPUT_SCRIPT) diagnose --simulator "$(SIM_BUILD)" --root $(OWN_THROUGHPUT_ROOT) \
	  --seeds $(OWN_THROUGHPUT_SEEDS) --jobs $(OWN_THROUGHPUT_JOBS) \
	  --out $(OWN_BUILD)/throughput-diagnose --table $(OWN_BUILD)/throughput-diagnose/counts.txt

# =============================================================================
# Workload reads on sample tables beyond the preload's range
# =============================================================================
# The lane workload on each table at the lane testbench's fill latency and at
# the cluster's. A run below the throughput goal is printed as a miss and does
# not fail the target; a run that fails or cannot be read does. Add cluster to
# THROUGHPUT_INDEX_BENCHES for the cluster workload on each table and seed.
THROUGHPUT_INDEX_RANKS   ?= 256 16000
THROUGHPUT_INDEX_BENCHES ?= lane
THROUGHPUT_INDEX_SEEDS   ?= 1
THROUGHPUT_INDEX_ROOT    ?= $(PROJECT_DIR)

.PHONY: throughput-index
throughput-index:
	$(PYTHON) $(PROJECT_DIR)/scripts/throughput/index_runs.py --simulator "$(SIM_BUILD)" \
	  --root $(THROUGHPUT_INDEX_ROOT) --ranks $(THROUGHPUT_INDEX_RANKS) --benches $(THROUGHPUT_INDEX_BENCHES) \
	  --seeds $(THROUGHPUT_INDEX_SEEDS) --out $(OWN_BUILD)/throughput-index \
	  --table $(OWN_BUILD)/throughput-index/table.txt
