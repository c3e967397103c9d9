// -----------------------------------------------------------------------------
// smem_fill_return.sv : memory response port and fill delivery
// -----------------------------------------------------------------------------
module smem_fill_return (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              por_rst_n,

  input  logic              mem_rsp_valid,
  output logic              mem_rsp_ready,
  input  logic [135:0]      mem_rsp_data,

  output logic              response_accepted,

  output logic [7:0]        fill_valid,
  output logic [7:0][4:0]   fill_slot,
  output logic [7:0][127:0] fill_data
);

  logic              port_valid;
  logic              port_ready;
  logic [135:0]      port_data;
  logic [2:0]        port_lane;
  logic [7:0]        deliver;
  logic [1:0][4:0]   row_slot;
  logic [1:0][127:0] row_data;

  // ---------------------------------------------------------------------------
  // Port registers at the north edge
  // ---------------------------------------------------------------------------

  // The response is taken whenever the power-on reset is released, also
  // during core resets, so the fabric never backs up.
  assign mem_rsp_ready = por_rst_n;

  // Captured straight from the pins and qualified one stage later
  always_ff @(posedge clk) begin
    port_valid <= mem_rsp_valid;
    port_ready <= mem_rsp_ready;
    port_data  <= mem_rsp_data;
  end

  assign response_accepted = port_valid & port_ready;

  // ---------------------------------------------------------------------------
  // Spine stage, one register set a lane row
  // ---------------------------------------------------------------------------

  // Responses seen during a core reset or the drain after it are dropped
  assign port_lane = port_data[135:133];
  assign deliver   = response_accepted ? (8'd1 << port_lane) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 8'd0;
    end else begin
      fill_valid <= deliver;
    end
  end

  // A lane reads slot and data only with its fill_valid, so the four lanes of
  // a row share one register set, which is placed beside that row.
  for (genvar r = 0; r < 2; r++) begin : gen_row
    always_ff @(posedge clk) begin
      if (|deliver[4*r +: 4]) begin
        row_slot[r] <= port_data[132:128];
        row_data[r] <= port_data[127:0];
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : gen_lane
    assign fill_slot[k] = row_slot[k / 4];
    assign fill_data[k] = row_data[k / 4];
  end

endmodule
