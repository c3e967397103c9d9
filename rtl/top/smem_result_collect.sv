// -----------------------------------------------------------------------------
// smem_result_collect.sv : result collection and seed output crossing
// -----------------------------------------------------------------------------
module smem_result_collect (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0]        result_valid,
  output logic [7:0]        result_ready,
  input  logic [7:0][127:0] result_data,

  input  logic              fabric_clk,
  input  logic              fabric_flush_n,
  output logic              seed_out_valid,
  input  logic              seed_out_ready,
  output logic [127:0]      seed_out_data
);

  logic [7:0]   valid_seen;
  logic         grant_valid;
  logic [2:0]   grant_index;
  logic         grant_allowed;
  logic         grant_load;
  logic [2:0]   ready_lane;

  logic         take;
  logic [127:0] selected;
  logic         record_valid;
  logic [127:0] record_data;
  logic         fifo_ready;
  logic         push;

  // ---------------------------------------------------------------------------
  // Lane selection
  // ---------------------------------------------------------------------------

  // result_ready goes to one lane for one cycle. That lane's valid is held
  // until the transfer, so each grant moves exactly one record, and the
  // registered valid of that cycle is not counted again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 8'd0;
    end else begin
      valid_seen <= result_valid & ~result_ready;
    end
  end

  smem_rr_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (valid_seen),
    .advance     (grant_load),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  // Grant only when the record register is sure to be free for the transfer
  assign grant_allowed = (~record_valid | push) & ~(|result_ready);
  assign grant_load    = grant_valid & grant_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= 8'd0;
    end else begin
      result_ready <= grant_load ? (8'd1 << grant_index) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_load) begin
      ready_lane <= grant_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Record register
  // ---------------------------------------------------------------------------

  assign take = |(result_valid & result_ready);

  always_comb begin
    selected = 128'd0;
    for (int k = 0; k < 8; k++) begin
      selected = selected | (result_ready[k] ? result_data[k] : 128'd0);
    end
  end

  assign push = record_valid & fifo_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (take) begin
      record_valid <= 1'b1;
    end else if (push) begin
      record_valid <= 1'b0;
    end
  end

  // Lane field [98:96]. The reserved fields are formed here as zeros and not
  // taken from the lanes, to avoid long wires from their tied outputs.
  always_ff @(posedge clk) begin
    if (take) begin
      record_data <= {selected[127:126], 27'd0, ready_lane, selected[95:64], 8'd0, selected[55:48],
                      7'd0, selected[40:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing to the seed output
  // ---------------------------------------------------------------------------

  smem_async_fifo #(
    .WIDTH      (128),
    .ADDR_WIDTH (2)
  ) u_fifo (
    .wr_clk    (clk),
    .wr_rst_n  (rst_n),
    .wr_enable (1'b1),
    .wr_valid  (record_valid),
    .wr_ready  (fifo_ready),
    .wr_data   (record_data),
    .rd_clk    (fabric_clk),
    .rd_rst_n  (fabric_flush_n),
    .rd_valid  (seed_out_valid),
    .rd_ready  (seed_out_ready),
    .rd_data   (seed_out_data)
  );

endmodule
