// -----------------------------------------------------------------------------
// smem_ahb_regs.sv : AHB-Lite slave and register file
// -----------------------------------------------------------------------------
module smem_ahb_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic             ahb_hready,
  input  logic [31:0]      ahb_hwdata,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,

  output logic [7:0]       lane_enable,
  output logic [39:0]      sample_base,
  output logic [39:0]      ref_base,
  output logic [23:0]      sa_count,
  output logic [8:0]       min_seed,
  output logic [8:0]       reseed_len,
  output logic [3:0]       context_limit,
  output logic [7:0]       pll_setting,
  output logic             config_write,
  output logic             pll_write,
  output logic             snapshot_write,

  input  logic [7:0]       lane_idle,
  input  logic             pll_lock,
  input  logic             lock_loss_n,
  input  logic             cfg_pending,
  input  logic             snapshot_busy,
  input  logic [31:0]      cycle_count,
  input  logic [7:0][31:0] step_count
);

  // Word offsets
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_SAMPLE_LO   = 10'h003;
  localparam logic [9:0] ADDR_SAMPLE_HI   = 10'h004;
  localparam logic [9:0] ADDR_REF_LO      = 10'h005;
  localparam logic [9:0] ADDR_REF_HI      = 10'h006;
  localparam logic [9:0] ADDR_SA_COUNT    = 10'h007;
  localparam logic [9:0] ADDR_SEED_CFG    = 10'h008;
  localparam logic [9:0] ADDR_CONTEXT     = 10'h009;
  localparam logic [9:0] ADDR_PLL_CTRL    = 10'h00a;
  localparam logic [9:0] ADDR_SNAPSHOT    = 10'h00b;
  localparam logic [9:0] ADDR_CYCLE_COUNT = 10'h00c;
  localparam logic [9:0] ADDR_PLL_EVENTS  = 10'h00d;
  localparam logic [6:0] ADDR_STEP_COUNT  = 7'b0000_010;

  localparam logic [31:0] ID_VALUE = 32'h534d_454d;

  logic        transfer;
  logic [9:0]  address_word;
  logic        config_address;
  logic [7:0]  enable_next;
  logic        error;

  logic        data_valid;
  logic        data_write;
  logic [9:0]  data_word;
  logic        write;
  logic        data_config;
  logic [7:0]  pll_new;

  logic        lock_loss_seen_n;
  logic        lock_loss_last_n;
  logic        lock_event;
  logic        events_write;
  logic [3:0]  loss_taken;
  logic [3:0]  loss_left;
  logic        lock_lost;
  logic [3:0]  loss_count;

  logic [7:0]  lane_idle_sync;
  logic [31:0] status;
  logic [31:0] read_value;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  assign transfer       = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_word   = ahb_haddr[11:2];
  assign config_address = (address_word >= ADDR_SAMPLE_LO) & (address_word <= ADDR_CONTEXT);

  // The lock on the configuration registers uses CTRL as it will be at the
  // start of this data phase, so a CTRL write just before is honoured. The
  // bus can give an address phase while the domain is in reset, behind
  // another slave's transfer, and every such transfer is answered ERROR.
  assign enable_next = (write & (data_word == ADDR_CTRL)) ? ahb_hwdata[7:0] : lane_enable;
  assign error       = transfer & (~rst_n | (ahb_hsize != 3'd2) | (ahb_hwrite & config_address & (|enable_next)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= transfer & ~error;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      data_write <= ahb_hwrite;
      data_word  <= address_word;
    end
  end

  // Two-cycle ERROR response. It runs in reset too, so the slave is ready
  // while idle and no transfer waits across a reset; from any start state
  // it is idle two edges after the last transfer.
  always_ff @(posedge clk) begin
    if (error) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= ~ahb_hreadyout & ahb_hresp;
    end
  end

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  assign write       = data_valid & data_write;
  assign data_config = (data_word >= ADDR_SAMPLE_LO) & (data_word <= ADDR_CONTEXT);
  assign pll_new     = {ahb_hwdata[9:8], ahb_hwdata[5:0]};

  assign config_write   = write & ((data_word == ADDR_CTRL) | data_config);
  assign pll_write      = write & (data_word == ADDR_PLL_CTRL) & (pll_new != pll_setting);
  assign snapshot_write = write & (data_word == ADDR_SNAPSHOT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable   <= 8'd0;
      sample_base   <= 40'd0;
      ref_base      <= 40'd0;
      sa_count      <= 24'd0;
      min_seed      <= 9'd19;
      reseed_len    <= 9'd0;
      context_limit <= 4'd12;
      pll_setting   <= 8'b01_010001;
    end else if (write) begin
      case (data_word)
        ADDR_CTRL: begin
          lane_enable <= ahb_hwdata[7:0];
        end
        ADDR_SAMPLE_LO: begin
          sample_base[31:0] <= ahb_hwdata;
        end
        ADDR_SAMPLE_HI: begin
          sample_base[39:32] <= ahb_hwdata[7:0];
        end
        ADDR_REF_LO: begin
          ref_base[31:0] <= ahb_hwdata;
        end
        ADDR_REF_HI: begin
          ref_base[39:32] <= ahb_hwdata[7:0];
        end
        ADDR_SA_COUNT: begin
          sa_count <= ahb_hwdata[23:0];
        end
        ADDR_SEED_CFG: begin
          min_seed   <= ahb_hwdata[8:0];
          reseed_len <= ahb_hwdata[24:16];
        end
        ADDR_CONTEXT: begin
          context_limit <= ahb_hwdata[3:0];
        end
        ADDR_PLL_CTRL: begin
          pll_setting <= pll_new;
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Lock-loss events
  // ---------------------------------------------------------------------------

  smem_sync #(
    .RESET_VALUE (1'b1)
  ) u_lock_loss_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lock_loss_n),
    .q     (lock_loss_seen_n)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_loss_last_n <= 1'b1;
    end else begin
      lock_loss_last_n <= lock_loss_seen_n;
    end
  end

  assign lock_event = lock_loss_last_n & ~lock_loss_seen_n;

  // A write takes back the count that software read, so an event counted
  // since the read is kept. An event in the write's cycle counts after it.
  assign events_write = write & (data_word == ADDR_PLL_EVENTS);
  assign loss_taken   = (ahb_hwdata[7:4] > loss_count) ? 4'd0 : loss_count - ahb_hwdata[7:4];
  assign loss_left    = events_write ? loss_taken : loss_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_lost  <= 1'b0;
      loss_count <= 4'd0;
    end else begin
      if (lock_event) begin
        lock_lost <= 1'b1;
      end else if (events_write & ahb_hwdata[0] & (loss_left == 4'd0)) begin
        lock_lost <= 1'b0;
      end
      if (lock_event & (loss_left != 4'd15)) begin
        loss_count <= loss_left + 4'd1;
      end else begin
        loss_count <= loss_left;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 8; k++) begin : gen_idle_sync
    smem_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (lane_idle[k]),
      .q     (lane_idle_sync[k])
    );
  end

  assign status = {20'd0, snapshot_busy, cfg_pending, ~cfg_pending, pll_lock, lane_idle_sync};

  always_comb begin
    read_value = 32'd0;
    if (data_word[9:3] == ADDR_STEP_COUNT) begin
      read_value = step_count[data_word[2:0]];
    end else begin
      case (data_word)
        ADDR_ID:          read_value = ID_VALUE;
        ADDR_CTRL:        read_value = {24'd0, lane_enable};
        ADDR_STATUS:      read_value = status;
        ADDR_SAMPLE_LO:   read_value = sample_base[31:0];
        ADDR_SAMPLE_HI:   read_value = {24'd0, sample_base[39:32]};
        ADDR_REF_LO:      read_value = ref_base[31:0];
        ADDR_REF_HI:      read_value = {24'd0, ref_base[39:32]};
        ADDR_SA_COUNT:    read_value = {8'd0, sa_count};
        ADDR_SEED_CFG:    read_value = {7'd0, reseed_len, 7'd0, min_seed};
        ADDR_CONTEXT:     read_value = {28'd0, context_limit};
        ADDR_PLL_CTRL:    read_value = {22'd0, pll_setting[7:6], 2'd0, pll_setting[5:0]};
        ADDR_CYCLE_COUNT: read_value = cycle_count;
        ADDR_PLL_EVENTS:  read_value = {24'd0, loss_count, 3'd0, lock_lost};
        default:          read_value = 32'd0;
      endcase
    end
  end

  assign ahb_hrdata = (data_valid & ~data_write) ? read_value : 32'd0;

endmodule
