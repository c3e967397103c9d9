// -----------------------------------------------------------------------------
// smem_lane_align_stage.sv : stage S4, window alignment and search targets
// -----------------------------------------------------------------------------
module smem_lane_align_stage
  import smem_lane_pkg::*;
#(
  parameter int CONTEXTS = 12
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                s4_valid,
  input  logic [CONTEXTS-1:0] s4_ctx,
  input  logic [1:0]          s4_control,
  input  logic                s4_bubble,
  input  logic                s4_compare,
  input  logic                s4_decided,
  input  logic                s4_move_lo,
  input  logic                s4_prefix_above,
  input  logic [31:0]         s4_sa,
  input  logic [4:0]          s4_shift,
  input  logic                s4_word_odd,
  input  logic [63:0]         s4_even_word,
  input  logic [63:0]         s4_odd_word,
  input  logic [63:0]         s4_query_low,
  input  logic [63:0]         s4_query_high,

  input  search_state_t       state [CONTEXTS],
  input  logic [3:0]          slot [CONTEXTS],
  input  logic [8:0]          read_length [smem_pkg::READ_SLOTS],
  input  logic [8:0]          minimum,
  input  logic [8:0]          reseed_len,
  input  logic                reseed_on,
  input  logic                index_empty,

  output logic                s5_valid,
  output logic [CONTEXTS-1:0] s5_ctx,
  output logic [1:0]          s5_control,
  output logic                s5_bubble,
  output logic                s5_compare,
  output logic                s5_decided,
  output logic                s5_move_lo,
  output logic                s5_prefix_above,
  output logic [31:0]         s5_sa,
  output logic [63:0]         s5_reference,
  output logic [63:0]         s5_query,
  output logic [31:0]         s5_mask,
  output logic [5:0]          s5_limit,
  output logic                s5_tail,
  output logic signed [9:0]   s5_last_start,
  output logic [3:0]          s5_last_word,
  output logic                s5_reseed_control,
  output logic [8:0]          s5_target,
  output logic                s5_target_end,
  output logic [8:0]          s5_target_remaining,
  output logic [2:0]          s5_target_keep,
  output logic [2:0]          s5_target_beyond
);

  logic [7:0]        ctx_p;
  logic [8:0]        ctx_k0;
  logic [8:0]        ctx_b;
  logic [8:0]        ctx_remaining;
  logic [8:0]        ctx_resume;
  logic              ctx_resume_active;
  logic [3:0]        ctx_slot;
  logic [127:0]      reference_pair;
  logic [127:0]      query_pair;
  logic [63:0]       reference_shifted;
  logic [63:0]       query_shifted;
  logic [5:0]        limit;
  logic [8:0]        length;
  logic signed [9:0] last_start;
  logic [3:0]        last_word;
  logic              start;
  logic              reseed_control;
  logic [8:0]        target;
  logic [3:0]        first_word;
  logic [3:0]        target_word;
  logic [2:0]        target_keep;
  logic [2:0]        target_beyond;

  always_comb begin
    ctx_p             = '0;
    ctx_k0            = '0;
    ctx_b             = '0;
    ctx_remaining     = '0;
    ctx_resume        = '0;
    ctx_resume_active = '0;
    ctx_slot          = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_p             = ctx_p | (s4_ctx[c] ? state[c].p : '0);
      ctx_k0            = ctx_k0 | (s4_ctx[c] ? state[c].k0 : '0);
      ctx_b             = ctx_b | (s4_ctx[c] ? state[c].b : '0);
      ctx_remaining     = ctx_remaining | (s4_ctx[c] ? state[c].remaining : '0);
      ctx_resume        = ctx_resume | (s4_ctx[c] ? state[c].resume : '0);
      ctx_resume_active = ctx_resume_active | (s4_ctx[c] & state[c].resume_active);
      ctx_slot          = ctx_slot | (s4_ctx[c] ? slot[c] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Reference window: word w in the low half, word w + 1 in the high half
  // ---------------------------------------------------------------------------
  assign reference_pair    = s4_word_odd ? {s4_even_word, s4_odd_word} : {s4_odd_word, s4_even_word};
  assign reference_shifted = 64'(reference_pair >> {s4_shift, 1'b0});

  // ---------------------------------------------------------------------------
  // Query window at base b
  // ---------------------------------------------------------------------------
  assign query_pair    = {s4_query_high, s4_query_low};
  assign query_shifted = 64'(query_pair >> {ctx_b[4:0], 1'b0});

  // ---------------------------------------------------------------------------
  // Compare limit min(32, q - k0)
  // ---------------------------------------------------------------------------
  assign limit = (ctx_remaining >= 9'd32) ? 6'd32 : ctx_remaining[5:0];

  // ---------------------------------------------------------------------------
  // Read bounds
  // ---------------------------------------------------------------------------
  assign length     = read_length[ctx_slot];
  assign last_start = signed'({1'b0, length}) - signed'({1'b0, minimum});
  assign last_word  = 4'((length - 9'd1) >> 5);

  // ---------------------------------------------------------------------------
  // Start of a new search away from the compare position
  // ---------------------------------------------------------------------------
  // A read starts at base 0, a reseed search halfway into the long match, and
  // the search after a reseed at the saved resume point.
  assign start          = (s4_control == CONTROL_START);
  assign reseed_control = (s4_control == CONTROL_SEARCH_END) & ~ctx_resume_active &
                          reseed_on & (ctx_k0 >= reseed_len);

  always_comb begin
    if (start) begin
      target = 9'd0;
    end else if (reseed_control) begin
      target = {1'b0, ctx_p} + {1'b0, ctx_k0[8:1]};
    end else begin
      target = ctx_resume;
    end
  end

  // Window slots that still hold their word after the move
  assign first_word  = start ? 4'd0 : ctx_b[8:5];
  assign target_word = target[8:5];

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic [3:0] old_word;
    logic [3:0] new_word;

    assign old_word         = slot_word(first_word, 2'(s));
    assign new_word         = slot_word(target_word, 2'(s));
    assign target_keep[s]   = (old_word == new_word);
    assign target_beyond[s] = (new_word > last_word);
  end

  // ---------------------------------------------------------------------------
  // S5 registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_ctx              <= s4_ctx;
    s5_control          <= s4_control;
    s5_bubble           <= s4_bubble;
    s5_compare          <= s4_compare;
    s5_decided          <= s4_decided;
    s5_move_lo          <= s4_move_lo;
    s5_prefix_above     <= s4_prefix_above;
    s5_sa               <= s4_sa;
    s5_reference        <= reference_shifted;
    s5_query            <= query_shifted;
    s5_mask             <= (ctx_remaining >= 9'd32) ? 32'hFFFF_FFFF : ((32'd1 << ctx_remaining[4:0]) - 32'd1);
    s5_limit            <= limit;
    s5_tail             <= (ctx_remaining <= 9'd32);
    s5_last_start       <= last_start;
    s5_last_word        <= last_word;
    s5_reseed_control   <= reseed_control;
    s5_target           <= target;
    s5_target_end       <= (start & index_empty) | (signed'({1'b0, target}) > last_start);
    s5_target_remaining <= length - target;
    s5_target_keep      <= target_keep;
    s5_target_beyond    <= target_beyond;
  end

endmodule
