// -----------------------------------------------------------------------------
// smem_lane_line_tag_hits.sv : line tag hits as stage S3 takes them
// -----------------------------------------------------------------------------
module smem_lane_line_tag_hits (
  input  logic        clk,
  input  logic        reset,

  input  logic        clear_all,
  input  logic        clear,
  input  logic [5:0]  clear_index,
  input  logic        set,
  input  logic [5:0]  set_index,
  input  logic [17:0] set_tag,

  input  logic [5:0]  lookup_a_index,
  input  logic [5:0]  lookup_b_index,
  input  logic [17:0] wanted_a,
  input  logic [17:0] wanted_b,
  output logic        hit_a,
  output logic        hit_b
);

  logic        reset_q;
  logic        clear_all_q;
  logic        clear_q;
  logic [5:0]  clear_index_q;
  logic        set_q;
  logic [5:0]  set_index_q;
  logic [17:0] set_tag_q;
  logic [5:0]  lookup_a_index_q;
  logic [5:0]  lookup_b_index_q;
  logic [17:0] wanted_a_q;
  logic [17:0] wanted_b_q;
  logic [63:0] filling;
  logic        set_taken;
  logic        lookup_a_valid;
  logic [17:0] lookup_a_tag;
  logic        lookup_b_valid;
  logic [17:0] lookup_b_tag;

  // Every input of the line tags leaves a flip-flop of the core clock in
  // the lane, so it changes only at a rising edge
  always_ff @(posedge clk) begin
    reset_q          <= reset;
    clear_all_q      <= clear_all;
    clear_q          <= clear;
    clear_index_q    <= clear_index;
    set_q            <= set;
    set_index_q      <= set_index;
    set_tag_q        <= set_tag;
    lookup_a_index_q <= lookup_a_index;
    lookup_b_index_q <= lookup_b_index;
    wanted_a_q       <= wanted_a;
    wanted_b_q       <= wanted_b;
  end

  // A line is set only by the fill that the clear of its entry started. The
  // cache fill unit holds one fill per line index and drops every entry at a
  // reset, and the clear on enable comes only with no read held.
  always_ff @(posedge clk) begin
    if (reset_q || clear_all_q) begin
      filling <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (clear_q && (clear_index_q == 6'(i))) begin
          filling[i] <= 1'b1;
        end else if (set_taken && (set_index_q == 6'(i))) begin
          filling[i] <= 1'b0;
        end
      end
    end
  end

  assign set_taken = set_q & filling[set_index_q];

  // Functional mode holds test_mode low
  smem_lane_line_tags u_line_tags (
    .clk            (clk),
    .reset          (reset_q),
    .test_mode      (1'b0),
    .clear_all      (clear_all_q),
    .clear          (clear_q),
    .clear_index    (clear_index_q),
    .set            (set_taken),
    .set_index      (set_index_q),
    .set_tag        (set_tag_q),
    .lookup_a_index (lookup_a_index_q),
    .lookup_b_index (lookup_b_index_q),
    .lookup_a_valid (lookup_a_valid),
    .lookup_a_tag   (lookup_a_tag),
    .lookup_b_valid (lookup_b_valid),
    .lookup_b_tag   (lookup_b_tag)
  );

  // S4 registers the hits
  always_ff @(posedge clk) begin
    hit_a <= lookup_a_valid & (lookup_a_tag == wanted_a_q);
    hit_b <= lookup_b_valid & (lookup_b_tag == wanted_b_q);
  end

endmodule
