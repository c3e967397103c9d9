# -----------------------------------------------------------------------------
# config.mk : flow settings of the lane partition
# -----------------------------------------------------------------------------

export DESIGN_NAME                    = smem_lane
export DESIGN_NICKNAME                = smem_lane
export PLATFORM                       = asap7

PROJECT_DIR                          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON_DIR                       = $(PROJECT_DIR)/flow/common
LANE_FLOW_DIR                         = $(PROJECT_DIR)/flow/smem_lane

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
export ASAP7_USE_VT                   = RVT LVT SLVT

LANE_MACROS                           = fakeram_256x64 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS                = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS                = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Synthesis reads the slow corner; repair works on both. The SRAMs have one
# typical view, which both corners share under a wider derate.
export CORNER                         = WC
export CORNERS                        = slow fast
export SLOW_LIB_FILES                 = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                 = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design's settings, so override holds
# it. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
LANE_FILE_LIST                       ?= $(PROJECT_DIR)/rtl/lane.f
export VERILOG_FILES                  = $(addprefix $(PROJECT_DIR)/,$(shell sed -e 's@//.*@@' -e 's@#.*@@' $(LANE_FILE_LIST)))
export SDC_FILE                       = $(PROJECT_DIR)/constraints/smem_lane_func.sdc
export SYNTH_EFFORT                   = high
export SYNTH_NETLIST_FILES            = $(RESULTS_DIR)/synth/smem_lane.v

# The flow leaves scan enable and test mode free (see the constraints).
export SCAN_CONTROLS_FREE             = 1
export FLOW_SDC_FILE                  = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The area is sized by the trial placement (make lane-cts), with scan, clock
# tree and hold buffers in, for 54% of the core taken by cells, taps and SRAMs.
# The die is 21.33 um wider than tall, so that two rows of four lanes with the
# spine between them make the cluster's 2:1 outline. Its core height of 409
# rows holds the west SRAM column with 0.55 um to spare.
export DIE_AREA                      = 0 0 133.920 112.590
export CORE_AREA                     = 0.864 1.08 133.056 111.510

export FOOTPRINT_TCL                  = $(LANE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL             = $(FLOW_COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL            = $(LANE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO               = 2 2
export MACRO_ROWS_HALO_X              = 2
export MACRO_ROWS_HALO_Y              = 2
export PDN_TCL                        = $(LANE_FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER              = M2
export MAX_ROUTING_LAYER              = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY                  = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAIN_END_EXCLUDE         = *stage1*

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# One tree of LVT buffers from the clock port, BUFx12 at the branches and
# BUFx24 at the root, with its wires priced on M5. The SRAMs' clock pins stay
# off it and get leaf buffers of their own afterwards (pre_cts.tcl,
# post_cts.tcl). The 182 clock gates are sinks of the trunk, and their branches
# are balanced against the ungated registers within the skew bound.
export PRE_CTS_TCL                    = $(LANE_FLOW_DIR)/pre_cts.tcl
export CTS_ARGS                       = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                        -root_buf BUFx24_ASAP7_75t_L \
                                        -max_skew 30 -apply_ndr root_only
export SKIP_CTS_REPAIR_TIMING         = 1
export POST_CTS_TCL                   = $(LANE_FLOW_DIR)/post_cts.tcl

# Flat timing across the cluster reads hold inside a lane 4 to 6 ps worse than
# the lane alone, so hold is repaired to 10 ps over the 8 ps uncertainty.
export HOLD_SLACK_MARGIN              = 10

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
export MODE_SDC_FILES                 = $(PROJECT_DIR)/constraints/smem_lane_func.sdc \
                                        $(PROJECT_DIR)/constraints/smem_lane_shift.sdc

# The equivalence proof holds scan enable low and leaves the scan outputs out;
# the chains are proved by the scan shift simulation.
export PROOF_CLOCKS                   = clk
export PROOF_CONSTANTS                = scan_en=0
export PROOF_REMOVED_PORTS            = scan_out
export PROOF_REMOVED_CELLS            = TAPCELL*

# -----------------------------------------------------------------------------
# Routing and finishing
# -----------------------------------------------------------------------------
include $(LANE_FLOW_DIR)/route.mk
