// -----------------------------------------------------------------------------
// smem_read_dispatch.sv : whole-read dispatch to the lanes
// -----------------------------------------------------------------------------
module smem_read_dispatch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_first,

  input  logic [7:0]   lane_enable,
  output logic [7:0]   lane_busy,
  output logic         idle,

  output logic [7:0]   dispatch_valid,
  input  logic [7:0]   dispatch_ready,
  output logic [127:0] dispatch_data,
  output logic         dispatch_last
);

  logic         in_read;
  logic [2:0]   beats_left;
  logic [2:0]   read_lane;
  logic [7:0]   ready_seen;
  logic [3:0]   quiet_count;

  logic [8:0]   length;
  logic [2:0]   header_beats;
  logic         start_read;
  logic         discard;
  logic         data_beat;
  logic [7:0]   candidates;
  logic         grant_valid;
  logic [2:0]   grant_index;

  logic         push_header;
  logic         push_data;
  logic         push;
  logic [2:0]   push_lane;
  logic         push_last;

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [2:0]   skid_lane;
  logic [7:0]   skid_lanes;
  logic [7:0]   read_lanes;

  logic         fire;
  logic         out_free;
  logic         fresh_valid;
  logic [127:0] fresh_data;
  logic         fresh_last;
  logic [2:0]   fresh_lane;

  // ---------------------------------------------------------------------------
  // Read parsing
  // ---------------------------------------------------------------------------

  assign length       = beat_data[24:16];
  assign header_beats = length[8] ? 3'd4 : 3'((9'(length[7:0]) + 9'd63) >> 6);

  // Outside a read, beats that are not marked as headers belong to a read
  // cut off by a core reset and are dropped.
  assign start_read = beat_valid & ~in_read & beat_first;
  assign discard    = beat_valid & ~in_read & ~beat_first;
  assign data_beat  = beat_valid & in_read;

  // A header goes only to an enabled lane that showed ready and has no beat
  // in flight from the dispatcher
  assign candidates = lane_enable & ready_seen & ~lane_busy;

  smem_rr_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (candidates),
    .advance     (push_header),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  assign push_header = start_read & grant_valid & ~skid_valid;
  assign push_data   = data_beat & ~skid_valid;
  assign push        = push_header | push_data;
  assign push_lane   = in_read ? read_lane : grant_index;
  assign push_last   = in_read ? (beats_left == 3'd1) : (header_beats == 3'd0);
  assign beat_ready  = discard | push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_read    <= 1'b0;
      beats_left <= 3'd0;
      read_lane  <= 3'd0;
    end else if (push_header) begin
      in_read    <= (header_beats != 3'd0);
      beats_left <= header_beats;
      read_lane  <= grant_index;
    end else if (push_data) begin
      in_read    <= (beats_left != 3'd1);
      beats_left <= beats_left - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage with skid register
  // ---------------------------------------------------------------------------

  assign fire        = |(dispatch_valid & dispatch_ready);
  assign out_free    = ~(|dispatch_valid) | fire;
  assign fresh_valid = skid_valid | push;
  assign fresh_data  = skid_valid ? skid_data : beat_data;
  assign fresh_last  = skid_valid ? skid_last : push_last;
  assign fresh_lane  = skid_valid ? skid_lane : push_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 8'd0;
      skid_valid     <= 1'b0;
    end else begin
      if (out_free) begin
        dispatch_valid <= fresh_valid ? (8'd1 << fresh_lane) : 8'd0;
      end
      skid_valid <= ~out_free & (skid_valid | push);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      dispatch_data <= fresh_data;
      dispatch_last <= fresh_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push & ~out_free) begin
      skid_data <= beat_data;
      skid_last <= push_last;
      skid_lane <= push_lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane state seen by the dispatcher
  // ---------------------------------------------------------------------------

  assign skid_lanes = skid_valid ? (8'd1 << skid_lane) : 8'd0;
  assign read_lanes = in_read ? (8'd1 << read_lane) : 8'd0;
  assign lane_busy  = dispatch_valid | skid_lanes | read_lanes;

  // The lanes' idle flags lag a transfer by a few cycles, so the dispatcher
  // reports idle only after 15 quiet cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen  <= 8'd0;
      quiet_count <= 4'd15;
    end else begin
      ready_seen <= dispatch_ready;
      if (fire) begin
        quiet_count <= 4'd15;
      end else if (quiet_count != 4'd0) begin
        quiet_count <= quiet_count - 4'd1;
      end
    end
  end

  assign idle = ~in_read & ~skid_valid & ~(|dispatch_valid) & (quiet_count == 4'd0);

endmodule
