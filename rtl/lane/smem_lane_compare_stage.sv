// -----------------------------------------------------------------------------
// smem_lane_compare_stage.sv : stage S5, 32-base compare and next offsets
// -----------------------------------------------------------------------------
module smem_lane_compare_stage
  import smem_lane_pkg::*;
#(
  parameter int CONTEXTS = 12
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                s5_valid,
  input  logic [CONTEXTS-1:0] s5_ctx,
  input  logic [1:0]          s5_control,
  input  logic                s5_bubble,
  input  logic                s5_compare,
  input  logic                s5_decided,
  input  logic                s5_move_lo,
  input  logic                s5_prefix_above,
  input  logic [31:0]         s5_sa,
  input  logic [63:0]         s5_reference,
  input  logic [63:0]         s5_query,
  input  logic [31:0]         s5_mask,
  input  logic [5:0]          s5_limit,
  input  logic                s5_tail,
  input  logic signed [9:0]   s5_last_start,
  input  logic [3:0]          s5_last_word,
  input  logic                s5_reseed_control,
  input  logic [8:0]          s5_target,
  input  logic                s5_target_end,
  input  logic [8:0]          s5_target_remaining,
  input  logic [2:0]          s5_target_keep,
  input  logic [2:0]          s5_target_beyond,

  input  logic [23:0]         lo [CONTEXTS],
  input  logic [24:0]         hi [CONTEXTS],
  input  search_state_t       state [CONTEXTS],

  output logic                s6_valid,
  output logic [CONTEXTS-1:0] s6_ctx,
  output logic [1:0]          s6_control,
  output logic                s6_step,
  output logic [1:0]          s6_move,
  output logic [8:0]          s6_length,
  output logic [8:0]          s6_b_next,
  output logic [8:0]          s6_remaining_next,
  output logic                s6_slide_next,
  output logic [8:0]          s6_p_advance,
  output logic [8:0]          s6_remaining_advance,
  output logic                s6_slide_advance,
  output logic [2:0]          s6_slide_keep,
  output logic [2:0]          s6_slide_beyond,
  output logic                s6_side_next,
  output logic                s6_pos_update,
  output logic                s6_end_lo,
  output logic                s6_end_hi,
  output logic [23:0]         s6_mid_lo,
  output logic [23:0]         s6_mid_hi,
  output logic [31:0]         s6_sa,
  output logic [15:0]         s6_steps_next,
  output logic signed [9:0]   s6_last_start,
  output logic                s6_reseed_control,
  output logic [8:0]          s6_target,
  output logic                s6_target_end,
  output logic [8:0]          s6_target_remaining,
  output logic [2:0]          s6_target_keep,
  output logic [2:0]          s6_target_beyond
);

  logic [23:0] ctx_mid;
  logic [8:0]  ctx_k0;
  logic        ctx_side;
  logic        ctx_resume_mid;
  logic [8:0]  ctx_b;
  logic [8:0]  ctx_remaining;
  logic [15:0] ctx_steps;
  logic [23:0] ctx_lo;
  logic [24:0] ctx_hi;
  logic [31:0] differ;
  logic [31:0] above;
  logic [31:0] first_differ;
  logic        found;
  logic [4:0]  first_index;
  logic        query_above;
  logic [5:0]  matched;
  logic [1:0]  compare_move;
  logic [1:0]  move;
  logic [5:0]  advance;
  logic        tie;
  logic        side_next;
  logic        pos_update;
  logic        length_zero;
  logic [8:0]  b_next;
  logic [8:0]  p_advance;
  logic [3:0]  first_word;

  always_comb begin
    ctx_mid        = '0;
    ctx_k0         = '0;
    ctx_side       = '0;
    ctx_resume_mid = '0;
    ctx_b          = '0;
    ctx_remaining  = '0;
    ctx_steps      = '0;
    ctx_lo         = '0;
    ctx_hi         = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_mid        = ctx_mid | (s5_ctx[c] ? state[c].mid : '0);
      ctx_k0         = ctx_k0 | (s5_ctx[c] ? state[c].k0 : '0);
      ctx_side       = ctx_side | (s5_ctx[c] & state[c].side);
      ctx_resume_mid = ctx_resume_mid | (s5_ctx[c] & state[c].resume_mid);
      ctx_b          = ctx_b | (s5_ctx[c] ? state[c].b : '0);
      ctx_remaining  = ctx_remaining | (s5_ctx[c] ? state[c].remaining : '0);
      ctx_steps      = ctx_steps | (s5_ctx[c] ? state[c].steps : '0);
      ctx_lo         = ctx_lo | (s5_ctx[c] ? lo[c] : '0);
      ctx_hi         = ctx_hi | (s5_ctx[c] ? hi[c] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // First mismatch under the limit and its order
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 32; i++) begin : g_base
    assign differ[i] = (s5_query[2*i +: 2] != s5_reference[2*i +: 2]) & s5_mask[i];
    assign above[i]  = (s5_query[2*i +: 2] > s5_reference[2*i +: 2]);
  end

  assign found        = |differ;
  assign first_differ = differ & (~differ + 32'd1);
  assign query_above  = |(first_differ & above);

  always_comb begin
    first_index = 5'd0;
    for (int i = 0; i < 32; i++) begin
      first_index = first_index | (first_differ[i] ? 5'(i) : 5'd0);
    end
  end

  assign matched = found ? {1'b0, first_index} : s5_limit;

  // ---------------------------------------------------------------------------
  // Outcome
  // ---------------------------------------------------------------------------
  // All compared bases equal: the query is used up (hi moves with r = q) or
  // the next step compares 32 bases further at the same mid.
  always_comb begin
    if (found) begin
      compare_move = query_above ? MOVE_LO : MOVE_HI;
    end else if (s5_tail) begin
      compare_move = MOVE_HI;
    end else begin
      compare_move = MOVE_MID;
    end
  end

  always_comb begin
    if (s5_compare) begin
      move = compare_move;
    end else if (s5_move_lo) begin
      move = MOVE_LO;
    end else begin
      move = MOVE_HI;
    end
  end

  // A compare moves the longest match to k0 + i; the prefix rule leaves it
  assign advance = s5_compare ? matched : 6'd0;

  // With l >= r and the first base differing, the new r equals l and the
  // result stays with lo
  assign tie = (advance == 6'd0) & ctx_side & ~ctx_resume_mid;

  // Side and position of the longest match after the step
  always_comb begin
    side_next  = ctx_side;
    pos_update = s5_decided & s5_prefix_above;
    if (s5_compare) begin
      side_next  = (move == MOVE_LO) | ((move == MOVE_HI) & tie) | ((move == MOVE_MID) & ctx_side);
      pos_update = (move == MOVE_LO) | ((move == MOVE_HI) & ~tie);
    end
  end

  // ---------------------------------------------------------------------------
  // Next compare position, and the next search start past the match
  // ---------------------------------------------------------------------------
  assign b_next      = ctx_b + {3'd0, advance};
  assign length_zero = (ctx_k0 == 9'd0) & (advance == 6'd0);
  assign p_advance   = length_zero ? (ctx_b + 9'd1) : b_next;
  assign first_word  = ctx_b[8:5];

  // ---------------------------------------------------------------------------
  // Next mid and end of search for either bound move
  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // S6 registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_ctx               <= s5_ctx;
    s6_control           <= s5_control;
    s6_step              <= (s5_control == CONTROL_RUN) & ~s5_bubble;
    s6_move              <= move;
    s6_length            <= ctx_k0 + {3'd0, advance};
    s6_b_next            <= b_next;
    s6_remaining_next    <= ctx_remaining - {3'd0, advance};
    s6_slide_next        <= b_next[5] ^ ctx_b[5];
    s6_p_advance         <= p_advance;
    s6_remaining_advance <= length_zero ? (ctx_remaining - 9'd1) : (ctx_remaining - {3'd0, advance});
    s6_slide_advance     <= p_advance[5] ^ ctx_b[5];
    s6_slide_keep        <= ~slot_mask(first_word);
    s6_slide_beyond      <= slot_mask(first_word) & {3{(first_word + 4'd3) > s5_last_word}};
    s6_side_next         <= side_next;
    s6_pos_update        <= pos_update;
    s6_end_lo            <= (ctx_hi == ({1'b0, ctx_mid} + 25'd1));
    s6_end_hi            <= (ctx_mid == (ctx_lo + 24'd1));
    s6_mid_lo            <= 24'(({1'b0, ctx_mid} + ctx_hi) >> 1);
    s6_mid_hi            <= 24'(({1'b0, ctx_lo} + {1'b0, ctx_mid}) >> 1);
    s6_sa                <= s5_sa;
    s6_steps_next        <= (ctx_steps == 16'hFFFF) ? ctx_steps : (ctx_steps + 16'd1);
    s6_last_start        <= s5_last_start;
    s6_reseed_control    <= s5_reseed_control;
    s6_target            <= s5_target;
    s6_target_end        <= s5_target_end;
    s6_target_remaining  <= s5_target_remaining;
    s6_target_keep       <= s5_target_keep;
    s6_target_beyond     <= s5_target_beyond;
  end

endmodule
