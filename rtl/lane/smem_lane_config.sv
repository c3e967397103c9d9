// -----------------------------------------------------------------------------
// smem_lane_config.sv : configuration capture and derived search constants
// -----------------------------------------------------------------------------
module smem_lane_config #(
  parameter int CONTEXTS = 12,
  parameter int COUNT_W  = $clog2(CONTEXTS + 1)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic               capture,

  input  logic               cfg_enable,
  input  logic [39:0]        cfg_sample_base,
  input  logic [39:0]        cfg_ref_base,
  input  logic [23:0]        cfg_sa_count,
  input  logic [8:0]         cfg_min_seed,
  input  logic [8:0]         cfg_reseed_len,
  input  logic [3:0]         cfg_context_limit,

  output logic               enable,
  output logic [39:0]        sample_base,
  output logic [39:0]        ref_base,
  output logic [24:0]        root_hi,
  output logic [23:0]        root_mid,
  output logic               index_empty,
  output logic [8:0]         minimum,
  output logic [8:0]         reseed_len,
  output logic               reseed_on,
  output logic [COUNT_W-1:0] context_limit
);

  logic        raw_clock;
  logic        derived_clock;
  logic        capture_delayed;
  logic [23:0] sa_count;
  logic [8:0]  min_seed;
  logic [3:0]  limit_field;

  // Enable follows the port in every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      enable          <= 1'b0;
      capture_delayed <= 1'b1;
    end else begin
      enable          <= cfg_enable;
      capture_delayed <= capture;
    end
  end

  // ---------------------------------------------------------------------------
  // Static fields, captured only while the lane holds no read
  // ---------------------------------------------------------------------------
  smem_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (raw_clock)
  );

  always_ff @(posedge raw_clock) begin
    sample_base <= cfg_sample_base;
    ref_base    <= cfg_ref_base;
    sa_count    <= cfg_sa_count;
    min_seed    <= cfg_min_seed;
    reseed_len  <= cfg_reseed_len;
    limit_field <= cfg_context_limit;
  end

  // ---------------------------------------------------------------------------
  // Derived constants, one cycle behind the captured fields
  // ---------------------------------------------------------------------------
  smem_clock_gate u_derived_gate (
    .clk         (clk),
    .enable      (capture_delayed),
    .test_enable (test_mode),
    .gated_clk   (derived_clock)
  );

  always_ff @(posedge derived_clock) begin
    root_hi     <= {1'b0, sa_count} + 25'd1;
    root_mid    <= 24'((({1'b0, sa_count} + 25'd1) >> 1));
    index_empty <= (sa_count == 24'd0);
    minimum     <= (min_seed == 9'd0) ? 9'd1 : min_seed;
    reseed_on   <= (reseed_len != 9'd0);
    if ((limit_field == 4'd0) || (32'(limit_field) > CONTEXTS)) begin
      context_limit <= COUNT_W'(CONTEXTS);
    end else begin
      context_limit <= COUNT_W'(limit_field);
    end
  end

endmodule
