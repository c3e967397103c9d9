// -----------------------------------------------------------------------------
// smem_rr_arbiter.sv : round-robin arbiter over the eight lanes
// -----------------------------------------------------------------------------
module smem_rr_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic       advance,
  output logic       grant_valid,
  output logic [2:0] grant_index
);

  logic [2:0] pointer;
  logic [7:0] upper_mask;
  logic [7:0] upper_request;
  logic [7:0] choice;

  // Requests at or above the pointer come first
  assign upper_mask    = 8'hff << pointer;
  assign upper_request = request & upper_mask;
  assign choice        = (|upper_request) ? upper_request : request;

  assign grant_valid = |request;

  // Lowest set bit of the choice
  always_comb begin
    grant_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (choice[i]) begin
        grant_index = 3'(i);
      end
    end
  end

  // Pointer moves past the lane just served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else if (advance) begin
      pointer <= grant_index + 3'd1;
    end
  end

endmodule
