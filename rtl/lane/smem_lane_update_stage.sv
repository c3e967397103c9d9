// -----------------------------------------------------------------------------
// smem_lane_update_stage.sv : stage S6, bound update and context write-back
// -----------------------------------------------------------------------------
module smem_lane_update_stage
  import smem_lane_pkg::*;
#(
  parameter int CONTEXTS = 12
) (
  input  logic                s6_valid,
  input  logic [CONTEXTS-1:0] s6_ctx,
  input  logic [1:0]          s6_control,
  input  logic                s6_step,
  input  logic [1:0]          s6_move,
  input  logic [8:0]          s6_length,
  input  logic [8:0]          s6_b_next,
  input  logic [8:0]          s6_remaining_next,
  input  logic                s6_slide_next,
  input  logic [8:0]          s6_p_advance,
  input  logic [8:0]          s6_remaining_advance,
  input  logic                s6_slide_advance,
  input  logic [2:0]          s6_slide_keep,
  input  logic [2:0]          s6_slide_beyond,
  input  logic                s6_side_next,
  input  logic                s6_pos_update,
  input  logic                s6_end_lo,
  input  logic                s6_end_hi,
  input  logic [23:0]         s6_mid_lo,
  input  logic [23:0]         s6_mid_hi,
  input  logic [31:0]         s6_sa,
  input  logic [15:0]         s6_steps_next,
  input  logic signed [9:0]   s6_last_start,
  input  logic                s6_reseed_control,
  input  logic [8:0]          s6_target,
  input  logic                s6_target_end,
  input  logic [8:0]          s6_target_remaining,
  input  logic [2:0]          s6_target_keep,
  input  logic [2:0]          s6_target_beyond,

  input  logic [31:0]         best_pos [CONTEXTS],
  input  search_state_t       state [CONTEXTS],
  input  logic [3:0]          slot [CONTEXTS],
  input  logic [15:0]         read_id [smem_pkg::READ_SLOTS],
  input  logic [8:0]          read_length [smem_pkg::READ_SLOTS],
  input  logic [8:0]          minimum,
  input  logic [8:0]          reseed_len,
  input  logic                reseed_on,
  input  logic [24:0]         root_hi,
  input  logic [23:0]         root_mid,
  input  logic                room,

  output logic [CONTEXTS-1:0] update,
  output context_write_t      write,
  output logic                push,
  output record_t             record,
  output logic                step_retired,
  output logic                slot_release,
  output logic [3:0]          slot_release_index
);

  logic [23:0] ctx_mid;
  logic [7:0]  ctx_p;
  logic [8:0]  ctx_b;
  logic [8:0]  ctx_resume;
  logic        ctx_resume_active;
  logic [15:0] ctx_steps;
  logic [31:0] ctx_best_pos;
  logic [3:0]  ctx_slot;
  logic        step;
  logic        ended;
  logic        search_end_pass;
  logic        start_pass;
  logic        read_end_pass;
  logic        result_due;
  logic        emit;
  logic        reseed_hit;
  logic        slow;
  logic        hold;
  logic        use_target;
  logic [8:0]  new_p;
  logic [8:0]  new_remaining;
  logic        read_end;
  logic        finish;
  logic        new_search;
  logic        finish_read;
  logic        emit_push;
  logic        end_direct;
  logic        read_done;
  logic [15:0] steps_final;
  logic        normal;
  logic [31:0] seed_pos;

  always_comb begin
    ctx_mid           = '0;
    ctx_p             = '0;
    ctx_b             = '0;
    ctx_resume        = '0;
    ctx_resume_active = '0;
    ctx_steps         = '0;
    ctx_best_pos      = '0;
    ctx_slot          = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_mid           = ctx_mid | (s6_ctx[c] ? state[c].mid : '0);
      ctx_p             = ctx_p | (s6_ctx[c] ? state[c].p : '0);
      ctx_b             = ctx_b | (s6_ctx[c] ? state[c].b : '0);
      ctx_resume        = ctx_resume | (s6_ctx[c] ? state[c].resume : '0);
      ctx_resume_active = ctx_resume_active | (s6_ctx[c] & state[c].resume_active);
      ctx_steps         = ctx_steps | (s6_ctx[c] ? state[c].steps : '0);
      ctx_best_pos      = ctx_best_pos | (s6_ctx[c] ? best_pos[c] : '0);
      ctx_slot          = ctx_slot | (s6_ctx[c] ? slot[c] : '0);
    end
  end

  assign update = s6_valid ? s6_ctx : '0;

  // ---------------------------------------------------------------------------
  // Kind of pass
  // ---------------------------------------------------------------------------
  assign step            = s6_valid & s6_step;
  assign search_end_pass = s6_valid & (s6_control == CONTROL_SEARCH_END);
  assign start_pass      = s6_valid & (s6_control == CONTROL_START);
  assign read_end_pass   = s6_valid & (s6_control == CONTROL_READ_END);
  assign ended           = step & (((s6_move == MOVE_LO) & s6_end_lo) | ((s6_move == MOVE_HI) & s6_end_hi));

  // ---------------------------------------------------------------------------
  // End of a search
  // ---------------------------------------------------------------------------
  // A step that ends its search also starts the next one, unless the seed
  // finds the queue full or the match starts a reseed search. Those are
  // finished by a control pass of the context.
  assign result_due = ended | search_end_pass;
  assign emit       = result_due & (s6_length >= minimum);
  assign reseed_hit = ~ctx_resume_active & reseed_on & (s6_length >= reseed_len);
  assign slow       = ended & (reseed_hit | (emit & ~room));
  assign hold       = search_end_pass & emit & ~room;
  assign use_target = start_pass | (search_end_pass & s6_reseed_control) | (result_due & ctx_resume_active);

  assign new_p         = use_target ? s6_target : s6_p_advance;
  assign new_remaining = use_target ? s6_target_remaining : s6_remaining_advance;
  assign read_end      = use_target ? s6_target_end : (signed'({1'b0, new_p}) > s6_last_start);

  assign finish      = (ended & ~slow) | (search_end_pass & ~hold) | start_pass;
  assign new_search  = finish & ~read_end;
  assign finish_read = finish & read_end;
  assign normal      = step & (~ended | slow);

  // The end record goes out with the pass that ends the read, unless a seed
  // takes the queue in the same cycle; then a control pass sends it.
  assign emit_push  = emit & ~slow & ~hold;
  assign end_direct = finish_read & ~emit_push & room;
  assign read_done  = (read_end_pass & room) | end_direct;

  always_comb begin
    if (start_pass) begin
      steps_final = 16'd0;
    end else if (step) begin
      steps_final = s6_steps_next;
    end else begin
      steps_final = ctx_steps;
    end
  end

  // ---------------------------------------------------------------------------
  // Context write
  // ---------------------------------------------------------------------------
  always_comb begin
    write = '0;

    // Bounds and the position of the longest match
    write.write_lo  = (normal & (s6_move == MOVE_LO)) | new_search;
    write.write_hi  = (normal & (s6_move == MOVE_HI)) | new_search;
    write.write_pos = normal & s6_pos_update;
    write.lo        = new_search ? 24'd0 : ctx_mid;
    write.hi        = new_search ? root_hi : {1'b0, ctx_mid};
    write.best_pos  = s6_sa;

    // Search state
    write.write_state = normal | finish;
    if (finish) begin
      write.state.mid           = root_mid;
      write.state.k0            = 9'd0;
      write.state.side          = 1'b1;
      write.state.resume_mid    = 1'b0;
      write.state.p             = new_p[7:0];
      write.state.b             = new_p;
      write.state.remaining     = new_remaining;
      write.state.resume        = s6_reseed_control ? ctx_b : ctx_resume;
      write.state.resume_active = search_end_pass & s6_reseed_control;
      write.state.steps         = steps_final;
    end else begin
      if (s6_move == MOVE_LO) begin
        write.state.mid = s6_mid_lo;
      end else if (s6_move == MOVE_HI) begin
        write.state.mid = s6_mid_hi;
      end else begin
        write.state.mid = ctx_mid;
      end
      write.state.k0            = s6_length;
      write.state.side          = s6_side_next;
      write.state.resume_mid    = (s6_move == MOVE_MID);
      write.state.p             = ctx_p;
      write.state.b             = s6_b_next;
      write.state.remaining     = s6_remaining_next;
      write.state.resume        = ctx_resume;
      write.state.resume_active = ctx_resume_active;
      write.state.steps         = s6_steps_next;
    end

    // Query window move
    write.write_window = normal | new_search;
    if (new_search && use_target) begin
      write.keep   = s6_target_keep;
      write.beyond = s6_target_beyond;
    end else if (new_search ? s6_slide_advance : s6_slide_next) begin
      write.keep   = s6_slide_keep;
      write.beyond = s6_slide_beyond;
    end else begin
      write.keep   = 3'b111;
      write.beyond = 3'b000;
    end

    // Control state
    write.write_control   = normal | finish | read_done;
    write.release_context = read_done;
    if (read_done) begin
      write.control = CONTROL_START;
    end else if (finish_read) begin
      write.control = CONTROL_READ_END;
    end else if (slow) begin
      write.control = CONTROL_SEARCH_END;
    end else begin
      write.control = CONTROL_RUN;
    end
  end

  // ---------------------------------------------------------------------------
  // Result records
  // ---------------------------------------------------------------------------
  assign seed_pos = (step & s6_pos_update) ? s6_sa : ctx_best_pos;
  assign push     = emit_push | read_done;

  always_comb begin
    record         = '0;
    record.read_id = read_id[ctx_slot];
    if (read_done) begin
      record.end_record = 1'b1;
      record.length     = read_length[ctx_slot];
      record.value      = {16'd0, steps_final};
    end else begin
      record.reseed    = ctx_resume_active;
      record.length    = s6_length;
      record.query_pos = ctx_p;
      record.value     = seed_pos;
    end
  end

  // ---------------------------------------------------------------------------
  // Retired steps and freed read slots
  // ---------------------------------------------------------------------------
  assign step_retired       = step;
  assign slot_release       = read_done;
  assign slot_release_index = ctx_slot;

endmodule
