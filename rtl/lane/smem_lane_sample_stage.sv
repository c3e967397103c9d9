// -----------------------------------------------------------------------------
// smem_lane_sample_stage.sv : stage S2, sample tag, prefix rule, bank address
// -----------------------------------------------------------------------------
module smem_lane_sample_stage
  import smem_lane_pkg::*;
#(
  parameter int CONTEXTS = 12
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                s2_valid,
  input  logic [CONTEXTS-1:0] s2_ctx,
  input  logic [1:0]          s2_control,
  input  logic [15:0]         s2_tag,
  input  logic [8:0]          s2_k0,
  input  logic [8:0]          s2_k0_plus_32,
  input  logic                s2_side,
  input  logic                s2_resume_mid,
  input  logic [1:0]          s2_epoch,

  input  logic [63:0]         sample_data,
  input  logic [31:0]         prefix_data,

  output logic                bank_read,
  output logic [7:0]          odd_address,
  output logic [7:0]          even_address,

  output logic                s3_valid,
  output logic [CONTEXTS-1:0] s3_ctx,
  output logic [1:0]          s3_control,
  output logic [1:0]          s3_epoch,
  output logic                s3_sample_miss,
  output logic                s3_compare,
  output logic                s3_decided,
  output logic                s3_move_lo,
  output logic                s3_prefix_above,
  output logic [31:0]         s3_sa,
  output logic [5:0]          s3_line_a_index,
  output logic [5:0]          s3_line_b_index,
  output logic                s3_carry_a,
  output logic                s3_carry_b,
  output logic [4:0]          s3_shift,
  output logic                s3_word_odd
);

  logic        step;
  logic        hit;
  logic [31:0] sa;
  logic [15:0] lcp;
  logic        lcp_above;
  logic        lcp_below;
  logic        compare;
  logic        decided;
  logic [14:0] position_a;
  logic [14:0] position_b;

  assign step = s2_valid & (s2_control == CONTROL_RUN);

  // ---------------------------------------------------------------------------
  // Sample tag
  // ---------------------------------------------------------------------------
  assign hit = sample_data[63] & (sample_data[47:32] == s2_tag);
  assign sa  = sample_data[31:0];

  // ---------------------------------------------------------------------------
  // Prefix rule
  // ---------------------------------------------------------------------------
  // Against the bound with the longer match: a larger prefix value moves that
  // bound, a smaller one moves the other bound, an equal one needs a compare.
  assign lcp       = s2_side ? prefix_data[15:0] : prefix_data[31:16];
  assign lcp_above = lcp > {7'd0, s2_k0};
  assign lcp_below = lcp < {7'd0, s2_k0};
  assign compare   = step & hit & (s2_resume_mid | ~(lcp_above | lcp_below));
  assign decided   = step & hit & ~s2_resume_mid & (lcp_above | lcp_below);

  // ---------------------------------------------------------------------------
  // Reference bank addresses
  // ---------------------------------------------------------------------------
  // Word w = (sa + k0) >> 5 and word w + 1 fall in one odd and one even word.
  // The odd bank reads word w | 1, the even bank word w + (w & 1), which are
  // the bank words of positions sa + k0 and sa + k0 + 32. Only the low 14 bits
  // are added here; the line tags take the carries in S3.
  assign position_a = {1'b0, sa[13:0]} + {6'd0, s2_k0};
  assign position_b = {1'b0, sa[13:0]} + {6'd0, s2_k0_plus_32};

  assign bank_read    = compare;
  assign odd_address  = position_a[13:6];
  assign even_address = position_b[13:6];

  // ---------------------------------------------------------------------------
  // S3 registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_ctx          <= s2_ctx;
    s3_control      <= s2_control;
    s3_epoch        <= s2_epoch;
    s3_sample_miss  <= step & ~hit;
    s3_compare      <= compare;
    s3_decided      <= decided;
    s3_move_lo      <= (s2_side == lcp_above);
    s3_prefix_above <= lcp_above;
    s3_sa           <= sa;
    s3_line_a_index <= position_a[13:8];
    s3_line_b_index <= position_b[13:8];
    s3_carry_a      <= position_a[14];
    s3_carry_b      <= position_b[14];
    s3_shift        <= position_a[4:0];
    s3_word_odd     <= position_a[5];
  end

endmodule
