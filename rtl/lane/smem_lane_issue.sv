// -----------------------------------------------------------------------------
// smem_lane_issue.sv : stage S1, context choice and sample cache read
// -----------------------------------------------------------------------------
module smem_lane_issue
  import smem_lane_pkg::*;
#(
  parameter int CONTEXTS = 12
) (
  input  logic                clk,
  input  logic                reset,

  input  logic [CONTEXTS-1:0] ready,
  input  logic                hold,
  input  logic [1:0]          control [CONTEXTS],
  input  search_state_t       state [CONTEXTS],
  input  logic [1:0]          epoch,

  output logic [CONTEXTS-1:0] issue,
  output logic                sample_read,
  output logic [7:0]          sample_address,

  output logic                s2_valid,
  output logic [CONTEXTS-1:0] s2_ctx,
  output logic [1:0]          s2_control,
  output logic [15:0]         s2_tag,
  output logic [8:0]          s2_k0,
  output logic [8:0]          s2_k0_plus_32,
  output logic                s2_side,
  output logic                s2_resume_mid,
  output logic [1:0]          s2_epoch
);

  logic [CONTEXTS-1:0] grant;
  logic                issue_valid;
  logic [1:0]          issue_control;
  search_state_t       issue_state;

  // ---------------------------------------------------------------------------
  // Round-robin choice among ready contexts
  // ---------------------------------------------------------------------------
  // A fill beat or the cache clear takes the sample port and leaves a bubble.
  smem_lane_round_robin #(
    .WIDTH (CONTEXTS)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (hold ? '0 : ready),
    .advance (issue_valid),
    .grant   (grant)
  );

  assign issue       = grant;
  assign issue_valid = |grant;

  // One-hot selection of the issued context
  always_comb begin
    issue_control = '0;
    issue_state   = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      issue_control = issue_control | (grant[c] ? control[c] : '0);
      issue_state   = issue_state | (grant[c] ? state[c] : '0);
    end
  end

  // Control passes leave the caches alone
  assign sample_read    = issue_valid & (issue_control == CONTROL_RUN);
  assign sample_address = issue_state.mid[7:0];

  // ---------------------------------------------------------------------------
  // S2 registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_ctx        <= grant;
    s2_control    <= issue_control;
    s2_tag        <= issue_state.mid[23:8];
    s2_k0         <= issue_state.k0;
    s2_k0_plus_32 <= issue_state.k0 + 9'd32;
    s2_side       <= issue_state.side;
    s2_resume_mid <= issue_state.resume_mid;
    s2_epoch      <= epoch;
  end

endmodule
