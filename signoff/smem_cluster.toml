# -----------------------------------------------------------------------------
# smem_cluster.toml : sign-off configuration of the cluster top
# -----------------------------------------------------------------------------
include = "signoff/smem_cluster.limits.toml"
design  = "designs/smem_cluster.json"

[files]
synth = "build/smem_cluster/synth/smem_cluster.v"
def   = "build/smem_cluster/final/smem_cluster.def"
gds   = "build/smem_cluster/final/smem_cluster.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/smem_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smem_cluster_shift.sdc"]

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

[[macro]]
name  = "clk_pll"
lef   = "views/clk_pll/clk_pll.lef"
lib   = { slow = "views/clk_pll/clk_pll_ss.lib", typical = "views/clk_pll/clk_pll_tt.lib", fast = "views/clk_pll/clk_pll_ff.lib" }
model = ["tb/models/clk_pll_model.sv"]

[[macro]]
name = "smem_lane"
lef  = "build/smem_lane/views/smem_lane.lef"
gds  = "build/smem_lane/final/smem_lane.gds"
lib  = { slow = "build/smem_lane/views/smem_lane_ss.lib", typical = "build/smem_lane/views/smem_lane_tt.lib", fast = "build/smem_lane/views/smem_lane_ff.lib" }
