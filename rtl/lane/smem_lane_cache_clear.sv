// -----------------------------------------------------------------------------
// smem_lane_cache_clear.sv : sample cache invalidation pass
// -----------------------------------------------------------------------------
module smem_lane_cache_clear (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  output logic       active,
  output logic [7:0] index,
  output logic       clear_lines
);

  // One sample word a cycle, from every reset and on every start
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b1;
      index  <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      index  <= 8'd0;
    end else if (active) begin
      active <= (index != 8'd255);
      index  <= index + 8'd1;
    end
  end

  // Line valid bits are flip-flops and clear at once
  assign clear_lines = start;

endmodule
