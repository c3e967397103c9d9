// -----------------------------------------------------------------------------
// smem_throughput_probe.sv : throughput probes bound beside the testbenches
// -----------------------------------------------------------------------------

package smem_probe_pkg;

  localparam int LANES    = 8;
  localparam int CONTEXTS = 16;

  // State of each context as seen just after a clock edge
  localparam int CTX_FREE      = 0;
  localparam int CTX_READY     = 1;
  localparam int CTX_IN_FLIGHT = 2;
  localparam int CTX_FILL      = 3;
  localparam int CTX_WINDOW    = 4;
  localparam int CTX_NO_ROOM   = 5;

  int ctx_code [LANES][CONTEXTS];

  // Window in ns from +probe_from_ns and +probe_to_ns, else the whole run
  real window_from = 0.0;
  real window_to   = 1.0e12;
  bit  window_set  = 0;

  // Or +probe_cycles clock edges from the first edge at which the testbench
  // counts +probe_after_reads reads complete. The lane testbench polls that
  // count every 20 cycles, so its own window starts up to 20 cycles later.
  int  after_reads   = -1;
  int  window_cycles = 0;
  int  window_edges  = 0;
  real last_call     = -1.0;

  function automatic bit in_window();
    if (!window_set) begin
      int from_ns;
      int to_ns;
      window_set = 1;
      if ($value$plusargs("probe_from_ns=%d", from_ns)) window_from = real'(from_ns);
      if ($value$plusargs("probe_to_ns=%d", to_ns)) window_to = real'(to_ns);
      if ($value$plusargs("probe_after_reads=%d", after_reads))
        void'($value$plusargs("probe_cycles=%d", window_cycles));
    end
    if (after_reads >= 0) begin
      if (window_edges == 0 && smem_tb_pkg::reads_completed < after_reads) return 0;
      if ($realtime != last_call) begin
        last_call = $realtime;
        window_edges++;
      end
      return window_edges <= window_cycles;
    end
    return $realtime >= window_from && $realtime < window_to;
  endfunction

  // Lane number from an instance path: the digit after "u_lane", else 0
  function automatic int lane_of(string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "7")
        return path.getc(i + 6) - "0";
    end
    return 0;
  endfunction

  // Context number from an instance path: the index of "g_context[...]"
  function automatic int context_of(string path);
    for (int i = 0; i + 10 < path.len(); i++) begin
      if (path.substr(i, i + 9) == "g_context[") begin
        int value = 0;
        for (int j = i + 10; j < path.len() && path.getc(j) != "]"; j++)
          value = value * 10 + (path.getc(j) - "0");
        return value;
      end
    end
    return -1;
  endfunction

endpackage

// -----------------------------------------------------------------------------
// One context: its state code, and its fill waits
// -----------------------------------------------------------------------------
module smem_context_probe
  import smem_lane_pkg::*;
(
  input logic       clk,
  input logic       reset,
  input logic       active,
  input logic [1:0] control,
  input logic       in_flight,
  input logic       waiting,
  input logic       words_ready,
  input logic       room
);
  int lane;
  int ctx;

  initial begin
    lane = smem_probe_pkg::lane_of($sformatf("%m"));
    ctx  = smem_probe_pkg::context_of($sformatf("%m"));
  end

  always @(posedge clk) begin
    #0.01;
    if (ctx >= 0) begin
      int code;
      if (reset || !active)                          code = smem_probe_pkg::CTX_FREE;
      else if (in_flight)                            code = smem_probe_pkg::CTX_IN_FLIGHT;
      else if (waiting)                              code = smem_probe_pkg::CTX_FILL;
      else if (control == CONTROL_RUN && !words_ready) code = smem_probe_pkg::CTX_WINDOW;
      else if (control != CONTROL_RUN && control != CONTROL_START && !room)
                                                     code = smem_probe_pkg::CTX_NO_ROOM;
      else                                           code = smem_probe_pkg::CTX_READY;
      smem_probe_pkg::ctx_code[lane][ctx] = code;
    end
  end
endmodule

// -----------------------------------------------------------------------------
// One lane: the issue stage's cycles by kind, misses and fill latency
// -----------------------------------------------------------------------------
module smem_lane_probe
  import smem_lane_pkg::*;
#(
  parameter int N = 12
) (
  input logic         clk,
  input logic         reset,
  input logic [N-1:0] issue,
  input logic [1:0]   ctx_control [N],
  input logic [N-1:0] ctx_active,
  input logic         issue_hold,
  input logic         clear_active,
  input logic         step_retired,
  input logic [N-1:0] wait_set,
  input logic         miss_valid,
  input logic         miss_ready,
  input logic [4:0]   miss_slot,
  input logic         fill_valid,
  input logic [4:0]   fill_slot,
  input logic         fill_event,
  input logic         pending_valid,
  input logic         result_valid,
  input logic         result_ready,
  input logic [3:0]   cfg_context_limit
);
  int lane;

  // Issue stage, one count a cycle
  longint cycles, step_passes, control_passes, holds, clears;
  longint bubble_fill, bubble_window, bubble_no_room, bubble_no_read, bubble_in_flight;
  // Other figures
  longint retired, misses, miss_requests, miss_blocked, fills, fill_events;
  longint latency_sum, latency_max, latency_count;
  longint wait_cycles, ready_sum, active_sum, pending_empty, result_waiting;
  longint latency_hist [8];
  realtime sent [32];

  initial lane = smem_probe_pkg::lane_of($sformatf("%m"));

  always @(posedge clk) begin
    #0.02;
    if (!reset && smem_probe_pkg::in_window()) begin
      int n_fill, n_window, n_no_room, n_ready, n_active, n_flight;
      n_fill = 0; n_window = 0; n_no_room = 0; n_ready = 0; n_active = 0; n_flight = 0;
      for (int c = 0; c < N; c++) begin
        case (smem_probe_pkg::ctx_code[lane][c])
          smem_probe_pkg::CTX_FILL:      n_fill++;
          smem_probe_pkg::CTX_WINDOW:    n_window++;
          smem_probe_pkg::CTX_NO_ROOM:   n_no_room++;
          smem_probe_pkg::CTX_READY:     n_ready++;
          smem_probe_pkg::CTX_IN_FLIGHT: n_flight++;
          default: ;
        endcase
        if (smem_probe_pkg::ctx_code[lane][c] != smem_probe_pkg::CTX_FREE) n_active++;
      end
      cycles++;
      wait_cycles += n_fill;
      ready_sum   += n_ready;
      active_sum  += n_active;
      if (!pending_valid) pending_empty++;
      if (result_valid && !result_ready) result_waiting++;
      if (issue_hold) begin
        if (clear_active) clears++;
        else holds++;
      end else if (|issue) begin
        logic [1:0] kind;
        kind = '0;
        for (int c = 0; c < N; c++) if (issue[c]) kind = ctx_control[c];
        if (kind == CONTROL_RUN) step_passes++;
        else control_passes++;
      end else if (n_fill > 0)       bubble_fill++;
      else if (n_window > 0)         bubble_window++;
      else if (n_no_room > 0)        bubble_no_room++;
      else if (n_active < int'(cfg_context_limit)) bubble_no_read++;
      else                           bubble_in_flight++;
      if (step_retired) retired++;
      misses += $countones(wait_set);
      if (miss_valid && miss_ready) miss_requests++;
      if (miss_valid && !miss_ready) miss_blocked++;
      if (fill_event) fill_events++;
    end
  end

  // Fill latency at the lane's pins, from the miss handshake to the beat
  always @(posedge clk) begin
    #0.02;
    if (!reset) begin
      if (fill_valid && sent[fill_slot] > 0.0) begin
        if (smem_probe_pkg::in_window()) begin
          longint cyc;
          cyc = longint'(($realtime - sent[fill_slot]) / smem_probe_pkg_period());
          fills++;
          latency_sum += cyc;
          latency_count++;
          if (cyc > latency_max) latency_max = cyc;
          latency_hist[cyc >= 70 ? 7 : cyc / 10]++;
        end
        sent[fill_slot] = 0.0;
      end
      if (miss_valid && miss_ready) sent[miss_slot] = $realtime;
    end
  end

  realtime last_edge = 0.0;
  realtime period = 1.0;
  always @(posedge clk) begin
    if (last_edge > 0.0 && $realtime - last_edge < 4.0) period = $realtime - last_edge;
    last_edge = $realtime;
  end
  function automatic real smem_probe_pkg_period();
    return period;
  endfunction

  // Read by scripts/throughput/throughput.py
  final begin
    $display("PROBE lane %0d cycles %0d steps %0d control %0d hold %0d clear %0d fill %0d window %0d no_room %0d no_read %0d in_flight %0d retired %0d misses %0d requests %0d blocked %0d fill_beats %0d wakes %0d latency_sum %0d latency_max %0d wait_cycles %0d ready_sum %0d active_sum %0d buffer_empty %0d result_waiting %0d hist %0d %0d %0d %0d %0d %0d %0d %0d",
             lane, cycles, step_passes, control_passes, holds, clears, bubble_fill, bubble_window, bubble_no_room,
             bubble_no_read, bubble_in_flight, retired, misses, miss_requests, miss_blocked, fills, fill_events,
             latency_sum, latency_max, wait_cycles, ready_sum, active_sum, pending_empty, result_waiting,
             latency_hist[0], latency_hist[1], latency_hist[2], latency_hist[3], latency_hist[4], latency_hist[5],
             latency_hist[6], latency_hist[7]);
  end
endmodule

// -----------------------------------------------------------------------------
// The top's miss arbiter and memory port
// -----------------------------------------------------------------------------
module smem_arbiter_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] capture_valid,
  input logic       arb_load,
  input logic [2:0] grant_index,
  input logic       mem_req_valid,
  input logic       mem_req_ready,
  input logic [8:0] outstanding
);
  longint cycles, port_busy, port_stalled, capture_sum, outstanding_sum, outstanding_max;
  longint grants [8];
  longint capture_cycles [8];

  always @(posedge clk) begin
    #0.02;
    if (rst_n && smem_probe_pkg::in_window()) begin
      cycles++;
      if (mem_req_valid && mem_req_ready) port_busy++;
      if (mem_req_valid && !mem_req_ready) port_stalled++;
      capture_sum += $countones(capture_valid);
      for (int k = 0; k < 8; k++) if (capture_valid[k]) capture_cycles[k]++;
      outstanding_sum += outstanding;
      if (outstanding > outstanding_max) outstanding_max = outstanding;
      if (arb_load) grants[grant_index]++;
    end
  end

  final begin
    $display("PROBE port cycles %0d requests %0d stalled %0d capture_sum %0d outstanding_sum %0d outstanding_max %0d",
             cycles, port_busy, port_stalled, capture_sum, outstanding_sum, outstanding_max);
    $display("PROBE grants %0d %0d %0d %0d %0d %0d %0d %0d", grants[0], grants[1], grants[2], grants[3],
             grants[4], grants[5], grants[6], grants[7]);
    $display("PROBE capture %0d %0d %0d %0d %0d %0d %0d %0d", capture_cycles[0], capture_cycles[1],
             capture_cycles[2], capture_cycles[3], capture_cycles[4], capture_cycles[5], capture_cycles[6],
             capture_cycles[7]);
  end
endmodule

bind smem_lane_context smem_context_probe u_context_probe (.*);
bind smem_lane smem_lane_probe #(.N(CONTEXT_COUNT)) u_lane_probe (.*);
bind smem_miss_arbiter smem_arbiter_probe u_arbiter_probe (.*);

// -----------------------------------------------------------------------------
// Each miss of a lane, as a line of the log
// -----------------------------------------------------------------------------
module smem_miss_probe #(
  parameter int N = 12
) (
  input logic         clk,
  input logic         reset,
  input logic         s4_valid,
  input logic [N-1:0] s4_ctx,
  input logic         s4_miss,
  input logic         s4_miss_line,
  input logic [23:0]  s4_miss_number,
  input logic [N-1:0] wait_set
);
  int lane;
  bit trace;
  initial begin
    lane  = smem_probe_pkg::lane_of($sformatf("%m"));
    trace = $test$plusargs("probe_trace");
  end
  always @(posedge clk) begin
    #0.02;
    if (trace && !reset && s4_valid && s4_miss && smem_probe_pkg::in_window()) begin
      int ctx;
      ctx = -1;
      for (int c = 0; c < N; c++) if (s4_ctx[c]) ctx = c;
      $display("PROBE_MISS %0.1f lane %0d ctx %0d %s %06x wait %0d", $realtime, lane, ctx,
               s4_miss_line ? "line" : "sample", s4_miss_number, |wait_set);
    end
  end
endmodule

bind smem_lane_cache_fill smem_miss_probe #(.N(CONTEXTS)) u_miss_probe (.*);
