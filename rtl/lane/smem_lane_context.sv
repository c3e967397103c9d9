// -----------------------------------------------------------------------------
// smem_lane_context.sv : one read context with its query window
// -----------------------------------------------------------------------------
module smem_lane_context
  import smem_lane_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           test_mode,

  input  logic           allocate,
  input  logic [3:0]     allocate_slot,

  input  logic           issue,
  input  logic           update,
  input  context_write_t write,
  input  logic           room,

  input  logic           wait_set,
  input  logic [2:0]     wait_entry,
  input  logic           wait_any,
  input  logic           fill_event,
  input  logic [2:0]     fill_entry,
  input  logic           protection_release,

  input  logic           refill_blocked,
  input  logic [2:0]     refill_pending,
  input  logic           refill_write,
  input  logic [3:0]     refill_word,
  input  logic [63:0]    refill_data,

  output logic           active,
  output logic [1:0]     control,
  output logic [3:0]     slot,
  output logic           ready,
  output logic           awaits_entry,
  output logic [2:0]     awaited_entry,
  output logic [23:0]    lo,
  output logic [24:0]    hi,
  output logic [31:0]    best_pos,
  output search_state_t  state,
  output logic [63:0]    window [3],
  output logic           refill_request,
  output logic [3:0]     refill_request_word
);

  logic       in_flight;
  logic       waiting;
  logic [2:0] waiting_entry;
  logic       waiting_any;
  logic       wake;
  logic [2:0] valid;
  logic [3:0] first_word;
  logic [2:0] need;
  logic [3:0] need_word [3];
  logic [3:0] refill_offset;
  logic [2:0] refill_accept;
  logic       words_ready;
  logic       lo_clock;
  logic       hi_clock;
  logic       pos_clock;
  logic       state_clock;

  // ---------------------------------------------------------------------------
  // Control flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (allocate) begin
      active <= 1'b1;
    end else if (update && write.release_context) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      control <= CONTROL_START;
    end else if (update && write.write_control) begin
      control <= write.control;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 4'd0;
    end else if (allocate) begin
      slot <= allocate_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 1'b0;
    end else if (issue) begin
      in_flight <= 1'b1;
    end else if (update) begin
      in_flight <= 1'b0;
    end
  end

  // A miss found in flight marks the context waiting before its pass leaves
  // the pipeline, so a fill that completes meanwhile still wakes it.
  assign wake = waiting & ((fill_event & (waiting_any | (waiting_entry == fill_entry))) |
                           (protection_release & waiting_any));

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting       <= 1'b0;
      waiting_entry <= 3'd0;
      waiting_any   <= 1'b0;
    end else if (wait_set) begin
      waiting       <= 1'b1;
      waiting_entry <= wait_entry;
      waiting_any   <= wait_any;
    end else if (wake) begin
      waiting <= 1'b0;
    end
  end

  assign awaits_entry  = waiting & ~waiting_any;
  assign awaited_entry = waiting_entry;

  // ---------------------------------------------------------------------------
  // Search state, written back by the update stage
  // ---------------------------------------------------------------------------
  smem_clock_gate u_lo_gate (
    .clk         (clk),
    .enable      (update & write.write_lo),
    .test_enable (test_mode),
    .gated_clk   (lo_clock)
  );

  smem_clock_gate u_hi_gate (
    .clk         (clk),
    .enable      (update & write.write_hi),
    .test_enable (test_mode),
    .gated_clk   (hi_clock)
  );

  smem_clock_gate u_pos_gate (
    .clk         (clk),
    .enable      (update & write.write_pos),
    .test_enable (test_mode),
    .gated_clk   (pos_clock)
  );

  smem_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (update & write.write_state),
    .test_enable (test_mode),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge lo_clock) begin
    lo <= write.lo;
  end

  always_ff @(posedge hi_clock) begin
    hi <= write.hi;
  end

  always_ff @(posedge pos_clock) begin
    best_pos <= write.best_pos;
  end

  always_ff @(posedge state_clock) begin
    state <= write.state;
  end

  // ---------------------------------------------------------------------------
  // Query window, three words from word b >> 5
  // ---------------------------------------------------------------------------
  // A new read loads its first words while its start pass is in flight.
  assign first_word = (control == CONTROL_START) ? 4'd0 : state.b[8:5];

  for (genvar k = 0; k < 3; k++) begin : g_need
    assign need_word[k] = first_word + 4'(k);
    assign need[k]      = ~|(slot_mask(need_word[k]) & (valid | refill_pending));
  end

  assign words_ready = |(slot_mask(need_word[0]) & valid) & |(slot_mask(need_word[1]) & valid);

  // Needed words first, then the prefetch of the third
  assign refill_request      = active & ((control == CONTROL_RUN) | (control == CONTROL_START)) &
                               ~refill_blocked & (|need);
  assign refill_request_word = need[0] ? need_word[0] : (need[1] ? need_word[1] : need_word[2]);

  // A returning word is kept only if the window still holds its slot empty
  assign refill_offset = refill_word - first_word;
  assign refill_accept = (refill_write && (refill_offset <= 4'd2)) ? (slot_mask(refill_word) & ~valid) :
                                                                      3'b000;

  for (genvar s = 0; s < 3; s++) begin : g_word
    logic        word_clock;
    logic [63:0] word;

    smem_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (refill_accept[s]),
      .test_enable (test_mode),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= refill_data;
    end

    assign window[s] = word;
  end

  // Words past the end of the read count as valid when the window moves
  always_ff @(posedge clk) begin
    if (reset || allocate) begin
      valid <= 3'b000;
    end else if (update && write.write_window) begin
      valid <= (valid & write.keep) | write.beyond;
    end else begin
      valid <= valid | refill_accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue readiness
  // ---------------------------------------------------------------------------
  always_comb begin
    ready = active & ~in_flight & ~waiting;
    if (control == CONTROL_RUN) begin
      ready = ready & words_ready;
    end else if (control != CONTROL_START) begin
      ready = ready & room;
    end
  end

endmodule
