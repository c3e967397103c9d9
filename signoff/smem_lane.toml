# -----------------------------------------------------------------------------
# smem_lane.toml : sign-off configuration of the lane partition
# -----------------------------------------------------------------------------
include = "signoff/smem_lane.limits.toml"
design  = "designs/smem_lane.json"

[files]
synth = "build/smem_lane/synth/smem_lane.v"
def   = "build/smem_lane/final/smem_lane.def"
gds   = "build/smem_lane/final/smem_lane.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/smem_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smem_lane_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every lane output leaves a flip-flop and every input reaches one after a few
# gates, so 60% of the core period is left to the top's wires to the far lane.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
against   = "mean"

# Shift at 10 ns, budgeted like the top's scan ports
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
against   = "mean"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The kit ships no simulation model of this macro
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# Runs of the same testbench beyond the twelve of the design description, the
# most that its bench may hold: every step's bound with the protection
# holder's miss entry behind other contexts' refills, fills timed against the
# holder's replays, and the wake-up of a marked context when the holder
# retires with no fill to come.
[[extra_bench]]
top       = "lane_tb"
files     = ["tb/smem_tb_pkg.sv", "tb/lane_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=holder_order", "+test=holder_replay", "+test=holder_release"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# The seed record's reserved fields and its lane field are zero at a lane
# (the interface specification, section 4.1); the top fills in the lane.
[[allow]]
what   = "constant_output"
names  = [
  "result_data[41]", "result_data[42]", "result_data[43]", "result_data[44]", "result_data[45]", "result_data[46]",
  "result_data[47]", "result_data[56]", "result_data[57]", "result_data[58]", "result_data[59]", "result_data[60]",
  "result_data[61]", "result_data[62]", "result_data[63]", "result_data[96]", "result_data[97]", "result_data[98]",
  "result_data[99]", "result_data[100]", "result_data[101]", "result_data[102]", "result_data[103]", "result_data[104]",
  "result_data[105]", "result_data[106]", "result_data[107]", "result_data[108]", "result_data[109]", "result_data[110]",
  "result_data[111]", "result_data[112]", "result_data[113]", "result_data[114]", "result_data[115]", "result_data[116]",
  "result_data[117]", "result_data[118]", "result_data[119]", "result_data[120]", "result_data[121]", "result_data[122]",
  "result_data[123]", "result_data[124]", "result_data[125]",
]
reason = "reserved fields and the lane field of the seed record are zero at the lane"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The flip-flops are swapped for scan flip-flops after the floorplan and the
# chains are stitched after the first global placement, so the RTL's scan ports
# are tied off or unread and functional mode holds the enable low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The testbench's sustained workload gives the activity, at the functional
# mode's period.
[power]
mode     = "func"
workload = "test=workload"
