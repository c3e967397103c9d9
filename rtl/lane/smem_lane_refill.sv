// -----------------------------------------------------------------------------
// smem_lane_refill.sv : query window refill arbiter on the read buffer
// -----------------------------------------------------------------------------
module smem_lane_refill
  import smem_lane_pkg::*;
#(
  parameter int CONTEXTS = 12
) (
  input  logic                clk,
  input  logic                reset,

  input  logic [CONTEXTS-1:0] request,
  input  logic [3:0]          request_word [CONTEXTS],
  input  logic [3:0]          slot [CONTEXTS],

  output logic                buffer_valid,
  output logic [6:0]          buffer_address,

  output logic [CONTEXTS-1:0] refill_write,
  output logic [3:0]          refill_word,
  output logic [2:0]          refill_pending [CONTEXTS]
);

  logic [CONTEXTS-1:0] grant;
  logic [3:0]          grant_slot;
  logic [3:0]          grant_word;
  logic                returning;
  logic [CONTEXTS-1:0] returning_ctx;
  logic [3:0]          returning_word;

  smem_lane_round_robin #(
    .WIDTH (CONTEXTS)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (request),
    .advance (buffer_valid),
    .grant   (grant)
  );

  always_comb begin
    grant_slot = '0;
    grant_word = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      grant_slot = grant_slot | (grant[c] ? slot[c] : '0);
      grant_word = grant_word | (grant[c] ? request_word[c] : '0);
    end
  end

  // Word of the granted context within its read slot
  assign buffer_valid   = |request;
  assign buffer_address = {grant_slot, grant_word[2:0]};

  // Read data returns in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      returning <= 1'b0;
    end else begin
      returning <= buffer_valid;
    end
  end

  always_ff @(posedge clk) begin
    returning_ctx  <= grant;
    returning_word <= grant_word;
  end

  assign refill_word = returning_word;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_return
    assign refill_write[c]   = returning & returning_ctx[c];
    assign refill_pending[c] = refill_write[c] ? slot_mask(returning_word) : 3'b000;
  end

endmodule
