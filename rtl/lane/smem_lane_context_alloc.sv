// -----------------------------------------------------------------------------
// smem_lane_context_alloc.sv : free context choice for a written read
// -----------------------------------------------------------------------------
module smem_lane_context_alloc #(
  parameter int CONTEXTS = 12,
  parameter int COUNT_W  = $clog2(CONTEXTS + 1)
) (
  input  logic [CONTEXTS-1:0] active,
  input  logic [COUNT_W-1:0]  limit,
  input  logic                pending_valid,
  output logic [CONTEXTS-1:0] allocate,
  output logic                pop
);

  logic [COUNT_W-1:0]  active_count;
  logic [CONTEXTS-1:0] free;
  logic [CONTEXTS-1:0] lowest_free;

  always_comb begin
    active_count = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      active_count = active_count + COUNT_W'(active[c]);
    end
  end

  assign free        = ~active;
  assign lowest_free = free & (~free + CONTEXTS'(1));
  assign pop         = pending_valid & (|free) & (active_count < limit);
  assign allocate    = pop ? lowest_free : '0;

endmodule
