// -----------------------------------------------------------------------------
// smem_lane_result_queue.sv : seed and end records towards the result port
// -----------------------------------------------------------------------------
module smem_lane_result_queue
  import smem_lane_pkg::*;
  import smem_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic         push,
  input  record_t      record,
  output logic         room,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  record_t              entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   count_next;
  logic                 pop;
  record_t              head;
  logic                 output_clock;
  logic [31:0]          out_position;
  logic [8:0]           out_length;
  logic [7:0]           out_query_pos;
  logic [15:0]          out_read_id;
  logic [15:0]          out_steps;
  logic                 out_reseed;
  logic                 out_end;

  // ---------------------------------------------------------------------------
  // Queue storage
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic    entry_clock;
    record_t entry;

    smem_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_W'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= record;
    end

    assign entries[e] = entry;
  end

  assign head       = entries[read_pointer];
  assign pop        = (count != '0) & (~result_valid | result_ready);
  assign count_next = count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);

  // Room is registered, so it already counts this cycle's push
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      room          <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      count <= count_next;
      room  <= (count_next < (POINTER_W + 1)'(DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else if (pop) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  smem_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop | reset),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      out_position  <= 32'd0;
      out_length    <= 9'd0;
      out_query_pos <= 8'd0;
      out_read_id   <= 16'd0;
      out_steps     <= 16'd0;
      out_reseed    <= 1'b0;
      out_end       <= 1'b0;
    end else begin
      out_position  <= head.end_record ? 32'd0 : head.value;
      out_length    <= head.length;
      out_query_pos <= head.query_pos;
      out_read_id   <= head.read_id;
      out_steps     <= head.end_record ? head.value[15:0] : 16'd0;
      out_reseed    <= head.reseed;
      out_end       <= head.end_record;
    end
  end

  // Record layout with the lane field 0; the unused fields are constant 0
  assign result_data = {out_end, out_reseed, 27'd0, 3'd0, out_steps, out_read_id,
                        8'd0, out_query_pos, 7'd0, out_length, out_position};

endmodule
