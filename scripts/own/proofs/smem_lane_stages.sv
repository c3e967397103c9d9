// -----------------------------------------------------------------------------
// smem_lane_stages.sv : search stages S2 to S6 for mutant proofs
// -----------------------------------------------------------------------------
module smem_lane_stages
  import smem_pkg::*;
  import smem_lane_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  // Issue stage registers
  input  logic                                  s2_valid,
  input  logic [CONTEXTS-1:0]                   s2_ctx,
  input  logic [1:0]                            s2_control,
  input  logic [15:0]                           s2_tag,
  input  logic [8:0]                            s2_k0,
  input  logic [8:0]                            s2_k0_plus_32,
  input  logic                                  s2_side,
  input  logic                                  s2_resume_mid,
  input  logic [1:0]                            s2_epoch,

  // Cache and line tag reads
  input  logic [63:0]                           sample_data,
  input  logic [31:0]                           prefix_data,
  input  logic [63:0]                           even_data,
  input  logic [63:0]                           odd_data,
  input  logic                                  line_a_valid,
  input  logic [17:0]                           line_a_tag,
  input  logic                                  line_b_valid,
  input  logic [17:0]                           line_b_tag,

  // Context table
  input  search_state_t [CONTEXTS-1:0]          state,
  input  logic [CONTEXTS-1:0][2:0][63:0]        window,
  input  logic [CONTEXTS-1:0][23:0]             lo,
  input  logic [CONTEXTS-1:0][24:0]             hi,
  input  logic [CONTEXTS-1:0][31:0]             best_pos,
  input  logic [CONTEXTS-1:0][3:0]              slot,

  // Read slots, configuration and result queue
  input  logic [READ_SLOTS-1:0][15:0]           read_id,
  input  logic [READ_SLOTS-1:0][8:0]            read_length,
  input  logic [8:0]                            minimum,
  input  logic [8:0]                            reseed_len,
  input  logic                                  reseed_on,
  input  logic                                  index_empty,
  input  logic [24:0]                           root_hi,
  input  logic [23:0]                           root_mid,
  input  logic                                  room,

  // Reference caches
  output logic                                  bank_read,
  output logic [7:0]                            odd_address,
  output logic [7:0]                            even_address,

  // Cache fill
  output logic                                  s4_valid,
  output logic [CONTEXTS-1:0]                   s4_ctx,
  output logic [1:0]                            s4_epoch,
  output logic                                  s4_miss,
  output logic                                  s4_miss_line,
  output logic [23:0]                           s4_miss_number,
  output logic [7:0]                            s4_sample_index,
  output logic                                  s4_lines_known,
  output logic [5:0]                            s4_line_a_index,
  output logic [5:0]                            s4_line_b_index,
  output logic                                  step_retired,
  output logic [CONTEXTS-1:0]                   s6_ctx,

  // Contexts
  output logic [CONTEXTS-1:0]                   refill_blocked,
  output logic [CONTEXTS-1:0]                   update,
  output logic                                  write_lo,
  output logic                                  write_hi,
  output logic                                  write_pos,
  output logic                                  write_state,
  output logic                                  write_window,
  output logic                                  write_control,
  output logic                                  release_context,
  output logic [23:0]                           new_lo,
  output logic [24:0]                           new_hi,
  output logic [31:0]                           new_best_pos,
  output search_state_t                         new_state,
  output logic [2:0]                            new_keep,
  output logic [2:0]                            new_beyond,
  output logic [1:0]                            new_control,

  // Result queue and read slots
  output logic                                  push,
  output record_t                               record,
  output logic                                  slot_release,
  output logic [3:0]                            slot_release_index
);

  // Every input, reset included, is free in every cycle, so S3 to S6 may each
  // see another state of one context. A proof here holds for any such
  // sequence and with it for the lane's own. The proof script clocks both
  // copies on one free clock input and starts every register at zero.

  search_state_t  state_array       [CONTEXTS];
  logic [63:0]    window_array      [CONTEXTS][3];
  logic [23:0]    lo_array          [CONTEXTS];
  logic [24:0]    hi_array          [CONTEXTS];
  logic [31:0]    best_pos_array    [CONTEXTS];
  logic [3:0]     slot_array        [CONTEXTS];
  logic [15:0]    read_id_array     [READ_SLOTS];
  logic [8:0]     read_length_array [READ_SLOTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    assign state_array[c]     = state[c];
    assign lo_array[c]        = lo[c];
    assign hi_array[c]        = hi[c];
    assign best_pos_array[c]  = best_pos[c];
    assign slot_array[c]      = slot[c];
    for (genvar s = 0; s < 3; s++) begin : g_word
      assign window_array[c][s] = window[c][s];
    end
  end

  for (genvar r = 0; r < READ_SLOTS; r++) begin : g_read
    assign read_id_array[r]     = read_id[r];
    assign read_length_array[r] = read_length[r];
  end

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------
  logic                s3_valid;
  logic [CONTEXTS-1:0] s3_ctx;
  logic [1:0]          s3_control;
  logic [1:0]          s3_epoch;
  logic                s3_sample_miss;
  logic                s3_compare;
  logic                s3_decided;
  logic                s3_move_lo;
  logic                s3_prefix_above;
  logic [31:0]         s3_sa;
  logic [5:0]          s3_line_a_index;
  logic [5:0]          s3_line_b_index;
  logic                s3_carry_a;
  logic                s3_carry_b;
  logic [4:0]          s3_shift;
  logic                s3_word_odd;

  logic [1:0]          s4_control;
  logic                s4_bubble;
  logic                s4_compare;
  logic                s4_decided;
  logic                s4_move_lo;
  logic                s4_prefix_above;
  logic [31:0]         s4_sa;
  logic [4:0]          s4_shift;
  logic                s4_word_odd;
  logic [63:0]         s4_even_word;
  logic [63:0]         s4_odd_word;
  logic [63:0]         s4_query_low;
  logic [63:0]         s4_query_high;

  logic                s5_valid;
  logic [CONTEXTS-1:0] s5_ctx;
  logic [1:0]          s5_control;
  logic                s5_bubble;
  logic                s5_compare;
  logic                s5_decided;
  logic                s5_move_lo;
  logic                s5_prefix_above;
  logic [31:0]         s5_sa;
  logic [63:0]         s5_reference;
  logic [63:0]         s5_query;
  logic [31:0]         s5_mask;
  logic [5:0]          s5_limit;
  logic                s5_tail;
  logic signed [9:0]   s5_last_start;
  logic [3:0]          s5_last_word;
  logic                s5_reseed_control;
  logic [8:0]          s5_target;
  logic                s5_target_end;
  logic [8:0]          s5_target_remaining;
  logic [2:0]          s5_target_keep;
  logic [2:0]          s5_target_beyond;

  logic                s6_valid;
  logic [1:0]          s6_control;
  logic                s6_step;
  logic [1:0]          s6_move;
  logic [8:0]          s6_length;
  logic [8:0]          s6_b_next;
  logic [8:0]          s6_remaining_next;
  logic                s6_slide_next;
  logic [8:0]          s6_p_advance;
  logic [8:0]          s6_remaining_advance;
  logic                s6_slide_advance;
  logic [2:0]          s6_slide_keep;
  logic [2:0]          s6_slide_beyond;
  logic                s6_side_next;
  logic                s6_pos_update;
  logic                s6_end_lo;
  logic                s6_end_hi;
  logic [23:0]         s6_mid_lo;
  logic [23:0]         s6_mid_hi;
  logic [31:0]         s6_sa;
  logic [15:0]         s6_steps_next;
  logic signed [9:0]   s6_last_start;
  logic                s6_reseed_control;
  logic [8:0]          s6_target;
  logic                s6_target_end;
  logic [8:0]          s6_target_remaining;
  logic [2:0]          s6_target_keep;
  logic [2:0]          s6_target_beyond;

  logic [7:0]          odd_bank_address;
  logic [7:0]          even_bank_address;
  context_write_t      context_write;
  record_t             stage_record;
  logic [3:0]          release_index;

  // ---------------------------------------------------------------------------
  // S2 sample
  // ---------------------------------------------------------------------------
  smem_lane_sample_stage #(
    .CONTEXTS (CONTEXTS)
  ) u_sample_stage (
    .clk             (clk),
    .reset           (reset),
    .s2_valid        (s2_valid),
    .s2_ctx          (s2_ctx),
    .s2_control      (s2_control),
    .s2_tag          (s2_tag),
    .s2_k0           (s2_k0),
    .s2_k0_plus_32   (s2_k0_plus_32),
    .s2_side         (s2_side),
    .s2_resume_mid   (s2_resume_mid),
    .s2_epoch        (s2_epoch),
    .sample_data     (sample_data),
    .prefix_data     (prefix_data),
    .bank_read       (bank_read),
    .odd_address     (odd_bank_address),
    .even_address    (even_bank_address),
    .s3_valid        (s3_valid),
    .s3_ctx          (s3_ctx),
    .s3_control      (s3_control),
    .s3_epoch        (s3_epoch),
    .s3_sample_miss  (s3_sample_miss),
    .s3_compare      (s3_compare),
    .s3_decided      (s3_decided),
    .s3_move_lo      (s3_move_lo),
    .s3_prefix_above (s3_prefix_above),
    .s3_sa           (s3_sa),
    .s3_line_a_index (s3_line_a_index),
    .s3_line_b_index (s3_line_b_index),
    .s3_carry_a      (s3_carry_a),
    .s3_carry_b      (s3_carry_b),
    .s3_shift        (s3_shift),
    .s3_word_odd     (s3_word_odd)
  );

  // ---------------------------------------------------------------------------
  // S3 reference
  // ---------------------------------------------------------------------------
  smem_lane_reference_stage #(
    .CONTEXTS (CONTEXTS)
  ) u_reference_stage (
    .clk             (clk),
    .reset           (reset),
    .s3_valid        (s3_valid),
    .s3_ctx          (s3_ctx),
    .s3_control      (s3_control),
    .s3_epoch        (s3_epoch),
    .s3_sample_miss  (s3_sample_miss),
    .s3_compare      (s3_compare),
    .s3_decided      (s3_decided),
    .s3_move_lo      (s3_move_lo),
    .s3_prefix_above (s3_prefix_above),
    .s3_sa           (s3_sa),
    .s3_line_a_index (s3_line_a_index),
    .s3_line_b_index (s3_line_b_index),
    .s3_carry_a      (s3_carry_a),
    .s3_carry_b      (s3_carry_b),
    .s3_shift        (s3_shift),
    .s3_word_odd     (s3_word_odd),
    .even_data       (even_data),
    .odd_data        (odd_data),
    .line_a_valid    (line_a_valid),
    .line_a_tag      (line_a_tag),
    .line_b_valid    (line_b_valid),
    .line_b_tag      (line_b_tag),
    .state           (state_array),
    .window          (window_array),
    .s4_valid        (s4_valid),
    .s4_ctx          (s4_ctx),
    .s4_control      (s4_control),
    .s4_epoch        (s4_epoch),
    .s4_bubble       (s4_bubble),
    .s4_compare      (s4_compare),
    .s4_decided      (s4_decided),
    .s4_move_lo      (s4_move_lo),
    .s4_prefix_above (s4_prefix_above),
    .s4_sa           (s4_sa),
    .s4_shift        (s4_shift),
    .s4_word_odd     (s4_word_odd),
    .s4_even_word    (s4_even_word),
    .s4_odd_word     (s4_odd_word),
    .s4_query_low    (s4_query_low),
    .s4_query_high   (s4_query_high),
    .s4_miss         (s4_miss),
    .s4_miss_line    (s4_miss_line),
    .s4_miss_number  (s4_miss_number),
    .s4_sample_index (s4_sample_index),
    .s4_lines_known  (s4_lines_known),
    .s4_line_a_index (s4_line_a_index),
    .s4_line_b_index (s4_line_b_index)
  );

  // ---------------------------------------------------------------------------
  // S4 align
  // ---------------------------------------------------------------------------
  smem_lane_align_stage #(
    .CONTEXTS (CONTEXTS)
  ) u_align_stage (
    .clk                 (clk),
    .reset               (reset),
    .s4_valid            (s4_valid),
    .s4_ctx              (s4_ctx),
    .s4_control          (s4_control),
    .s4_bubble           (s4_bubble),
    .s4_compare          (s4_compare),
    .s4_decided          (s4_decided),
    .s4_move_lo          (s4_move_lo),
    .s4_prefix_above     (s4_prefix_above),
    .s4_sa               (s4_sa),
    .s4_shift            (s4_shift),
    .s4_word_odd         (s4_word_odd),
    .s4_even_word        (s4_even_word),
    .s4_odd_word         (s4_odd_word),
    .s4_query_low        (s4_query_low),
    .s4_query_high       (s4_query_high),
    .state               (state_array),
    .slot                (slot_array),
    .read_length         (read_length_array),
    .minimum             (minimum),
    .reseed_len          (reseed_len),
    .reseed_on           (reseed_on),
    .index_empty         (index_empty),
    .s5_valid            (s5_valid),
    .s5_ctx              (s5_ctx),
    .s5_control          (s5_control),
    .s5_bubble           (s5_bubble),
    .s5_compare          (s5_compare),
    .s5_decided          (s5_decided),
    .s5_move_lo          (s5_move_lo),
    .s5_prefix_above     (s5_prefix_above),
    .s5_sa               (s5_sa),
    .s5_reference        (s5_reference),
    .s5_query            (s5_query),
    .s5_mask             (s5_mask),
    .s5_limit            (s5_limit),
    .s5_tail             (s5_tail),
    .s5_last_start       (s5_last_start),
    .s5_last_word        (s5_last_word),
    .s5_reseed_control   (s5_reseed_control),
    .s5_target           (s5_target),
    .s5_target_end       (s5_target_end),
    .s5_target_remaining (s5_target_remaining),
    .s5_target_keep      (s5_target_keep),
    .s5_target_beyond    (s5_target_beyond)
  );

  // ---------------------------------------------------------------------------
  // S5 compare
  // ---------------------------------------------------------------------------
  smem_lane_compare_stage #(
    .CONTEXTS (CONTEXTS)
  ) u_compare_stage (
    .clk                  (clk),
    .reset                (reset),
    .s5_valid             (s5_valid),
    .s5_ctx               (s5_ctx),
    .s5_control           (s5_control),
    .s5_bubble            (s5_bubble),
    .s5_compare           (s5_compare),
    .s5_decided           (s5_decided),
    .s5_move_lo           (s5_move_lo),
    .s5_prefix_above      (s5_prefix_above),
    .s5_sa                (s5_sa),
    .s5_reference         (s5_reference),
    .s5_query             (s5_query),
    .s5_mask              (s5_mask),
    .s5_limit             (s5_limit),
    .s5_tail              (s5_tail),
    .s5_last_start        (s5_last_start),
    .s5_last_word         (s5_last_word),
    .s5_reseed_control    (s5_reseed_control),
    .s5_target            (s5_target),
    .s5_target_end        (s5_target_end),
    .s5_target_remaining  (s5_target_remaining),
    .s5_target_keep       (s5_target_keep),
    .s5_target_beyond     (s5_target_beyond),
    .lo                   (lo_array),
    .hi                   (hi_array),
    .state                (state_array),
    .s6_valid             (s6_valid),
    .s6_ctx               (s6_ctx),
    .s6_control           (s6_control),
    .s6_step              (s6_step),
    .s6_move              (s6_move),
    .s6_length            (s6_length),
    .s6_b_next            (s6_b_next),
    .s6_remaining_next    (s6_remaining_next),
    .s6_slide_next        (s6_slide_next),
    .s6_p_advance         (s6_p_advance),
    .s6_remaining_advance (s6_remaining_advance),
    .s6_slide_advance     (s6_slide_advance),
    .s6_slide_keep        (s6_slide_keep),
    .s6_slide_beyond      (s6_slide_beyond),
    .s6_side_next         (s6_side_next),
    .s6_pos_update        (s6_pos_update),
    .s6_end_lo            (s6_end_lo),
    .s6_end_hi            (s6_end_hi),
    .s6_mid_lo            (s6_mid_lo),
    .s6_mid_hi            (s6_mid_hi),
    .s6_sa                (s6_sa),
    .s6_steps_next        (s6_steps_next),
    .s6_last_start        (s6_last_start),
    .s6_reseed_control    (s6_reseed_control),
    .s6_target            (s6_target),
    .s6_target_end        (s6_target_end),
    .s6_target_remaining  (s6_target_remaining),
    .s6_target_keep       (s6_target_keep),
    .s6_target_beyond     (s6_target_beyond)
  );

  // ---------------------------------------------------------------------------
  // S6 update
  // ---------------------------------------------------------------------------
  smem_lane_update_stage #(
    .CONTEXTS (CONTEXTS)
  ) u_update_stage (
    .s6_valid             (s6_valid),
    .s6_ctx               (s6_ctx),
    .s6_control           (s6_control),
    .s6_step              (s6_step),
    .s6_move              (s6_move),
    .s6_length            (s6_length),
    .s6_b_next            (s6_b_next),
    .s6_remaining_next    (s6_remaining_next),
    .s6_slide_next        (s6_slide_next),
    .s6_p_advance         (s6_p_advance),
    .s6_remaining_advance (s6_remaining_advance),
    .s6_slide_advance     (s6_slide_advance),
    .s6_slide_keep        (s6_slide_keep),
    .s6_slide_beyond      (s6_slide_beyond),
    .s6_side_next         (s6_side_next),
    .s6_pos_update        (s6_pos_update),
    .s6_end_lo            (s6_end_lo),
    .s6_end_hi            (s6_end_hi),
    .s6_mid_lo            (s6_mid_lo),
    .s6_mid_hi            (s6_mid_hi),
    .s6_sa                (s6_sa),
    .s6_steps_next        (s6_steps_next),
    .s6_last_start        (s6_last_start),
    .s6_reseed_control    (s6_reseed_control),
    .s6_target            (s6_target),
    .s6_target_end        (s6_target_end),
    .s6_target_remaining  (s6_target_remaining),
    .s6_target_keep       (s6_target_keep),
    .s6_target_beyond     (s6_target_beyond),
    .best_pos             (best_pos_array),
    .state                (state_array),
    .slot                 (slot_array),
    .read_id              (read_id_array),
    .read_length          (read_length_array),
    .minimum              (minimum),
    .reseed_len           (reseed_len),
    .reseed_on            (reseed_on),
    .root_hi              (root_hi),
    .root_mid             (root_mid),
    .room                 (room),
    .update               (update),
    .write                (context_write),
    .push                 (push),
    .record               (stage_record),
    .step_retired         (step_retired),
    .slot_release         (slot_release),
    .slot_release_index   (release_index)
  );

  // ---------------------------------------------------------------------------
  // Outputs as their units take them
  // ---------------------------------------------------------------------------
  // A value is passed only in a cycle in which its unit loads it, and is zero
  // otherwise. The contexts' clock gates follow their enables only with
  // test_mode low, so these are the loads of functional mode.
  assign odd_address  = bank_read ? odd_bank_address : '0;
  assign even_address = bank_read ? even_bank_address : '0;

  assign refill_blocked = s5_valid ? s5_ctx : '0;

  assign write_lo        = (|update) & context_write.write_lo;
  assign write_hi        = (|update) & context_write.write_hi;
  assign write_pos       = (|update) & context_write.write_pos;
  assign write_state     = (|update) & context_write.write_state;
  assign write_window    = (|update) & context_write.write_window;
  assign write_control   = (|update) & context_write.write_control;
  assign release_context = (|update) & context_write.release_context;

  assign new_lo       = write_lo ? context_write.lo : '0;
  assign new_hi       = write_hi ? context_write.hi : '0;
  assign new_best_pos = write_pos ? context_write.best_pos : '0;
  assign new_state    = write_state ? context_write.state : '0;
  assign new_keep     = write_window ? context_write.keep : '0;
  assign new_beyond   = write_window ? context_write.beyond : '0;
  assign new_control  = write_control ? context_write.control : '0;

  assign record             = push ? stage_record : '0;
  assign slot_release_index = slot_release ? release_index : '0;

endmodule
