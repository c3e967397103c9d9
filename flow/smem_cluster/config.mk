# -----------------------------------------------------------------------------
# config.mk : flow settings of the cluster top
# -----------------------------------------------------------------------------

export DESIGN_NAME      = smem_cluster
export DESIGN_NICKNAME  = smem_cluster
export PLATFORM         = asap7

PROJECT_DIR            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON_DIR         = $(PROJECT_DIR)/flow/common
CLUSTER_FLOW_DIR        = $(PROJECT_DIR)/flow/smem_cluster

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
export ASAP7_USE_VT     = RVT LVT SLVT

# The lane abstract comes from the lane's flow; the PLL views are written from
# the clocking team's data.
LANE_LEF               ?= $(PROJECT_DIR)/build/smem_lane/views/smem_lane.lef
LANE_LIB_SLOW          ?= $(PROJECT_DIR)/build/smem_lane/views/smem_lane_ss.lib
LANE_LIB_FAST          ?= $(PROJECT_DIR)/build/smem_lane/views/smem_lane_ff.lib
PLL_VIEWS               = $(PROJECT_DIR)/views/clk_pll

export ADDITIONAL_LEFS  = $(PLL_VIEWS)/clk_pll.lef $(LANE_LEF)
export ADDITIONAL_LIBS  = $(PLL_VIEWS)/clk_pll_ss.lib $(LANE_LIB_SLOW)

# Synthesis reads the slow corner; repair works on both.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PLL_VIEWS)/clk_pll_ss.lib $(LANE_LIB_SLOW)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PLL_VIEWS)/clk_pll_ff.lib $(LANE_LIB_FAST)

# The platform sets this list after the design's settings, so override holds
# it. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The lanes and the PLL stay black boxes, given by their Liberty views, so
# neither the lane RTL nor the PLL's stub is read.
CLUSTER_FILE_LIST      ?= $(PROJECT_DIR)/rtl/cluster.f
CLUSTER_RTL             = $(addprefix $(PROJECT_DIR)/,$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(CLUSTER_FILE_LIST)))
export VERILOG_FILES    = $(filter-out $(PROJECT_DIR)/rtl/lane/% $(PROJECT_DIR)/rtl/top/clk_pll.sv,$(CLUSTER_RTL))
export SDC_FILE         = $(PROJECT_DIR)/constraints/smem_cluster_func.sdc
export SYNTH_EFFORT     = high
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/synth/smem_cluster.v

# The flow leaves scan enable free (see the constraints).
export SCAN_CONTROLS_FREE = 1
export FLOW_SDC_FILE    = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# A 2:1 outline from the lane's size: four lane columns with six equal
# channels of CLUSTER_CHANNEL um set the width, and the spine is what half of
# it leaves between the rows. The spine holds the west pin band of 17 um, the
# PLL with its 6 um ring, and a 2 um gap from the ring to the north row, so it
# must be 57 um at least. The fabric band holds the memory fabric pins over
# the east end of lane 1.
export CLUSTER_CHANNEL     = 11.232
export CLUSTER_EDGE        = 2.16
export CLUSTER_SPINE_MIN   = 57
export CLUSTER_PLL_INSET   = 6
export CLUSTER_PLL_RING    = 6
export CLUSTER_PLL_GAP     = 2
export CLUSTER_WEST_BAND   = 17
export CLUSTER_FABRIC_SPAN = 48
export CLUSTER_PORT_DEPTH  = 12

CLUSTER_OUTLINE         = python3 $(CLUSTER_FLOW_DIR)/outline.py \
                            --lef $(LANE_LEF) --channel $(CLUSTER_CHANNEL) --edge $(CLUSTER_EDGE) \
                            --core-margin 1.08 --min-spine $(CLUSTER_SPINE_MIN)
export DIE_AREA        := $(shell $(CLUSTER_OUTLINE) die)
export CORE_AREA       := $(shell $(CLUSTER_OUTLINE) core)

export IO_CONSTRAINTS   = $(CLUSTER_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL      = $(CLUSTER_FLOW_DIR)/tapcell.tcl
export PDN_TCL          = $(CLUSTER_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL     = $(PROJECT_DIR)/tools/cluster_noise.tcl

# Signals on M2 to M7; the supply mesh owns M8 and M9.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# West and east pins on M4 and M6, north pins on M5 and M7, two tracks a pin
export IO_PLACER_H      = M4 M6
export IO_PLACER_V      = M5 M7
export PLACE_PINS_ARGS  = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY    = 0.60
export LAYER_PARASITICS_FILE = $(CLUSTER_FLOW_DIR)/set_rc.tcl

# The top's own chains: 16 and 17 on the core clock, 18 on the fabric clock and
# 19 on the reference clock. No chain ends on a synchronizer's first stage.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_FLOW_DIR)/scan_stitch.tcl
export CLUSTER_SCAN_CHAINS = u_pll/clk_out {16 17} fabric_clk 18 ref_clk 19
export SCAN_CHAIN_END_EXCLUDE = *stage1*

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again after it,
# ahead of setup and hold repair at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(CLUSTER_FLOW_DIR)/post_cts.tcl
# Sign-off's extraction read setup and hold up to 9 ps worse than the flow's
# estimates at the memory fabric port and the PLL's pins, so both are
# repaired with that much in hand.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN  = 20

# -----------------------------------------------------------------------------
# Routing and GDS
# -----------------------------------------------------------------------------
export FASTROUTE_TCL    = $(CLUSTER_FLOW_DIR)/fastroute.tcl
# Hold repair pads the memory request outputs with more buffers than the
# routed layout's extraction needs. The routed database is trimmed back to
# 40 ps of setup where 20 ps of hold remain, about twice the sign-off's bars.
export PRE_FILLCELL_TCL = $(CLUSTER_FLOW_DIR)/port_eco.tcl
export PORT_ECO_SETUP_PS = 40
export PORT_ECO_HOLD_PS  = 20
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW_DIR)/global_route_final.tcl

# The lane's GDS is merged once its flow has written it. The PLL is a black box
# whose layout comes with the clocking team's views, and the kit's SRAMs inside
# the lanes have no layout of their own.
LANE_GDS               ?= $(PROJECT_DIR)/build/smem_lane/final/smem_lane.gds
export ADDITIONAL_GDS   = $(wildcard $(LANE_GDS))
export GDS_ALLOW_EMPTY  = clk_pll|fakeram.*$(if $(wildcard $(LANE_GDS)),,|smem_lane)
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW_DIR)/final_rc.tcl

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
export MODE_SDC_FILES   = $(PROJECT_DIR)/constraints/smem_cluster_func.sdc \
                          $(PROJECT_DIR)/constraints/smem_cluster_shift.sdc
