// -----------------------------------------------------------------------------
// smem_index_probe.sv : sample and line misses by kind
// -----------------------------------------------------------------------------

// A missed pass is counted by what it missed and by the history of that rank
// or line in its lane since the last cache clear: never filled and first seen
// (first), never filled and seen before (again, its own or another fill on
// the index still on its way), or filled before and since replaced (evicted).
// Needs smem_throughput_probe.sv for the window and the lane number.
module smem_index_probe (
  input logic        clk,
  input logic        reset,
  input logic        clear_active,
  input logic        s4_valid,
  input logic        s4_miss,
  input logic        s4_miss_line,
  input logic [23:0] s4_miss_number,
  input logic        sample_write,
  input logic [7:0]  sample_write_address,
  input logic [63:0] sample_write_data,
  input logic        line_set,
  input logic [5:0]  line_set_index,
  input logic [17:0] line_set_tag,
  input logic        miss_valid,
  input logic        miss_ready,
  input logic [4:0]  miss_slot,
  input logic        fill_valid,
  input logic [4:0]  fill_slot
);
  int lane;

  bit filled_rank [int];
  bit filled_line [int];
  bit seen_rank   [int];
  bit seen_line   [int];

  longint sample_first, sample_again, sample_evicted;
  longint line_first, line_again, line_evicted;
  longint sample_fills, line_fills;
  longint run_beats, run_latency_sum;
  longint run_latency_min = -1;
  longint sent [32];
  longint cycle;

  initial lane = smem_probe_pkg::lane_of($sformatf("%m"));

  always @(posedge clk) begin
    #0.02;
    if (reset || clear_active) begin
      filled_rank.delete();
      filled_line.delete();
      seen_rank.delete();
      seen_line.delete();
    end else begin
      int number;
      bit counted;
      counted = smem_probe_pkg::in_window();
      number  = int'(s4_miss_number);

      // Misses of the pass in S4
      if (s4_valid && s4_miss && !s4_miss_line) begin
        if (filled_rank.exists(number)) begin
          if (counted) sample_evicted++;
        end else if (seen_rank.exists(number)) begin
          if (counted) sample_again++;
        end else begin
          if (counted) sample_first++;
        end
        seen_rank[number] = 1;
      end
      if (s4_valid && s4_miss && s4_miss_line) begin
        if (filled_line.exists(number)) begin
          if (counted) line_evicted++;
        end else if (seen_line.exists(number)) begin
          if (counted) line_again++;
        end else begin
          if (counted) line_first++;
        end
        seen_line[number] = 1;
      end

      // Fills written this cycle, preloads included
      if (sample_write) begin
        filled_rank[int'({sample_write_data[47:32], sample_write_address})] = 1;
        if (counted) sample_fills++;
      end
      if (line_set) begin
        filled_line[int'({line_set_tag, line_set_index})] = 1;
        if (counted) line_fills++;
      end
    end
  end

  // Fill latency over the whole run, from the miss handshake to the beat
  always @(posedge clk) begin
    #0.02;
    cycle++;
    if (reset) begin
      for (int k = 0; k < 32; k++) sent[k] = -1;
    end else begin
      if (fill_valid && sent[fill_slot] >= 0) begin
        run_beats++;
        run_latency_sum += cycle - sent[fill_slot];
        if (run_latency_min < 0 || cycle - sent[fill_slot] < run_latency_min) run_latency_min = cycle - sent[fill_slot];
        sent[fill_slot] = -1;
      end
      if (miss_valid && miss_ready) sent[miss_slot] = cycle;
    end
  end

  // Read by scripts/throughput/index_runs.py
  final begin
    $display("PROBE index lane %0d sample_first %0d sample_again %0d sample_evicted %0d line_first %0d line_again %0d line_evicted %0d sample_fills %0d line_fills %0d distinct_ranks %0d distinct_lines %0d run_beats %0d run_latency_sum %0d run_latency_min %0d",
             lane, sample_first, sample_again, sample_evicted, line_first, line_again, line_evicted, sample_fills,
             line_fills, filled_rank.num(), filled_line.num(), run_beats, run_latency_sum, run_latency_min);
  end
endmodule

bind smem_lane_cache_fill smem_index_probe u_index_probe (.*);
