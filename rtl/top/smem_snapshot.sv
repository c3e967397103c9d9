// -----------------------------------------------------------------------------
// smem_snapshot.sv : cycle and step counter snapshot
// -----------------------------------------------------------------------------
module smem_snapshot (
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             snapshot_write,
  output logic             busy,
  output logic [31:0]      cycle_count,
  output logic [7:0][31:0] step_count,

  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [7:0][31:0] status_steps
);

  logic             request;
  logic             fabric_ack;
  logic             copy;

  logic             core_request;
  logic             ack;
  logic             capture;
  logic [31:0]      cycle_counter;
  logic [31:0]      cycle_captured;
  logic [7:0][31:0] steps_captured;

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------

  assign copy = request & fabric_ack;

  // A write while busy is ignored
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      busy    <= 1'b0;
      request <= 1'b0;
    end else if (snapshot_write & ~busy) begin
      busy    <= 1'b1;
      request <= 1'b1;
    end else if (copy) begin
      request <= 1'b0;
    end else if (~request & ~fabric_ack) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      cycle_count <= 32'd0;
      step_count  <= '0;
    end else if (copy) begin
      cycle_count <= cycle_captured;
      step_count  <= steps_captured;
    end
  end

  smem_sync u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (ack),
    .q     (fabric_ack)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  smem_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (core_request)
  );

  assign capture = core_request & ~ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack           <= 1'b0;
      cycle_counter <= 32'd0;
    end else begin
      cycle_counter <= cycle_counter + 32'd1;
      if (capture) begin
        ack <= 1'b1;
      end else if (~core_request) begin
        ack <= 1'b0;
      end
    end
  end

  // Left without reset, because a core reset during the handshake must not
  // change what the fabric side may be copying.
  always_ff @(posedge core_clk) begin
    if (capture) begin
      cycle_captured <= cycle_counter;
      steps_captured <= status_steps;
    end
  end

endmodule
