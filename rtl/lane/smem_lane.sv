// -----------------------------------------------------------------------------
// smem_lane.sv : lane partition of the SMEM seeding cluster
// -----------------------------------------------------------------------------
module smem_lane
  import smem_pkg::*;
  import smem_lane_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [127:0] dispatch_data,
  input  logic         dispatch_last,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [39:0]  miss_addr,
  output logic [4:0]   miss_slot,

  input  logic         fill_valid,
  input  logic [4:0]   fill_slot,
  input  logic [127:0] fill_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,

  input  logic         cfg_enable,
  input  logic [39:0]  cfg_sample_base,
  input  logic [39:0]  cfg_ref_base,
  input  logic [23:0]  cfg_sa_count,
  input  logic [8:0]   cfg_min_seed,
  input  logic [8:0]   cfg_reseed_len,
  input  logic [3:0]   cfg_context_limit,

  output logic [31:0]  status_steps,
  output logic         status_idle
);

  localparam int COUNT_W = $clog2(CONTEXT_COUNT + 1);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic rst_q;
  logic reset;

  logic               enable;
  logic               enable_prev;
  logic [39:0]        sample_base;
  logic [39:0]        ref_base;
  logic [24:0]        root_hi;
  logic [23:0]        root_mid;
  logic               index_empty;
  logic [8:0]         minimum;
  logic [8:0]         reseed_len;
  logic               reseed_on;
  logic [COUNT_W-1:0] context_limit;

  logic       clear_start;
  logic       clear_active;
  logic [7:0] clear_index;
  logic       clear_lines;
  logic       accept_reads;
  logic       reads_held;

  logic        buffer_enable;
  logic        buffer_write;
  logic [6:0]  buffer_address;
  logic [63:0] buffer_write_data;
  logic [63:0] buffer_read_data;
  logic [15:0] read_id [READ_SLOTS];
  logic [8:0]  read_length [READ_SLOTS];
  logic        pending_valid;
  logic [3:0]  pending_slot;
  logic        pending_pop;

  logic [CONTEXT_COUNT-1:0] ctx_active;
  logic [CONTEXT_COUNT-1:0] ctx_ready;
  logic [CONTEXT_COUNT-1:0] ctx_awaits_entry;
  logic [2:0]               ctx_awaited_entry [CONTEXT_COUNT];
  logic [CONTEXT_COUNT-1:0] ctx_allocate;
  logic [1:0]               ctx_control [CONTEXT_COUNT];
  logic [3:0]               ctx_slot [CONTEXT_COUNT];
  logic [23:0]              ctx_lo [CONTEXT_COUNT];
  logic [24:0]              ctx_hi [CONTEXT_COUNT];
  logic [31:0]              ctx_best_pos [CONTEXT_COUNT];
  search_state_t            ctx_state [CONTEXT_COUNT];
  logic [63:0]              ctx_window [CONTEXT_COUNT][3];
  logic [CONTEXT_COUNT-1:0] ctx_refill_request;
  logic [3:0]               ctx_refill_word [CONTEXT_COUNT];

  logic                     refill_valid;
  logic [6:0]               refill_address;
  logic [CONTEXT_COUNT-1:0] refill_write;
  logic [3:0]               refill_word;
  logic [2:0]               refill_pending [CONTEXT_COUNT];

  logic [CONTEXT_COUNT-1:0] issue;
  logic                     issue_hold;
  logic                     sample_read;
  logic [7:0]               sample_address;
  logic [63:0]              sample_read_data;
  logic [31:0]              prefix_read_data;

  logic                     s2_valid;
  logic [CONTEXT_COUNT-1:0] s2_ctx;
  logic [1:0]               s2_control;
  logic [15:0]              s2_tag;
  logic [8:0]               s2_k0;
  logic [8:0]               s2_k0_plus_32;
  logic                     s2_side;
  logic                     s2_resume_mid;
  logic [1:0]               s2_epoch;
  logic                     bank_read;
  logic [7:0]               odd_address;
  logic [7:0]               even_address;
  logic [63:0]              even_read_data;
  logic [63:0]              odd_read_data;

  logic                     s3_valid;
  logic [CONTEXT_COUNT-1:0] s3_ctx;
  logic [1:0]               s3_control;
  logic [1:0]               s3_epoch;
  logic                     s3_sample_miss;
  logic                     s3_compare;
  logic                     s3_decided;
  logic                     s3_move_lo;
  logic                     s3_prefix_above;
  logic [31:0]              s3_sa;
  logic [5:0]               s3_line_a_index;
  logic [5:0]               s3_line_b_index;
  logic                     s3_carry_a;
  logic                     s3_carry_b;
  logic [4:0]               s3_shift;
  logic                     s3_word_odd;
  logic                     line_a_valid;
  logic [17:0]              line_a_tag;
  logic                     line_b_valid;
  logic [17:0]              line_b_tag;

  logic                     s4_valid;
  logic [CONTEXT_COUNT-1:0] s4_ctx;
  logic [1:0]               s4_control;
  logic [1:0]               s4_epoch;
  logic                     s4_bubble;
  logic                     s4_compare;
  logic                     s4_decided;
  logic                     s4_move_lo;
  logic                     s4_prefix_above;
  logic [31:0]              s4_sa;
  logic [4:0]               s4_shift;
  logic                     s4_word_odd;
  logic [63:0]              s4_even_word;
  logic [63:0]              s4_odd_word;
  logic [63:0]              s4_query_low;
  logic [63:0]              s4_query_high;
  logic                     s4_miss;
  logic                     s4_miss_line;
  logic [23:0]              s4_miss_number;
  logic [7:0]               s4_sample_index;
  logic                     s4_lines_known;
  logic [5:0]               s4_line_a_index;
  logic [5:0]               s4_line_b_index;

  logic                     s5_valid;
  logic [CONTEXT_COUNT-1:0] s5_ctx;
  logic [1:0]               s5_control;
  logic                     s5_bubble;
  logic                     s5_compare;
  logic                     s5_decided;
  logic                     s5_move_lo;
  logic                     s5_prefix_above;
  logic [31:0]              s5_sa;
  logic [63:0]              s5_reference;
  logic [63:0]              s5_query;
  logic [31:0]              s5_mask;
  logic [5:0]               s5_limit;
  logic                     s5_tail;
  logic signed [9:0]        s5_last_start;
  logic [3:0]               s5_last_word;
  logic                     s5_reseed_control;
  logic [8:0]               s5_target;
  logic                     s5_target_end;
  logic [8:0]               s5_target_remaining;
  logic [2:0]               s5_target_keep;
  logic [2:0]               s5_target_beyond;

  logic                     s6_valid;
  logic [CONTEXT_COUNT-1:0] s6_ctx;
  logic [1:0]               s6_control;
  logic                     s6_step;
  logic [1:0]               s6_move;
  logic [8:0]               s6_length;
  logic [8:0]               s6_b_next;
  logic [8:0]               s6_remaining_next;
  logic                     s6_slide_next;
  logic [8:0]               s6_p_advance;
  logic [8:0]               s6_remaining_advance;
  logic                     s6_slide_advance;
  logic [2:0]               s6_slide_keep;
  logic [2:0]               s6_slide_beyond;
  logic                     s6_side_next;
  logic                     s6_pos_update;
  logic                     s6_end_lo;
  logic                     s6_end_hi;
  logic [23:0]              s6_mid_lo;
  logic [23:0]              s6_mid_hi;
  logic [31:0]              s6_sa;
  logic [15:0]              s6_steps_next;
  logic signed [9:0]        s6_last_start;
  logic                     s6_reseed_control;
  logic [8:0]               s6_target;
  logic                     s6_target_end;
  logic [8:0]               s6_target_remaining;
  logic [2:0]               s6_target_keep;
  logic [2:0]               s6_target_beyond;

  logic [CONTEXT_COUNT-1:0] update;
  context_write_t           context_write;
  logic                     record_push;
  record_t                  record;
  logic                     record_room;
  logic                     step_retired;
  logic                     slot_release;
  logic [3:0]               slot_release_index;

  logic [CONTEXT_COUNT-1:0] wait_set;
  logic [2:0]               wait_entry;
  logic                     wait_any;
  logic                     fill_event;
  logic [2:0]               fill_entry;
  logic                     protection_release;
  logic [1:0]               epoch;
  logic                     fill_hold;
  logic                     preload_probe;
  logic                     preload_busy;
  logic [7:0]               preload_index;
  logic                     probe_read;
  logic                     fill_sample_write;
  logic [7:0]               fill_sample_address;
  logic [63:0]              fill_sample_data;
  logic [31:0]              fill_prefix_data;
  logic                     fill_bank_write;
  logic [7:0]               fill_bank_address;
  logic [63:0]              fill_even_data;
  logic [63:0]              fill_odd_data;
  logic                     line_set;
  logic [5:0]               line_set_index;
  logic [17:0]              line_set_tag;
  logic                     line_clear;
  logic [5:0]               line_clear_index;

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  // Chains are stitched in layout
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  smem_lane_config #(
    .CONTEXTS (CONTEXT_COUNT)
  ) u_config (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .capture           (status_idle),
    .cfg_enable        (cfg_enable),
    .cfg_sample_base   (cfg_sample_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_sa_count      (cfg_sa_count),
    .cfg_min_seed      (cfg_min_seed),
    .cfg_reseed_len    (cfg_reseed_len),
    .cfg_context_limit (cfg_context_limit),
    .enable            (enable),
    .sample_base       (sample_base),
    .ref_base          (ref_base),
    .root_hi           (root_hi),
    .root_mid          (root_mid),
    .index_empty       (index_empty),
    .minimum           (minimum),
    .reseed_len        (reseed_len),
    .reseed_on         (reseed_on),
    .context_limit     (context_limit)
  );

  // ---------------------------------------------------------------------------
  // Cache clear after reset and on enable while idle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_prev <= 1'b0;
    end else begin
      enable_prev <= enable;
    end
  end

  assign clear_start = enable & ~enable_prev & status_idle;

  smem_lane_cache_clear u_cache_clear (
    .clk         (clk),
    .reset       (reset),
    .start       (clear_start),
    .active      (clear_active),
    .index       (clear_index),
    .clear_lines (clear_lines)
  );

  // Headers wait until a clear that the enable may start has begun
  assign accept_reads = enable & enable_prev & ~clear_active;

  // ---------------------------------------------------------------------------
  // Read buffer and read slots
  // ---------------------------------------------------------------------------
  smem_lane_read_writer u_read_writer (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .accept_reads       (accept_reads),
    .dispatch_valid     (dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .dispatch_data      (dispatch_data),
    .dispatch_last      (dispatch_last),
    .refill_valid       (refill_valid),
    .refill_address     (refill_address),
    .buffer_enable      (buffer_enable),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_write_data  (buffer_write_data),
    .read_id            (read_id),
    .read_length        (read_length),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .pending_valid      (pending_valid),
    .pending_slot       (pending_slot),
    .pending_pop        (pending_pop),
    .busy               (reads_held)
  );

  smem_sram_128x64 u_read_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data)
  );

  // ---------------------------------------------------------------------------
  // Context table
  // ---------------------------------------------------------------------------
  smem_lane_context_alloc #(
    .CONTEXTS (CONTEXT_COUNT)
  ) u_context_alloc (
    .active        (ctx_active),
    .limit         (context_limit),
    .pending_valid (pending_valid),
    .allocate      (ctx_allocate),
    .pop           (pending_pop)
  );

  // A context in S5 writes its window back in the next cycle and takes no
  // refill meanwhile, because the write-back may move the window past it.
  for (genvar c = 0; c < CONTEXT_COUNT; c++) begin : g_context
    smem_lane_context u_context (
      .clk                 (clk),
      .reset               (reset),
      .test_mode           (test_mode),
      .allocate            (ctx_allocate[c]),
      .allocate_slot       (pending_slot),
      .issue               (issue[c]),
      .update              (update[c]),
      .write               (context_write),
      .room                (record_room),
      .wait_set            (wait_set[c]),
      .wait_entry          (wait_entry),
      .wait_any            (wait_any),
      .fill_event          (fill_event),
      .fill_entry          (fill_entry),
      .protection_release  (protection_release),
      .refill_blocked      (s5_valid & s5_ctx[c]),
      .refill_pending      (refill_pending[c]),
      .refill_write        (refill_write[c]),
      .refill_word         (refill_word),
      .refill_data         (buffer_read_data),
      .active              (ctx_active[c]),
      .control             (ctx_control[c]),
      .slot                (ctx_slot[c]),
      .ready               (ctx_ready[c]),
      .awaits_entry        (ctx_awaits_entry[c]),
      .awaited_entry       (ctx_awaited_entry[c]),
      .lo                  (ctx_lo[c]),
      .hi                  (ctx_hi[c]),
      .best_pos            (ctx_best_pos[c]),
      .state               (ctx_state[c]),
      .window              (ctx_window[c]),
      .refill_request      (ctx_refill_request[c]),
      .refill_request_word (ctx_refill_word[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Query window refills
  // ---------------------------------------------------------------------------
  smem_lane_refill #(
    .CONTEXTS (CONTEXT_COUNT)
  ) u_refill (
    .clk            (clk),
    .reset          (reset),
    .request        (ctx_refill_request),
    .request_word   (ctx_refill_word),
    .slot           (ctx_slot),
    .buffer_valid   (refill_valid),
    .buffer_address (refill_address),
    .refill_write   (refill_write),
    .refill_word    (refill_word),
    .refill_pending (refill_pending)
  );

  // ---------------------------------------------------------------------------
  // S1 issue
  // ---------------------------------------------------------------------------
  assign issue_hold = fill_hold | clear_active;

  smem_lane_issue #(
    .CONTEXTS (CONTEXT_COUNT)
  ) u_issue (
    .clk            (clk),
    .reset          (reset),
    .ready          (ctx_ready),
    .hold           (issue_hold),
    .control        (ctx_control),
    .state          (ctx_state),
    .epoch          (epoch),
    .issue          (issue),
    .sample_read    (sample_read),
    .sample_address (sample_address),
    .s2_valid       (s2_valid),
    .s2_ctx         (s2_ctx),
    .s2_control     (s2_control),
    .s2_tag         (s2_tag),
    .s2_k0          (s2_k0),
    .s2_k0_plus_32  (s2_k0_plus_32),
    .s2_side        (s2_side),
    .s2_resume_mid  (s2_resume_mid),
    .s2_epoch       (s2_epoch)
  );

  // The sample preload reads the sample cache in a cycle in which S1 issues
  // nothing and holds nothing, where the issued address is zero.
  assign probe_read = preload_probe & ~issue_hold & ~(|ctx_ready);

  // Sample and prefix-table caches, shared with fills, the clear and the
  // preload
  smem_sram_256x64 u_sample_cache (
    .clk        (clk),
    .enable     (clear_active | fill_sample_write | sample_read | probe_read),
    .write      (clear_active | fill_sample_write),
    .address    (clear_active ? clear_index : (fill_sample_write ? fill_sample_address :
                                               (sample_address | (probe_read ? preload_index : 8'd0)))),
    .write_data (clear_active ? 64'd0 : fill_sample_data),
    .read_data  (sample_read_data)
  );

  smem_sram_256x32 u_prefix_cache (
    .clk        (clk),
    .enable     (fill_sample_write | sample_read),
    .write      (fill_sample_write),
    .address    (fill_sample_write ? fill_sample_address : sample_address),
    .write_data (fill_prefix_data),
    .read_data  (prefix_read_data)
  );

  // ---------------------------------------------------------------------------
  // S2 sample
  // ---------------------------------------------------------------------------
  smem_lane_sample_stage #(
    .CONTEXTS (CONTEXT_COUNT)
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
    .sample_data     (sample_read_data),
    .prefix_data     (prefix_read_data),
    .bank_read       (bank_read),
    .odd_address     (odd_address),
    .even_address    (even_address),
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

  // Reference caches, written by fills while the S2 slot is a bubble
  smem_sram_256x64 u_reference_even (
    .clk        (clk),
    .enable     (bank_read | fill_bank_write),
    .write      (fill_bank_write),
    .address    (fill_bank_write ? fill_bank_address : even_address),
    .write_data (fill_even_data),
    .read_data  (even_read_data)
  );

  smem_sram_256x64 u_reference_odd (
    .clk        (clk),
    .enable     (bank_read | fill_bank_write),
    .write      (fill_bank_write),
    .address    (fill_bank_write ? fill_bank_address : odd_address),
    .write_data (fill_odd_data),
    .read_data  (odd_read_data)
  );

  // ---------------------------------------------------------------------------
  // S3 reference
  // ---------------------------------------------------------------------------
  smem_lane_line_tags u_line_tags (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .clear_all      (clear_lines),
    .clear          (line_clear),
    .clear_index    (line_clear_index),
    .set            (line_set),
    .set_index      (line_set_index),
    .set_tag        (line_set_tag),
    .lookup_a_index (s3_line_a_index),
    .lookup_b_index (s3_line_b_index),
    .lookup_a_valid (line_a_valid),
    .lookup_a_tag   (line_a_tag),
    .lookup_b_valid (line_b_valid),
    .lookup_b_tag   (line_b_tag)
  );

  smem_lane_reference_stage #(
    .CONTEXTS (CONTEXT_COUNT)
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
    .even_data       (even_read_data),
    .odd_data        (odd_read_data),
    .line_a_valid    (line_a_valid),
    .line_a_tag      (line_a_tag),
    .line_b_valid    (line_b_valid),
    .line_b_tag      (line_b_tag),
    .state           (ctx_state),
    .window          (ctx_window),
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
    .CONTEXTS (CONTEXT_COUNT)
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
    .state               (ctx_state),
    .slot                (ctx_slot),
    .read_length         (read_length),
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
    .CONTEXTS (CONTEXT_COUNT)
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
    .lo                   (ctx_lo),
    .hi                   (ctx_hi),
    .state                (ctx_state),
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
    .CONTEXTS (CONTEXT_COUNT)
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
    .best_pos             (ctx_best_pos),
    .state                (ctx_state),
    .slot                 (ctx_slot),
    .read_id              (read_id),
    .read_length          (read_length),
    .minimum              (minimum),
    .reseed_len           (reseed_len),
    .reseed_on            (reseed_on),
    .root_hi              (root_hi),
    .root_mid             (root_mid),
    .room                 (record_room),
    .update               (update),
    .write                (context_write),
    .push                 (record_push),
    .record               (record),
    .step_retired         (step_retired),
    .slot_release         (slot_release),
    .slot_release_index   (slot_release_index)
  );

  // ---------------------------------------------------------------------------
  // Cache fill
  // ---------------------------------------------------------------------------
  smem_lane_cache_fill #(
    .CONTEXTS (CONTEXT_COUNT)
  ) u_cache_fill (
    .clk                  (clk),
    .reset                (reset),
    .test_mode            (test_mode),
    .sample_base          (sample_base),
    .ref_base             (ref_base),
    .root_hi              (root_hi),
    .clear_active         (clear_active),
    .reads_held           (reads_held),
    .preload_busy         (preload_busy),
    .preload_probe        (preload_probe),
    .preload_index        (preload_index),
    .probe_read           (probe_read),
    .probe_data           (sample_read_data),
    .s4_valid             (s4_valid),
    .s4_ctx               (s4_ctx),
    .s4_epoch             (s4_epoch),
    .s4_miss              (s4_miss),
    .s4_miss_line         (s4_miss_line),
    .s4_miss_number       (s4_miss_number),
    .s4_sample_index      (s4_sample_index),
    .s4_lines_known       (s4_lines_known),
    .s4_line_a_index      (s4_line_a_index),
    .s4_line_b_index      (s4_line_b_index),
    .retire               (step_retired),
    .retire_ctx           (s6_ctx),
    .wait_set             (wait_set),
    .wait_entry           (wait_entry),
    .wait_any             (wait_any),
    .fill_event           (fill_event),
    .fill_entry           (fill_entry),
    .protection_release   (protection_release),
    .epoch                (epoch),
    .awaits_entry         (ctx_awaits_entry),
    .awaited_entry        (ctx_awaited_entry),
    .miss_valid           (miss_valid),
    .miss_ready           (miss_ready),
    .miss_addr            (miss_addr),
    .miss_slot            (miss_slot),
    .fill_valid           (fill_valid),
    .fill_slot            (fill_slot),
    .fill_data            (fill_data),
    .fill_hold            (fill_hold),
    .sample_write         (fill_sample_write),
    .sample_write_address (fill_sample_address),
    .sample_write_data    (fill_sample_data),
    .prefix_write_data    (fill_prefix_data),
    .bank_write           (fill_bank_write),
    .bank_write_address   (fill_bank_address),
    .even_write_data      (fill_even_data),
    .odd_write_data       (fill_odd_data),
    .line_set             (line_set),
    .line_set_index       (line_set_index),
    .line_set_tag         (line_set_tag),
    .line_clear           (line_clear),
    .line_clear_index     (line_clear_index)
  );

  // ---------------------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------------------
  smem_lane_result_queue u_result_queue (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .push         (record_push),
    .record       (record),
    .room         (record_room),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      status_steps <= 32'd0;
      status_idle  <= 1'b1;
    end else begin
      status_steps <= status_steps + {31'd0, step_retired};
      status_idle  <= ~reads_held & ~preload_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Step latency
  // ---------------------------------------------------------------------------
  // Every pass issued in S1 updates its context in S6 five cycles later, and
  // no context is updated without such an issue. A reset inside the window
  // drops the passes in flight, so the check covers reset-free windows only.
  step_latency : assert property (@(posedge clk)
    (rst_q && $past(rst_q, 1) && $past(rst_q, 2) && $past(rst_q, 3) && $past(rst_q, 4) && $past(rst_q, 5))
    |-> (update == $past(issue, 5)));

endmodule
