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
