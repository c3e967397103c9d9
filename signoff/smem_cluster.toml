# -----------------------------------------------------------------------------
# smem_cluster.toml : sign-off configuration of the cluster top
# -----------------------------------------------------------------------------
include = ["signoff/smem_cluster.limits.toml", "flow/smem_cluster/bumps.toml"]
design  = "designs/smem_cluster.json"

# The die checks 360 DRC windows, and a whole run takes hours
patience = 4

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
# Forwarded clock
# -----------------------------------------------------------------------------
# The memory fabric ports are timed against core_clk_out at its pin. It is the
# core clock taken out of the block, so it has the core clock's period and
# uncertainties in the functional mode.
[[timing.clock]]
name           = ["core_clk_out"]
modes          = ["func"]
period_ns      = 1.1765
uncertainty_ns = [0.008, 0.035]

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

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The top's flip-flops are swapped for scan flip-flops after the floorplan and
# chained by location after the first placement. Chains 16 and 17 run on the
# core clock, 18 on the fabric clock and 19 on the reference clock, from ports
# that the RTL leaves unread or ties low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]",
          "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage  = "layout"
reason = "scan flip-flops and the top's four chains are added in the layout, after synthesis"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The bump list feeds VDD, VSS and VDD_PLL at the M9 straps under each bump.
# Each lane draws what its own sign-off run measured in its workload (28.13 mW, lane-signoff-2),
# so that the top's drop counts the lanes' current through the top's grid.
[power]
mode = "func"
macro_mw.smem_lane = 28.13

# -----------------------------------------------------------------------------
# Clock domain crossings and asynchronous inputs
# -----------------------------------------------------------------------------
# Single-bit flags, the Gray-coded FIFO pointers and the PLL's lock enter two
# flip-flop synchronizers in the receiving domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_transfer.request", "u_cfg_transfer.ack", "u_snapshot.request", "u_snapshot.ack",
          "u_pll_ctrl.request", "u_pll_ctrl.ack", "u_pll.lock", "u_lane*.status_idle",
          "u_read_input.u_fifo.wr_gray", "u_read_input.u_fifo.rd_gray",
          "u_read_input.u_fifo.wr_up", "u_read_input.u_fifo.rd_up",
          "u_result_collect.u_fifo.wr_gray", "u_result_collect.u_fifo.rd_gray",
          "u_result_collect.u_fifo.wr_up", "u_result_collect.u_fifo.rd_up"]
gated_by = ["u_reset_ctrl.drained"]
reason = "request and acknowledge flags of the handshakes, Gray-coded FIFO pointers, reset-done flags of the FIFO halves, the PLL's lock and the lanes' idle flags, each a level held until the other side answers; the core domain's synchronizers are also cleared while the memory port drains after a core reset"

# Data that a handshake or a FIFO holds still while its flag crosses, loaded
# by an enable that follows from the flag's synchronizer
[[crossing]]
scheme = "qualified"
from   = ["u_cfg_transfer.held_settings", "u_cfg_transfer.held_enable", "u_cfg_transfer.held_changed",
          "u_snapshot.steps_captured", "u_snapshot.cycle_captured",
          "u_pll_ctrl.held",
          "u_read_input.u_fifo.storage", "u_result_collect.u_fifo.storage"]
reason = "configuration, counter snapshots and PLL settings are held from the request until the acknowledge; a FIFO word is written before the pointer that shows it"

# The power-on synchronizer of the core domain masks the memory fabric's valid
# and ready directly, so that they are low from the first core clock edge. Its
# clear holds until the reference side's power-on synchronizer has released.
[[crossing]]
scheme = "other"
from   = ["u_reset_ctrl.clock_seen", "u_reset_ctrl.u_por_ref_rst_sync.stage2"]
to     = ["mem_req_valid", "mem_rsp_ready"]
reason = "assertion of the core domain's power-on reset through its synchronizer's asynchronous clear; release is synchronous to core_clk"

# Synthesis builds the test-mode multiplexer of the reference side's power-on
# synchronizer, which clears clock_seen, as an OA222 with the consensus term of
# its two data inputs. With test_mode at 0 its output is the synchronizer's
# second stage whatever por_rst_n does, so the pin reaches clock_seen in the
# structure only.
[[crossing]]
scheme = "other"
from   = ["por_rst_n"]
to     = ["u_reset_ctrl.clock_seen"]
reason = "clock_seen is cleared by the reference side's power-on synchronizer, whose output is its second stage in the functional mode; the pin enters only the consensus term of the multiplexer that passes it in test mode, which carries nothing while test_mode is low"

# Reset inputs and the conditions that hold the core in reset enter the reset
# synchronizers' asynchronous clears only. The core-clock synchronizer that
# has seen a core reset holds the fabric side's synchronizer of it.
[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n", "core_rst_n", "por_rst_n",
          "u_pll.lock", "u_pll_ctrl.current[7]", "u_pll_ctrl.relock", "u_pll_ctrl.setting_change",
          "u_reset_ctrl.clock_seen", "u_reset_ctrl.u_por_ref_rst_sync.stage2",
          "u_reset_ctrl.u_fabric_core_rst_sync.stage2",
          "u_reset_ctrl.u_ref_rst_sync.stage2", "u_reset_ctrl.u_core_taken_rst_sync.stage2"]
reason = "resets are asserted asynchronously and released through the reset synchronizer of each domain; the PLL's lock, its bypass and a setting change hold the core domain in reset; the fabric side of a core reset is released only once the core clock's synchronizer has seen the reset"

# The lock-loss capture behind PLL_EVENTS is a reset synchronizer on the
# fabric clock, cleared by the same term that holds the core for lock, which
# also takes the PLL's enable.
[[crossing]]
scheme = "reset"
from   = ["u_pll_ctrl.current[6]"]
to     = ["u_reset_ctrl.u_lock_loss_capture.stage*"]
reason = "the PLL's enable is one condition of the lock-loss term, which clears the capture's two flip-flops asynchronously; they are released through the fabric clock, and the fabric side takes their output through a two-flop synchronizer"

# The lanes' scan inputs carry nothing while scan_en is low.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan inputs stay still in functional mode and only shift with scan_en high"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# The register map decodes ahb_haddr[11:2] and only HTRANS[1], which tells
# NONSEQ and SEQ from IDLE and BUSY; burst type, protection and lock carry
# nothing for a register slave (the interface specification, sections 2 and 6).
[[allow]]
what   = "unread_input"
names  = [
  "ahb_haddr[0]",
  "ahb_haddr[1]",
  "ahb_haddr[12]",
  "ahb_haddr[13]",
  "ahb_haddr[14]",
  "ahb_haddr[15]",
  "ahb_haddr[16]",
  "ahb_haddr[17]",
  "ahb_haddr[18]",
  "ahb_haddr[19]",
  "ahb_haddr[20]",
  "ahb_haddr[21]",
  "ahb_haddr[22]",
  "ahb_haddr[23]",
  "ahb_haddr[24]",
  "ahb_haddr[25]",
  "ahb_haddr[26]",
  "ahb_haddr[27]",
  "ahb_haddr[28]",
  "ahb_haddr[29]",
  "ahb_haddr[30]",
  "ahb_haddr[31]",
  "ahb_hburst",
  "ahb_hprot",
  "ahb_hmastlock",
  "ahb_htrans[0]",
]
reason = "AHB-Lite signals that a register slave with word access does not decode"

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# A run of the same testbench beside the design description's ten: a power-on
# reset alone in mid-traffic, with the memory fabric answering late.
[[extra_bench]]
top       = "cluster_tb"
files     = ["tb/smem_tb_pkg.sv", "tb/cluster_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=por_reset"]

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------
# The lane partition is hardened and signed off at its own level, whose bench
# draws and catches its mutants, so the top's draw covers the top's own logic.
[[mutants.keep]]
module = "smem_lane"
reason = "the lane partition draws its mutants at its own level, against its own bench"
