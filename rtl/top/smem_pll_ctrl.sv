// -----------------------------------------------------------------------------
// smem_pll_ctrl.sv : PLL setting handshake into the reference domain
// -----------------------------------------------------------------------------
module smem_pll_ctrl (
  input  logic       fabric_clk,
  input  logic       fabric_rst_n,
  input  logic       setting_write,
  input  logic [7:0] setting,
  output logic       setting_change,
  output logic       lock_status,

  input  logic       ref_clk,
  input  logic       ref_rst_n,
  input  logic       test_mode,
  output logic       relock,

  output logic [5:0] pll_divider,
  output logic       pll_enable,
  output logic       pll_bypass,
  input  logic       pll_lock
);

  // Setting {bypass, enable, divider}, reset to divider 17 and enabled
  localparam logic [7:0] SETTING_RESET = 8'b01_010001;

  logic       stale;
  logic       stale_next;
  logic       request;
  logic       request_next;
  logic       request_start;
  logic [7:0] held;
  logic       fabric_ack;

  logic       ref_request;
  logic       ack;
  logic       load;
  logic       ref_lock;
  logic [7:0] current;
  logic [2:0] relock_count;

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------

  assign request_start = stale & ~request & ~fabric_ack;
  assign stale_next    = setting_write | (stale & ~request_start);

  always_comb begin
    request_next = request;
    if (request_start) begin
      request_next = 1'b1;
    end else if (request & fabric_ack) begin
      request_next = 1'b0;
    end
  end

  // setting_change holds the core in reset from the write until the
  // reference side has taken the setting and raised its own relock flag.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      stale          <= 1'b0;
      request        <= 1'b0;
      setting_change <= 1'b0;
    end else begin
      stale          <= stale_next;
      request        <= request_next;
      setting_change <= stale_next | request_next;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      held <= SETTING_RESET;
    end else if (request_start) begin
      held <= setting;
    end
  end

  smem_sync u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (ack),
    .q     (fabric_ack)
  );

  smem_sync u_lock_status_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (pll_lock),
    .q     (lock_status)
  );

  // ---------------------------------------------------------------------------
  // Reference side
  // ---------------------------------------------------------------------------

  smem_sync u_request_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (request),
    .q     (ref_request)
  );

  smem_sync u_lock_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (pll_lock),
    .q     (ref_lock)
  );

  assign load = ref_request & ~ack;

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      ack <= 1'b0;
    end else if (load) begin
      ack <= 1'b1;
    end else if (~ref_request) begin
      ack <= 1'b0;
    end
  end

  // The PLL samples its inputs one reference edge after they change and
  // drops lock then; the count keeps the relock flag up until the
  // synchronized lock has seen that drop.
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      current      <= SETTING_RESET;
      relock       <= 1'b1;
      relock_count <= 3'd7;
    end else if (load & (held != current)) begin
      current      <= held;
      relock       <= 1'b1;
      relock_count <= 3'd7;
    end else if (relock) begin
      if (relock_count != 3'd0) begin
        relock_count <= relock_count - 3'd1;
      end else if (ref_lock | current[7]) begin
        relock <= 1'b0;
      end
    end
  end

  // PLL pins
  assign pll_divider = current[5:0];
  assign pll_enable  = current[6];
  assign pll_bypass  = current[7] | test_mode;

endmodule
