// -----------------------------------------------------------------------------
// smem_lane_round_robin_no_reset.sv : arbiter whose pointer has no reset
// -----------------------------------------------------------------------------
// Stands in for the lane's module of the same name in the four-state check's
// failure demonstration: the pointer stays unknown until the first grant.
module smem_lane_round_robin #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  assign masked       = request & after_last;
  assign masked_grant = masked & (~masked + WIDTH'(1));
  assign plain_grant  = request & (~request + WIDTH'(1));
  assign grant        = (|masked) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (advance) begin
      after_last <= ~({grant[WIDTH-2:0], 1'b0} - WIDTH'(1));
    end
  end

endmodule
