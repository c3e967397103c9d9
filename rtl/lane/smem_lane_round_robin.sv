// -----------------------------------------------------------------------------
// smem_lane_round_robin.sv : round-robin arbiter with one-hot grant
// -----------------------------------------------------------------------------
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

  // Requests after the last grant first, then from the bottom
  assign masked       = request & after_last;
  assign masked_grant = masked & (~masked + WIDTH'(1));
  assign plain_grant  = request & (~request + WIDTH'(1));
  assign grant        = (|masked) ? masked_grant : plain_grant;

  // Positions above the granted one
  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (advance) begin
      after_last <= ~({grant[WIDTH-2:0], 1'b0} - WIDTH'(1));
    end
  end

endmodule
