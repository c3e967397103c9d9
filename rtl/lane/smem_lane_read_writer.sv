// -----------------------------------------------------------------------------
// smem_lane_read_writer.sv : dispatch capture, read slots and buffer port
// -----------------------------------------------------------------------------
module smem_lane_read_writer
  import smem_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         accept_reads,

  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [127:0] dispatch_data,
  input  logic         dispatch_last,

  input  logic         refill_valid,
  input  logic [6:0]   refill_address,
  output logic         buffer_enable,
  output logic         buffer_write,
  output logic [6:0]   buffer_address,
  output logic [63:0]  buffer_write_data,

  output logic [15:0]  read_id [READ_SLOTS],
  output logic [8:0]   read_length [READ_SLOTS],
  input  logic         slot_release,
  input  logic [3:0]   slot_release_index,

  output logic         pending_valid,
  output logic [3:0]   pending_slot,
  input  logic         pending_pop,

  output logic         busy
);

  logic                  fire;
  logic                  beat_clock;
  logic                  beat_valid;
  logic                  beat_valid_next;
  logic [127:0]          beat_data;
  logic                  beat_last;
  logic                  expect_header;
  logic                  expect_header_next;
  logic [3:0]            current_slot;
  logic [2:0]            beat_index;
  logic                  word_half;
  logic                  header;
  logic                  data_beat;
  logic                  beat_stored;
  logic                  word_write;
  logic                  beat_done;
  logic                  read_written;
  logic [READ_SLOTS-1:0] slot_busy;
  logic [READ_SLOTS-1:0] slot_busy_next;
  logic [READ_SLOTS-1:0] slot_claim;
  logic [READ_SLOTS-1:0] slot_free_mask;
  logic [3:0]            free_slot;
  logic [8:0]            length_field;
  logic [8:0]            length_clamped;
  logic [3:0]            pending_fifo [READ_SLOTS];
  logic [3:0]            pending_write_pointer;
  logic [3:0]            pending_read_pointer;
  logic [4:0]            pending_count;

  // ---------------------------------------------------------------------------
  // Beat capture
  // ---------------------------------------------------------------------------
  assign fire = dispatch_valid & dispatch_ready;

  smem_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (test_mode),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= dispatch_data;
    beat_last <= dispatch_last;
  end

  // ---------------------------------------------------------------------------
  // Beat processing
  // ---------------------------------------------------------------------------
  // A data beat takes two buffer cycles, which window refills can delay.
  // Beats past the fourth carry no stored bases and are dropped.
  assign header       = beat_valid & expect_header;
  assign data_beat    = beat_valid & ~expect_header;
  assign beat_stored  = ~beat_index[2];
  assign word_write   = data_beat & beat_stored & ~refill_valid;
  assign beat_done    = header | (data_beat & (~beat_stored | (word_write & word_half)));
  assign read_written = beat_done & beat_last;

  assign beat_valid_next    = fire | (beat_valid & ~beat_done);
  assign expect_header_next = read_written | (expect_header & ~header);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid    <= 1'b0;
      expect_header <= 1'b1;
      word_half     <= 1'b0;
      beat_index    <= 3'd0;
      current_slot  <= 4'd0;
    end else begin
      beat_valid    <= beat_valid_next;
      expect_header <= expect_header_next;
      if (word_write) begin
        word_half <= ~word_half;
      end
      if (header) begin
        beat_index   <= 3'd0;
        current_slot <= free_slot;
      end else if (data_beat && beat_done && beat_stored) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read slots
  // ---------------------------------------------------------------------------
  always_comb begin
    free_slot = 4'd0;
    for (int s = READ_SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign slot_claim     = header ? (READ_SLOTS'(1) << free_slot) : '0;
  assign slot_free_mask = slot_release ? (READ_SLOTS'(1) << slot_release_index) : '0;
  assign slot_busy_next = (slot_busy | slot_claim) & ~slot_free_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= slot_busy_next;
    end
  end

  // Header fields of each slot
  assign length_field   = beat_data[HDR_LEN_LSB +: LEN_W];
  assign length_clamped = (length_field > 9'd256) ? 9'd256 : length_field;

  for (genvar s = 0; s < READ_SLOTS; s++) begin : g_slot
    logic        slot_clock;
    logic [15:0] slot_read_id;
    logic [8:0]  slot_length;

    smem_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_claim[s]),
      .test_enable (test_mode),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_read_id <= beat_data[HDR_READ_ID_LSB +: READ_ID_W];
      slot_length  <= length_clamped;
    end

    assign read_id[s]     = slot_read_id;
    assign read_length[s] = slot_length;
  end

  // ---------------------------------------------------------------------------
  // Written reads waiting for a context, in arrival order
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (read_written) begin
      pending_fifo[pending_write_pointer] <= header ? free_slot : current_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_write_pointer <= 4'd0;
      pending_read_pointer  <= 4'd0;
      pending_count         <= 5'd0;
    end else begin
      if (read_written) begin
        pending_write_pointer <= pending_write_pointer + 4'd1;
      end
      if (pending_pop) begin
        pending_read_pointer <= pending_read_pointer + 4'd1;
      end
      pending_count <= pending_count + {4'd0, read_written} - {4'd0, pending_pop};
    end
  end

  assign pending_valid = (pending_count != 5'd0);
  assign pending_slot  = pending_fifo[pending_read_pointer];

  // ---------------------------------------------------------------------------
  // Ready for the next beat
  // ---------------------------------------------------------------------------
  // A header needs a free slot and an enabled lane; the rest of a read is
  // taken whatever the enable does.
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_ready <= 1'b0;
    end else begin
      dispatch_ready <= ~beat_valid_next & (~expect_header_next | (accept_reads & ~(&slot_busy_next)));
    end
  end

  assign busy = (|slot_busy) | beat_valid | ~expect_header;

  // ---------------------------------------------------------------------------
  // Read buffer port, refills first
  // ---------------------------------------------------------------------------
  assign buffer_enable     = refill_valid | word_write;
  assign buffer_write      = word_write;
  assign buffer_address    = refill_valid ? refill_address : {current_slot, beat_index[1:0], word_half};
  assign buffer_write_data = word_half ? beat_data[127:64] : beat_data[63:0];

endmodule
