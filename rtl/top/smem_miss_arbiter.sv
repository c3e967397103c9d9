// -----------------------------------------------------------------------------
// smem_miss_arbiter.sv : miss request arbitration and memory request port
// -----------------------------------------------------------------------------
module smem_miss_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            por_rst_n,

  input  logic [7:0]       miss_valid,
  output logic [7:0]       miss_ready,
  input  logic [7:0][39:0] miss_addr,
  input  logic [7:0][4:0]  miss_slot,

  output logic            mem_req_valid,
  input  logic            mem_req_ready,
  output logic [47:0]     mem_req_data,

  input  logic            response_accepted,
  output logic            outstanding_idle
);

  // Response-port quiet time after the power-on reset, in core cycles
  localparam int QUIET_CYCLES = 512;

  logic [7:0]       capture_valid;
  logic [7:0]       capture_valid_next;
  logic [7:0][39:0] capture_addr;
  logic [7:0][4:0]  capture_slot;
  logic [7:0]       capture_take;
  logic [7:0]       grant;

  logic             grant_valid;
  logic [2:0]       grant_index;
  logic             arb_free;
  logic             arb_load;
  logic             arb_valid;
  logic [47:0]      arb_data;

  logic             port_valid;
  logic             port_take;
  logic             skid_valid;
  logic [47:0]      skid_data;
  logic             fresh_valid;
  logic [47:0]      fresh_data;
  logic [47:0]      hold_data;

  logic             request_sent;
  logic             response_counted;
  logic [8:0]       outstanding;
  logic [8:0]       quiet_count;
  logic             quiet;

  // ---------------------------------------------------------------------------
  // Lane capture, one entry a lane
  // ---------------------------------------------------------------------------

  assign capture_take       = miss_valid & miss_ready;
  assign grant              = arb_load ? (8'd1 << grant_index) : 8'd0;
  assign capture_valid_next = (capture_valid & ~grant) | capture_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 8'd0;
      miss_ready    <= 8'd0;
    end else begin
      capture_valid <= capture_valid_next;
      miss_ready    <= ~capture_valid_next;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : gen_capture
    always_ff @(posedge clk) begin
      if (capture_take[k]) begin
        capture_addr[k] <= miss_addr[k];
        capture_slot[k] <= miss_slot[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration stage in the spine
  // ---------------------------------------------------------------------------

  smem_rr_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (capture_valid),
    .advance     (arb_load),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  assign arb_free = ~arb_valid | port_take;
  assign arb_load = grant_valid & arb_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_valid <= 1'b0;
    end else if (arb_free) begin
      arb_valid <= grant_valid;
    end
  end

  // Tag is {lane, slot}
  always_ff @(posedge clk) begin
    if (arb_load) begin
      arb_data <= {grant_index, capture_slot[grant_index], capture_addr[grant_index]};
    end
  end

  // ---------------------------------------------------------------------------
  // Port stage at the north edge
  // ---------------------------------------------------------------------------

  // mem_req_ready arrives late, so it only selects between two values that
  // are ready beforehand, and the upstream side sees the registered skid flag.
  assign port_take   = arb_valid & ~skid_valid;
  assign fresh_valid = skid_valid | port_take;
  assign fresh_data  = skid_valid ? skid_data : arb_data;
  assign hold_data   = port_valid ? mem_req_data : fresh_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= mem_req_ready ? fresh_valid : (port_valid | fresh_valid);
      skid_valid <= ~mem_req_ready & port_valid & fresh_valid;
    end
  end

  // The core clock starts after the reset pins are released, so at its first
  // edge port_valid still holds its power-up value. The power-on reset
  // synchronizer is cleared without a clock and masks that edge, and it
  // changes only on clock edges afterwards.
  assign mem_req_valid = port_valid & por_rst_n;

  always_ff @(posedge clk) begin
    mem_req_data <= mem_req_ready ? fresh_data : hold_data;
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= arb_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding requests
  // ---------------------------------------------------------------------------

  // Only the power-on reset clears the count, because requests sent before a
  // core reset are still answered after it. Responses to requests sent before
  // the power-on reset arrive with the count at zero and leave it there.
  assign response_counted = response_accepted & (request_sent | (outstanding != 9'd0));

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      request_sent <= 1'b0;
      outstanding  <= 9'd0;
    end else begin
      request_sent <= mem_req_valid & mem_req_ready;
      outstanding  <= outstanding + 9'(request_sent) - 9'(response_counted);
    end
  end

  // Quiet time after the power-on reset. The count cannot tell which
  // requests the fabric still holds, so no request leaves until the response
  // port has been quiet for QUIET_CYCLES, longer than the fabric's latency.
  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      quiet_count <= 9'd0;
      quiet       <= 1'b0;
    end else if (!quiet) begin
      quiet_count <= response_accepted ? 9'd0 : quiet_count + 9'd1;
      quiet       <= ~response_accepted & (quiet_count == 9'(QUIET_CYCLES - 1));
    end
  end

  assign outstanding_idle = quiet & (outstanding == 9'd0) & ~request_sent;

endmodule
