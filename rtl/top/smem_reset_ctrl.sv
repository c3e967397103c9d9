// -----------------------------------------------------------------------------
// smem_reset_ctrl.sv : reset synchronizers, core hold and drain
// -----------------------------------------------------------------------------
module smem_reset_ctrl (
  input  logic       ref_clk,
  input  logic       fabric_clk,
  input  logic       core_clk,
  input  logic       por_rst_n,
  input  logic       fabric_rst_n,
  input  logic       core_rst_n,
  input  logic       test_mode,

  input  logic       pll_setting_change,
  input  logic       pll_relock,
  input  logic       pll_lock,
  input  logic       pll_enable,
  input  logic       pll_bypass,
  input  logic       outstanding_idle,

  output logic       fabric_rst_sync_n,
  output logic       fabric_flush_n,
  output logic       ref_rst_sync_n,
  output logic       por_core_rst_n,
  output logic       core_run_n,
  output logic [7:0] lane_rst_n,
  output logic       lock_loss_n
);

  logic cluster_rst_n;
  logic por_ref_rst_n;
  logic clock_seen;
  logic clock_good;
  logic core_hold_n;
  logic fabric_core_rst_n;
  logic core_rst_sync_n;
  logic core_reset_taken_n;
  logic drained;
  logic lock_loss;

  // ---------------------------------------------------------------------------
  // Asynchronous reset terms
  // ---------------------------------------------------------------------------

  assign cluster_rst_n = por_rst_n & fabric_rst_n;

  // The core clock is valid while the PLL is locked or bypassed and no
  // setting change is on its way. Scan shift takes the reset pins alone.
  assign clock_good  = test_mode | (~pll_setting_change & ~pll_relock & (pll_lock | pll_bypass));
  assign core_hold_n = cluster_rst_n & core_rst_n & ref_rst_sync_n & clock_good;

  // The hold of the core by a loss of lock alone, outside every reset, change
  // and relock. Each of its rises is a lock-loss event.
  assign lock_loss = ~pll_lock & pll_enable & ~pll_bypass & ~test_mode & ~pll_setting_change & ~pll_relock
                   & cluster_rst_n & ref_rst_sync_n & fabric_rst_sync_n;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  smem_reset_sync u_fabric_rst_sync (
    .clk         (fabric_clk),
    .rst_n_async (cluster_rst_n),
    .test_mode   (test_mode),
    .rst_n       (fabric_rst_sync_n)
  );

  smem_reset_sync u_ref_rst_sync (
    .clk         (ref_clk),
    .rst_n_async (cluster_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ref_rst_sync_n)
  );

  // The core clock does not run during the power-on reset, so the core-side
  // power-on synchronizer is held until the PLL has locked once. Its flops
  // then see clock edges while cleared, from any start state. The clear also
  // holds until the reference side's synchronizer has released, so a pulse
  // that ends before the next ref_clk edge, and leaves clock_seen set until
  // that edge, still holds the core side until clock_seen rises again.
  smem_reset_sync u_por_ref_rst_sync (
    .clk         (ref_clk),
    .rst_n_async (por_rst_n),
    .test_mode   (test_mode),
    .rst_n       (por_ref_rst_n)
  );

  always_ff @(posedge ref_clk) begin
    if (!por_ref_rst_n) begin
      clock_seen <= 1'b0;
    end else if (~pll_relock) begin
      clock_seen <= 1'b1;
    end
  end

  smem_reset_sync u_por_rst_sync (
    .clk         (core_clk),
    .rst_n_async (por_rst_n & ((por_ref_rst_n & clock_seen) | test_mode)),
    .test_mode   (test_mode),
    .rst_n       (por_core_rst_n)
  );

  // The fabric side is released only after two core clock edges have seen
  // the reset, because a pulse shorter than a core cycle would otherwise let
  // the fabric halves of the FIFOs read pointers that the core side has not
  // yet cleared.
  smem_reset_sync u_core_taken_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_hold_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_taken_n)
  );

  // Fabric-side view of a core reset, which flushes the fabric halves of the
  // two FIFOs and restarts the configuration transfer
  smem_reset_sync u_fabric_core_rst_sync (
    .clk         (fabric_clk),
    .rst_n_async (core_hold_n & core_reset_taken_n),
    .test_mode   (test_mode),
    .rst_n       (fabric_core_rst_n)
  );

  // The core leaves reset only after the fabric side has seen the reset and
  // released it, so neither FIFO half can read a stale pointer of the other.
  smem_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_hold_n & fabric_core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n)
  );

  assign fabric_flush_n = fabric_rst_sync_n & fabric_core_rst_n;

  // Lock-loss capture. The event clears this synchronizer asynchronously, as
  // the same term clears the core's, so a pulse of any width that holds the
  // core is kept low until two fabric clock edges after it ends.
  smem_reset_sync u_lock_loss_capture (
    .clk         (fabric_clk),
    .rst_n_async (~lock_loss),
    .test_mode   (test_mode),
    .rst_n       (lock_loss_n)
  );

  // ---------------------------------------------------------------------------
  // Drain after a core reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      drained <= 1'b0;
    end else if (outstanding_idle) begin
      drained <= 1'b1;
    end
  end

  assign core_run_n = core_rst_sync_n & drained;

  // One reset register a lane, next to its pins
  always_ff @(posedge core_clk) begin
    lane_rst_n <= {8{core_run_n}};
  end

endmodule
