// -----------------------------------------------------------------------------
// smem_pll_reset.sv : PLL control and reset control for mutant proofs
// -----------------------------------------------------------------------------
module smem_pll_reset (
  input  logic       ref_clk,
  input  logic       fabric_clk,
  input  logic       core_clk,
  input  logic       por_rst_n,
  input  logic       fabric_rst_n,
  input  logic       core_rst_n,
  input  logic       test_mode,

  input  logic       setting_write,
  input  logic [7:0] setting,
  input  logic       pll_lock,
  input  logic       outstanding_idle,

  output logic       lock_status,
  output logic [5:0] pll_divider,
  output logic       pll_enable,
  output logic       pll_bypass,
  output logic       fabric_rst_sync_n,
  output logic       fabric_flush_n,
  output logic       por_core_rst_n,
  output logic       core_run_n,
  output logic [7:0] lane_rst_n,
  output logic       lock_loss_n
);

  logic ref_rst_sync_n;
  logic setting_change;
  logic relock;

  // Wired as in the cluster top, with the PLL's lock as a free input
  smem_pll_ctrl u_pll_ctrl (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_sync_n),
    .setting_write  (setting_write),
    .setting        (setting),
    .setting_change (setting_change),
    .lock_status    (lock_status),
    .ref_clk        (ref_clk),
    .ref_rst_n      (ref_rst_sync_n),
    .test_mode      (test_mode),
    .relock         (relock),
    .pll_divider    (pll_divider),
    .pll_enable     (pll_enable),
    .pll_bypass     (pll_bypass),
    .pll_lock       (pll_lock)
  );

  smem_reset_ctrl u_reset_ctrl (
    .ref_clk            (ref_clk),
    .fabric_clk         (fabric_clk),
    .core_clk           (core_clk),
    .por_rst_n          (por_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .pll_setting_change (setting_change),
    .pll_relock         (relock),
    .pll_lock           (pll_lock),
    .pll_enable         (pll_enable),
    .pll_bypass         (pll_bypass),
    .outstanding_idle   (outstanding_idle),
    .fabric_rst_sync_n  (fabric_rst_sync_n),
    .fabric_flush_n     (fabric_flush_n),
    .ref_rst_sync_n     (ref_rst_sync_n),
    .por_core_rst_n     (por_core_rst_n),
    .core_run_n         (core_run_n),
    .lane_rst_n         (lane_rst_n),
    .lock_loss_n        (lock_loss_n)
  );

endmodule
