// -----------------------------------------------------------------------------
// smem_reset_sync_no_clear.sv : reset synchronizer without its clear
// -----------------------------------------------------------------------------
// Stands in for the module of the same name in the four-state check's failure
// demonstration: the stages never take the reset, so no domain is reset.
module smem_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= 1'b1;
    stage2 <= stage1;
  end

  assign rst_n = test_mode ? rst_n_async : stage2;

endmodule
