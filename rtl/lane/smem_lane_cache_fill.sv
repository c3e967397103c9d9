// -----------------------------------------------------------------------------
// smem_lane_cache_fill.sv : miss entries, miss requests, fills and wake-up
// -----------------------------------------------------------------------------
module smem_lane_cache_fill #(
  parameter int CONTEXTS = 12
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_mode,
  input  logic [39:0]         sample_base,
  input  logic [39:0]         ref_base,
  input  logic [24:0]         root_hi,
  input  logic                clear_active,
  input  logic                reads_held,
  output logic                preload_busy,
  output logic                preload_probe,
  output logic [7:0]          preload_index,
  input  logic                probe_read,
  input  logic [63:0]         probe_data,

  input  logic                s4_valid,
  input  logic [CONTEXTS-1:0] s4_ctx,
  input  logic [1:0]          s4_epoch,
  input  logic                s4_miss,
  input  logic                s4_miss_line,
  input  logic [23:0]         s4_miss_number,
  input  logic [7:0]          s4_sample_index,
  input  logic                s4_lines_known,
  input  logic [5:0]          s4_line_a_index,
  input  logic [5:0]          s4_line_b_index,

  input  logic                retire,
  input  logic [CONTEXTS-1:0] retire_ctx,

  output logic [CONTEXTS-1:0] wait_set,
  output logic [2:0]          wait_entry,
  output logic                wait_any,
  output logic                fill_event,
  output logic [2:0]          fill_entry,
  output logic                protection_release,
  output logic [1:0]          epoch,
  input  logic [CONTEXTS-1:0] awaits_entry,
  input  logic [2:0]          awaited_entry [CONTEXTS],

  output logic                miss_valid,
  input  logic                miss_ready,
  output logic [39:0]         miss_addr,
  output logic [4:0]          miss_slot,

  input  logic                fill_valid,
  input  logic [4:0]          fill_slot,
  input  logic [127:0]        fill_data,

  output logic                fill_hold,
  output logic                sample_write,
  output logic [7:0]          sample_write_address,
  output logic [63:0]         sample_write_data,
  output logic [31:0]         prefix_write_data,
  output logic                bank_write,
  output logic [7:0]          bank_write_address,
  output logic [63:0]         even_write_data,
  output logic [63:0]         odd_write_data,

  output logic                line_set,
  output logic [5:0]          line_set_index,
  output logic [17:0]         line_set_tag,
  output logic                line_clear,
  output logic [5:0]          line_clear_index
);

  localparam int ENTRIES = smem_pkg::MISS_ENTRIES;

  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_line;
  logic [23:0]        entry_number [ENTRIES];
  logic [2:0]         entry_sent [ENTRIES];
  logic [1:0]         entry_received [ENTRIES];

  logic               changed;
  logic               changed_any;
  logic [ENTRIES-1:0] completing;
  logic [2:0]         recent_valid;
  logic [2:0]         recent_line;
  logic [7:0]         recent_index [3];
  logic [2:0]         recent_match;
  logic               awaited_now;
  logic               awaited_done;
  logic [ENTRIES-1:0] index_match;
  logic               index_busy;
  logic [2:0]         busy_entry;
  logic               blocked;
  logic [ENTRIES-1:0] free;
  logic               any_free;
  logic [2:0]         free_entry;
  logic               room;
  logic               proceed;
  logic               allocate;
  logic               load;
  logic               load_line;
  logic [23:0]        load_number;

  logic               preload_fits;
  logic               preload_armed;
  logic               preload_active;
  logic [7:0]         preload_rank;
  logic               preload_end;
  logic [ENTRIES-1:0] preload_match;
  logic [3:0]         free_count;
  logic               probe_s2_valid;
  logic               probe_hit;
  logic               probe_fetched;
  logic               preload_take;
  logic               preload_advance;
  logic [ENTRIES-1:0] entry_preload;
  logic [ENTRIES-1:0] demand_pending;

  logic                holder_valid;
  logic [CONTEXTS-1:0] holder_ctx;
  logic                holder_sample_valid;
  logic [7:0]          holder_sample;
  logic                holder_lines_valid;
  logic [5:0]          holder_line_a;
  logic [5:0]          holder_line_b;
  logic                holder_pass;
  logic                holder_waits;
  logic                priority_valid;
  logic [2:0]          priority_entry;
  logic                priority_pending;
  logic                entry_kept;
  logic                keep_entry;
  logic                release_now;
  logic                take;
  logic [CONTEXTS-1:0] marked;
  logic [CONTEXTS-1:0] mark_set;
  logic [CONTEXTS-1:0] mark_clear;
  logic [CONTEXTS-1:0] after_holder;
  logic [CONTEXTS-1:0] marked_after;
  logic [CONTEXTS-1:0] next_holder;
  logic                handover;
  logic                handover_pass;
  logic                handover_waits;
  logic [2:0]          handover_entry;
  logic                next_awaits;
  logic [2:0]          next_awaited;

  logic [ENTRIES-1:0] request_pending;
  logic               any_request;
  logic [2:0]         request_entry;
  logic               request_load;
  logic [39:0]        request_address;

  logic         beat_clock;
  logic         fill_q_valid;
  logic [4:0]   fill_q_slot;
  logic [127:0] fill_q_data;
  logic [2:0]   fill_q_entry;
  logic         line_clock;
  logic         fill_s2_valid;
  logic [1:0]   fill_s2_beat;
  logic [127:0] fill_s2_data;
  logic [2:0]   fill_s2_entry;
  logic         fill_s2_line;
  logic         complete;

  // ---------------------------------------------------------------------------
  // Miss decision for the pass in S4
  // ---------------------------------------------------------------------------
  // A fill completed since the lookup may already hold the data, so such a
  // miss replays at once instead of waiting for a wake that has passed.
  // The holder replays only for a fill of the index that it misses, or for
  // the freed entry when none was free, so that other contexts' fills cannot
  // postpone its miss again and again. The three completions before S4 are
  // those that the epoch counts, as the pipeline never stalls.
  assign changed_any = (epoch != s4_epoch) | fill_event;
  assign completing  = complete ? (ENTRIES'(1) << fill_s2_entry) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid <= 3'b000;
    end else begin
      recent_valid <= {recent_valid[1:0], complete};
    end
  end

  always_ff @(posedge clk) begin
    recent_line     <= {recent_line[1:0], fill_s2_line};
    recent_index[0] <= entry_number[fill_s2_entry][7:0];
    recent_index[1] <= recent_index[0];
    recent_index[2] <= recent_index[1];
  end

  for (genvar k = 0; k < 3; k++) begin : g_recent
    assign recent_match[k] = recent_valid[k] & (recent_line[k] == s4_miss_line) &
                             (s4_miss_line ? (recent_index[k][5:0] == s4_miss_number[5:0]) :
                                             (recent_index[k] == s4_miss_number[7:0]));
  end

  assign awaited_now  = (|(index_match & completing)) | (fill_event & ~any_free);
  assign awaited_done = awaited_now | (|recent_match);
  assign changed      = holder_pass ? awaited_done : changed_any;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign index_match[e] = entry_busy[e] & (entry_line[e] == s4_miss_line) &
                            (s4_miss_line ? (entry_number[e][5:0] == s4_miss_number[5:0]) :
                                            (entry_number[e][7:0] == s4_miss_number[7:0]));
  end

  assign free     = ~entry_busy;
  assign any_free = |free;

  always_comb begin
    busy_entry = 3'd0;
    free_entry = 3'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (index_match[e]) begin
        busy_entry = 3'(e);
      end
      if (free[e]) begin
        free_entry = 3'(e);
      end
    end
  end

  assign index_busy = |index_match;

  // Another context may not replace what the protected step uses
  assign release_now = holder_valid & retire & (retire_ctx == holder_ctx);
  assign blocked     = holder_valid & ~release_now & (holder_ctx != s4_ctx) &
                       (s4_miss_line ? (holder_lines_valid & ((holder_line_a == s4_miss_number[5:0]) |
                                                              (holder_line_b == s4_miss_number[5:0]))) :
                                       (holder_sample_valid & (holder_sample == s4_miss_number[7:0])));

  // A holder that found no free entry takes the next one that is freed.
  // Otherwise the contexts woken by that fill can take every freed entry
  // ahead of the holder's replay, again and again. A miss that replays at
  // once because a fill completed keeps the entry it was waiting for.
  assign room       = any_free & (~entry_kept | (s4_ctx == holder_ctx));
  assign keep_entry = s4_miss & ~index_busy & (~any_free | (changed & entry_kept));

  // The holder allocates only with a free entry and its index idle, where
  // awaited_now is low, so allocate leaves that term out of its path.
  assign proceed  = s4_miss & ~changed;
  assign allocate = s4_miss & (holder_pass ? ~(|recent_match) : ~changed_any) & ~index_busy & ~blocked & room;

  assign wait_set = proceed ? s4_ctx : '0;

  assign wait_entry = index_busy ? busy_entry : free_entry;
  assign wait_any   = ~index_busy & (blocked | ~room);

  assign line_clear       = allocate & s4_miss_line;
  assign line_clear_index = s4_miss_number[5:0];

  // ---------------------------------------------------------------------------
  // Protection of one waiting step
  // ---------------------------------------------------------------------------
  assign protection_release = release_now;

  assign holder_pass = holder_valid & s4_valid & (s4_ctx == holder_ctx);
  assign take        = s4_miss & (~holder_valid | release_now) & ~handover;

  // Contexts refused by the protection, in round-robin order after the holder
  assign after_holder = ~({holder_ctx[CONTEXTS-2:0], 1'b0} - CONTEXTS'(1));
  assign marked_after = marked & after_holder;
  assign next_holder  = (|marked_after) ? (marked_after & (~marked_after + CONTEXTS'(1))) :
                                          (marked & (~marked + CONTEXTS'(1)));
  assign handover     = release_now & (|marked);

  // Every miss outside the holder marks its context, not only a refused one,
  // because other contexts' refills can hold a context back without a
  // refusal: they keep its index busy, take every freed entry or send their
  // requests ahead of its entry.
  // A pass that leaves S4 without a miss retires its step, so its mark is
  // cleared there rather than at retirement, which keeps it off the S6 fan-out.
  assign mark_set   = (s4_miss & ~holder_pass & ~take) ? s4_ctx : '0;
  assign mark_clear = ((s4_valid & ~s4_miss) ? s4_ctx : '0) | (handover ? next_holder : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      marked <= '0;
    end else begin
      marked <= (marked | mark_set) & ~mark_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holder_valid <= 1'b0;
    end else if (handover || take) begin
      holder_valid <= 1'b1;
    end else if (release_now) begin
      holder_valid <= 1'b0;
    end
  end

  // A context handed the protection protects nothing until its next pass
  // reaches S4, where every pass decides its misses.
  always_ff @(posedge clk) begin
    if (reset) begin
      holder_sample_valid <= 1'b0;
      holder_lines_valid  <= 1'b0;
      entry_kept          <= 1'b0;
    end else if (handover) begin
      holder_ctx          <= next_holder;
      holder_sample_valid <= 1'b0;
      holder_lines_valid  <= 1'b0;
      entry_kept          <= 1'b0;
    end else if (take) begin
      holder_ctx          <= s4_ctx;
      holder_sample_valid <= 1'b1;
      holder_sample       <= s4_sample_index;
      holder_lines_valid  <= s4_lines_known;
      holder_line_a       <= s4_line_a_index;
      holder_line_b       <= s4_line_b_index;
      entry_kept          <= keep_entry;
    end else if (holder_pass) begin
      holder_sample_valid <= 1'b1;
      holder_sample       <= s4_sample_index;
      entry_kept          <= keep_entry;
      if (s4_lines_known) begin
        holder_lines_valid <= 1'b1;
        holder_line_a      <= s4_line_a_index;
        holder_line_b      <= s4_line_b_index;
      end
    end else if (release_now) begin
      entry_kept <= 1'b0;
    end
  end

  // The entry that the holder waits for sends its requests first
  assign holder_waits = (holder_pass | take) & proceed & (index_busy | allocate);

  // A context handed the protection may already wait for an entry, taken
  // before it held the protection, and that entry goes first from the
  // handover on. Its own pass in S4 at the handover gives the entry instead.
  always_comb begin
    next_awaits  = 1'b0;
    next_awaited = 3'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (next_holder[c]) begin
        next_awaits  = awaits_entry[c];
        next_awaited = awaited_entry[c];
      end
    end
  end

  assign handover_pass  = s4_valid & (s4_ctx == next_holder);
  assign handover_waits = handover_pass ? (proceed & (index_busy | allocate)) :
                                          (next_awaits & ~(complete & (fill_s2_entry == next_awaited)));
  assign handover_entry = handover_pass ? wait_entry : next_awaited;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_valid <= 1'b0;
    end else if (handover) begin
      priority_valid <= handover_waits;
    end else if (holder_pass || take) begin
      priority_valid <= holder_waits;
    end else if (release_now || (complete && (fill_s2_entry == priority_entry))) begin
      priority_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      priority_entry <= handover_entry;
    end else if (holder_waits) begin
      priority_entry <= wait_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample preload
  // ---------------------------------------------------------------------------
  // A sample table of up to 255 ranks fits the sample cache whole, each rank
  // at its own index with tag zero, so that nothing evicts it until the next
  // clear. After every clear of the caches, from the first miss on, such a
  // table is fetched rank by rank (1 to root_hi - 1) while the lane holds a
  // read, and the lane's compulsory sample misses become fills that no
  // context waits for. A larger table is not preloaded.
  //
  // A rank's index is read in a cycle in which S1 issues nothing and holds
  // nothing (probe_read), and its valid bit is checked a cycle later, as S2
  // checks a pass's sample. A rank that the cache holds, or whose index an
  // entry fetches, is skipped. One that misses takes a free entry like a
  // sample miss, but only in a cycle without a miss in S4, while two more
  // entries stay free and no holder keeps a freed entry; otherwise it is read
  // again later. Its request waits behind those of misses, its fill is
  // written and completes as a miss's does, and the lane is not idle while
  // such an entry is busy.
  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + 4'(free[e]);
    end
  end

  assign preload_fits  = (root_hi >= 25'd2) & (root_hi <= 25'd256);
  assign preload_index = preload_rank;
  assign preload_end   = ({1'b0, preload_rank} + 9'd1 == root_hi[8:0]);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_preload_match
    assign preload_match[e] = entry_busy[e] & ~entry_line[e] & (entry_number[e][7:0] == preload_rank);
  end

  assign preload_probe = preload_active & reads_held & ~probe_s2_valid;
  assign preload_busy  = |(entry_busy & entry_preload);

  always_ff @(posedge clk) begin
    if (reset || clear_active) begin
      probe_s2_valid <= 1'b0;
    end else begin
      probe_s2_valid <= probe_read;
    end
  end

  // Valid bit 63 of the sample word. Within a table that fits, the tag is zero.
  assign probe_hit       = probe_data[63];
  assign probe_fetched   = |preload_match;
  assign preload_take    = probe_s2_valid & ~probe_hit & ~probe_fetched & ~s4_miss & ~entry_kept &
                           (free_count >= 4'd3);
  assign preload_advance = probe_s2_valid & (probe_hit | probe_fetched | preload_take);

  always_ff @(posedge clk) begin
    if (reset || clear_active) begin
      preload_armed  <= 1'b1;
      preload_active <= 1'b0;
      preload_rank   <= 8'd1;
    end else begin
      if (preload_armed && s4_miss) begin
        preload_armed  <= 1'b0;
        preload_active <= preload_fits;
      end else if (preload_advance && preload_end) begin
        preload_active <= 1'b0;
      end
      if (preload_advance) begin
        preload_rank <= preload_rank + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Miss entries
  // ---------------------------------------------------------------------------
  // A miss and a preload never load an entry in the same cycle.
  assign load        = allocate | preload_take;
  assign load_line   = ~preload_take & s4_miss_line;
  assign load_number = preload_take ? {16'd0, preload_rank} : s4_miss_number;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clock;
    logic        line;
    logic [23:0] number;

    smem_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load && (free_entry == 3'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      line   <= load_line;
      number <= load_number;
    end

    assign entry_line[e]   = line;
    assign entry_number[e] = number;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_busy[e]    <= 1'b0;
        entry_preload[e] <= 1'b0;
      end else if (load && (free_entry == 3'(e))) begin
        entry_busy[e]    <= 1'b1;
        entry_preload[e] <= preload_take;
      end else if (complete && (fill_s2_entry == 3'(e))) begin
        entry_busy[e]    <= 1'b0;
        entry_preload[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load && (free_entry == 3'(e))) begin
        entry_sent[e] <= 3'd0;
      end else if (request_load && any_request && (request_entry == 3'(e))) begin
        entry_sent[e] <= entry_sent[e] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (load && (free_entry == 3'(e))) begin
        entry_received[e] <= 2'd0;
      end else if (fill_s2_valid && fill_s2_line && (fill_s2_entry == 3'(e))) begin
        entry_received[e] <= entry_received[e] + 2'd1;
      end
    end

    assign request_pending[e] = entry_busy[e] & (entry_sent[e] != (entry_line[e] ? 3'd4 : 3'd1));
    assign demand_pending[e]  = request_pending[e] & ~entry_preload[e];
  end

  // ---------------------------------------------------------------------------
  // Miss requests, one beat each
  // ---------------------------------------------------------------------------
  assign priority_pending = priority_valid & request_pending[priority_entry];

  // Lowest pending entry of a miss first, then of a preload, after the
  // holder's
  always_comb begin
    request_entry = 3'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (request_pending[e]) begin
        request_entry = 3'(e);
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (demand_pending[e]) begin
        request_entry = 3'(e);
      end
    end
    if (priority_pending) begin
      request_entry = priority_entry;
    end
  end

  assign any_request  = |request_pending;
  assign request_load = ~miss_valid | miss_ready;

  // Sample entry at base + 16 * mid, reference beat at base + 64 * line + 16 * beat
  always_comb begin
    if (entry_line[request_entry]) begin
      request_address = ref_base + {10'd0, entry_number[request_entry], entry_sent[request_entry][1:0], 4'd0};
    end else begin
      request_address = sample_base + {12'd0, entry_number[request_entry], 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
      miss_addr  <= 40'd0;
      miss_slot  <= 5'd0;
    end else if (request_load) begin
      miss_valid <= any_request;
      if (any_request) begin
        miss_addr <= request_address;
        miss_slot <= {request_entry, entry_sent[request_entry][1:0]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill beats
  // ---------------------------------------------------------------------------
  // Every beat leaves an issue bubble. A sample beat is written while its
  // bubble is in S1; a reference beat waits one cycle and is written while the
  // bubble holds the bank port in S2, so the banks write it in the cycle in
  // which the bubble is in S3.
  smem_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (test_mode),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    fill_q_slot <= fill_slot;
    fill_q_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q_valid  <= 1'b0;
      fill_s2_valid <= 1'b0;
    end else begin
      fill_q_valid  <= fill_valid;
      fill_s2_valid <= fill_q_valid;
    end
  end

  assign fill_hold    = fill_q_valid;
  assign fill_q_entry = fill_q_slot[4:2];

  assign sample_write         = fill_q_valid & ~entry_line[fill_q_entry];
  assign sample_write_address = entry_number[fill_q_entry][7:0];
  assign sample_write_data    = {1'b1, 15'd0, entry_number[fill_q_entry][23:8], fill_q_data[31:0]};
  assign prefix_write_data    = fill_q_data[63:32];

  smem_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (fill_q_valid & entry_line[fill_q_entry]),
    .test_enable (test_mode),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    fill_s2_data <= fill_q_data;
  end

  always_ff @(posedge clk) begin
    if (fill_q_valid) begin
      fill_s2_entry <= fill_q_entry;
      fill_s2_beat  <= fill_q_slot[1:0];
      fill_s2_line  <= entry_line[fill_q_entry];
    end
  end

  assign bank_write         = fill_s2_valid & fill_s2_line;
  assign bank_write_address = {entry_number[fill_s2_entry][5:0], fill_s2_beat};
  assign even_write_data    = fill_s2_data[63:0];
  assign odd_write_data     = fill_s2_data[127:64];

  // ---------------------------------------------------------------------------
  // Completion: tag set, contexts woken, entry freed
  // ---------------------------------------------------------------------------
  assign complete   = fill_s2_valid & (~fill_s2_line | (entry_received[fill_s2_entry] == 2'd3));
  assign fill_event = complete;
  assign fill_entry = fill_s2_entry;

  assign line_set       = complete & fill_s2_line;
  assign line_set_index = entry_number[fill_s2_entry][5:0];
  assign line_set_tag   = entry_number[fill_s2_entry][23:6];

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 2'd0;
    end else if (complete) begin
      epoch <= epoch + 2'd1;
    end
  end

endmodule
