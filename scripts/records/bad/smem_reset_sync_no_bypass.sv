// -----------------------------------------------------------------------------
// smem_reset_sync_no_bypass.sv : reset synchronizer that ignores test mode
// -----------------------------------------------------------------------------
// Stands in for the module of the same name to show that the assertion
// reset_pin_in_test fails when test mode keeps the synchronized reset.
module smem_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = stage2;

endmodule
