// -----------------------------------------------------------------------------
// smem_cfg_transfer.sv : configuration handshake into the core domain
// -----------------------------------------------------------------------------
module smem_cfg_transfer (
  input  logic        fabric_clk,
  input  logic        fabric_flush_n,
  input  logic        config_write,
  input  logic [7:0]  lane_enable,
  input  logic [39:0] sample_base,
  input  logic [39:0] ref_base,
  input  logic [23:0] sa_count,
  input  logic [8:0]  min_seed,
  input  logic [8:0]  reseed_len,
  input  logic [3:0]  context_limit,
  output logic        core_ready,
  output logic        pending,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  lane_idle,
  input  logic        dispatch_idle,
  input  logic [7:0]  lane_busy,
  output logic [7:0]  core_lane_enable,
  output logic [7:0]  cfg_enable,
  output logic [39:0] cfg_sample_base,
  output logic [39:0] cfg_ref_base,
  output logic [23:0] cfg_sa_count,
  output logic [8:0]  cfg_min_seed,
  output logic [8:0]  cfg_reseed_len,
  output logic [3:0]  cfg_context_limit
);

  // Settings {sample_base, ref_base, sa_count, min_seed, reseed_len, context_limit}
  localparam int           SETTINGS_W     = 126;
  localparam logic [125:0] SETTINGS_RESET = {40'd0, 40'd0, 24'd0, 9'd19, 9'd0, 4'd12};

  logic                  stale;
  logic                  request;
  logic                  request_start;
  logic                  fabric_ack;
  logic                  core_copied;
  logic [3:0]            limit;
  logic [SETTINGS_W-1:0] settings;
  logic [SETTINGS_W-1:0] held_settings;
  logic [7:0]            held_enable;
  logic                  held_changed;

  logic                  core_request;
  logic                  ack;
  logic [7:0]            idle_seen;
  logic                  all_idle;
  logic                  apply;
  logic [SETTINGS_W-1:0] core_settings;

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------

  // Context limits of 0 or above 12 are taken as 12
  assign limit    = ((context_limit == 4'd0) | (context_limit > 4'd12)) ? 4'd12 : context_limit;
  assign settings = {sample_base, ref_base, sa_count, min_seed, reseed_len, limit};

  // A copy goes out after each write and once after every core reset, which
  // also resets this side together with the held copy, so the held copy
  // always equals what the core holds when a new one starts.
  assign request_start = ~request & ~fabric_ack & (stale | ~core_copied);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_flush_n) begin
      stale       <= 1'b0;
      request     <= 1'b0;
      core_copied <= 1'b0;
    end else begin
      stale <= config_write | (stale & ~request_start);
      if (request_start) begin
        request <= 1'b1;
      end else if (fabric_ack) begin
        request     <= 1'b0;
        core_copied <= 1'b1;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_flush_n) begin
      held_enable   <= 8'd0;
      held_settings <= SETTINGS_RESET;
      held_changed  <= 1'b0;
    end else if (request_start) begin
      held_enable   <= lane_enable;
      held_settings <= settings;
      held_changed  <= (settings != held_settings);
    end
  end

  smem_sync u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_flush_n),
    .d     (ack),
    .q     (fabric_ack)
  );

  assign pending    = stale | request | ~core_copied;
  assign core_ready = core_copied;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  smem_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (core_request)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      idle_seen <= 8'd0;
    end else begin
      idle_seen <= lane_idle;
    end
  end

  assign all_idle = (&idle_seen) & dispatch_idle;

  // A copy that changes more than the enables disables every lane and waits
  // until all are idle, because the lanes' settings must not move under a read.
  assign apply = core_request & ~ack & (~held_changed | all_idle);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack              <= 1'b0;
      core_lane_enable <= 8'd0;
      core_settings    <= SETTINGS_RESET;
    end else if (apply) begin
      ack              <= 1'b1;
      core_lane_enable <= held_enable;
      core_settings    <= held_settings;
    end else if (core_request & ~ack) begin
      core_lane_enable <= 8'd0;
    end else if (~core_request) begin
      ack <= 1'b0;
    end
  end

  // A lane stays enabled until the read that the dispatcher is sending it is
  // complete, so a header already offered is never withdrawn.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_enable <= 8'd0;
    end else begin
      cfg_enable <= core_lane_enable | (cfg_enable & lane_busy);
    end
  end

  assign {cfg_sample_base, cfg_ref_base, cfg_sa_count, cfg_min_seed, cfg_reseed_len, cfg_context_limit} = core_settings;

endmodule
