// -----------------------------------------------------------------------------
// smem_read_input.sv : read beat marking and crossing to the core
// -----------------------------------------------------------------------------
module smem_read_input (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         fabric_flush_n,
  input  logic         core_ready,

  input  logic         read_in_valid,
  output logic         read_in_ready,
  input  logic [127:0] read_in_data,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_first
);

  logic       accept;
  logic       header;
  logic [8:0] length;
  logic [2:0] header_beats;
  logic [2:0] beats_left;

  // ---------------------------------------------------------------------------
  // Beat counter
  // ---------------------------------------------------------------------------

  // A length above 256 is taken as 256, so bit 8 alone gives four beats
  assign accept       = read_in_valid & read_in_ready;
  assign header       = (beats_left == 3'd0);
  assign length       = read_in_data[24:16];
  assign header_beats = length[8] ? 3'd4 : 3'((9'(length[7:0]) + 9'd63) >> 6);

  // Only the cluster reset clears the count, so the rest of a read that a
  // core reset cut off is still counted and later discarded by the core.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      beats_left <= 3'd0;
    end else if (accept) begin
      if (header) begin
        beats_left <= header_beats;
      end else begin
        beats_left <= beats_left - 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing
  // ---------------------------------------------------------------------------

  smem_async_fifo #(
    .WIDTH      (129),
    .ADDR_WIDTH (2)
  ) u_fifo (
    .wr_clk    (fabric_clk),
    .wr_rst_n  (fabric_flush_n),
    .wr_enable (core_ready),
    .wr_valid  (read_in_valid),
    .wr_ready  (read_in_ready),
    .wr_data   ({header, read_in_data}),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_valid  (beat_valid),
    .rd_ready  (beat_ready),
    .rd_data   ({beat_first, beat_data})
  );

endmodule
