// -----------------------------------------------------------------------------
// smem_lane_reference_stage.sv : stage S3, line tags and query words
// -----------------------------------------------------------------------------
module smem_lane_reference_stage
  import smem_lane_pkg::*;
#(
  parameter int CONTEXTS = 12
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                s3_valid,
  input  logic [CONTEXTS-1:0] s3_ctx,
  input  logic [1:0]          s3_control,
  input  logic [1:0]          s3_epoch,
  input  logic                s3_sample_miss,
  input  logic                s3_compare,
  input  logic                s3_decided,
  input  logic                s3_move_lo,
  input  logic                s3_prefix_above,
  input  logic [31:0]         s3_sa,
  input  logic [5:0]          s3_line_a_index,
  input  logic [5:0]          s3_line_b_index,
  input  logic                s3_carry_a,
  input  logic                s3_carry_b,
  input  logic [4:0]          s3_shift,
  input  logic                s3_word_odd,

  input  logic [63:0]         even_data,
  input  logic [63:0]         odd_data,
  input  logic                line_a_valid,
  input  logic [17:0]         line_a_tag,
  input  logic                line_b_valid,
  input  logic [17:0]         line_b_tag,

  input  search_state_t       state [CONTEXTS],
  input  logic [63:0]         window [CONTEXTS][3],

  output logic                s4_valid,
  output logic [CONTEXTS-1:0] s4_ctx,
  output logic [1:0]          s4_control,
  output logic [1:0]          s4_epoch,
  output logic                s4_bubble,
  output logic                s4_compare,
  output logic                s4_decided,
  output logic                s4_move_lo,
  output logic                s4_prefix_above,
  output logic [31:0]         s4_sa,
  output logic [4:0]          s4_shift,
  output logic                s4_word_odd,
  output logic [63:0]         s4_even_word,
  output logic [63:0]         s4_odd_word,
  output logic [63:0]         s4_query_low,
  output logic [63:0]         s4_query_high,

  output logic                s4_miss,
  output logic                s4_miss_line,
  output logic [23:0]         s4_miss_number,
  output logic [7:0]          s4_sample_index,
  output logic                s4_lines_known,
  output logic [5:0]          s4_line_a_index,
  output logic [5:0]          s4_line_b_index
);

  logic [17:0] tag_a;
  logic [17:0] tag_b;
  logic        hit_a;
  logic        hit_b;
  logic        line_miss;
  logic [23:0] missing_line;
  logic [23:0] ctx_mid;
  logic [8:0]  ctx_b;
  logic [63:0] ctx_window [3];
  logic [3:0]  first_word;
  logic [63:0] query_low;
  logic [63:0] query_high;

  // ---------------------------------------------------------------------------
  // Line tags of words w and w + 1
  // ---------------------------------------------------------------------------
  assign tag_a = s3_sa[31:14] + {17'd0, s3_carry_a};
  assign tag_b = s3_sa[31:14] + {17'd0, s3_carry_b};
  assign hit_a = line_a_valid & (line_a_tag == tag_a);
  assign hit_b = line_b_valid & (line_b_tag == tag_b);

  // The first missing line is requested, the replay finds the other
  assign line_miss    = s3_compare & ~(hit_a & hit_b);
  assign missing_line = hit_a ? {tag_b, s3_line_b_index} : {tag_a, s3_line_a_index};

  // ---------------------------------------------------------------------------
  // Query words b >> 5 and (b >> 5) + 1 of the context window
  // ---------------------------------------------------------------------------
  always_comb begin
    ctx_mid    = '0;
    ctx_b      = '0;
    ctx_window = '{default: '0};
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_mid = ctx_mid | (s3_ctx[c] ? state[c].mid : '0);
      ctx_b   = ctx_b | (s3_ctx[c] ? state[c].b : '0);
      for (int s = 0; s < 3; s++) begin
        ctx_window[s] = ctx_window[s] | (s3_ctx[c] ? window[c][s] : '0);
      end
    end
  end

  assign first_word = ctx_b[8:5];

  always_comb begin
    case (word_slot(first_word))
      2'd0:    query_low = ctx_window[0];
      2'd1:    query_low = ctx_window[1];
      default: query_low = ctx_window[2];
    endcase
    case (word_slot(first_word + 4'd1))
      2'd0:    query_high = ctx_window[0];
      2'd1:    query_high = ctx_window[1];
      default: query_high = ctx_window[2];
    endcase
  end

  // ---------------------------------------------------------------------------
  // S4 registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_miss  <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_miss  <= s3_valid & (s3_sample_miss | line_miss);
    end
  end

  always_ff @(posedge clk) begin
    s4_ctx          <= s3_ctx;
    s4_control      <= s3_control;
    s4_epoch        <= s3_epoch;
    s4_bubble       <= s3_sample_miss | line_miss;
    s4_compare      <= s3_compare & ~line_miss;
    s4_decided      <= s3_decided;
    s4_move_lo      <= s3_move_lo;
    s4_prefix_above <= s3_prefix_above;
    s4_sa           <= s3_sa;
    s4_shift        <= s3_shift;
    s4_word_odd     <= s3_word_odd;
    s4_even_word    <= even_data;
    s4_odd_word     <= odd_data;
    s4_query_low    <= query_low;
    s4_query_high   <= query_high;
    s4_miss_line    <= ~s3_sample_miss;
    s4_miss_number  <= s3_sample_miss ? ctx_mid : missing_line;
    s4_sample_index <= ctx_mid[7:0];
    s4_lines_known  <= s3_compare;
    s4_line_a_index <= s3_line_a_index;
    s4_line_b_index <= s3_line_b_index;
  end

endmodule
