// -----------------------------------------------------------------------------
// smem_lane_line_tags.sv : reference cache line tags and valid bits
// -----------------------------------------------------------------------------
module smem_lane_line_tags (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        clear_all,
  input  logic        clear,
  input  logic [5:0]  clear_index,
  input  logic        set,
  input  logic [5:0]  set_index,
  input  logic [17:0] set_tag,

  input  logic [5:0]  lookup_a_index,
  input  logic [5:0]  lookup_b_index,
  output logic        lookup_a_valid,
  output logic [17:0] lookup_a_tag,
  output logic        lookup_b_valid,
  output logic [17:0] lookup_b_tag
);

  logic [63:0] line_valid;
  logic [17:0] line_tag [64];

  // Clearing a line for a new fill wins over any other update
  always_ff @(posedge clk) begin
    if (reset || clear_all) begin
      line_valid <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (clear && (clear_index == 6'(i))) begin
          line_valid[i] <= 1'b0;
        end else if (set && (set_index == 6'(i))) begin
          line_valid[i] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_line
    logic        tag_clock;
    logic [17:0] tag;

    smem_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (set && (set_index == 6'(i))),
      .test_enable (test_mode),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag <= set_tag;
    end

    assign line_tag[i] = tag;
  end

  assign lookup_a_valid = line_valid[lookup_a_index];
  assign lookup_a_tag   = line_tag[lookup_a_index];
  assign lookup_b_valid = line_valid[lookup_b_index];
  assign lookup_b_tag   = line_tag[lookup_b_index];

endmodule
