// -----------------------------------------------------------------------------
// smem_async_fifo.sv : Gray-coded asynchronous FIFO with flush
// -----------------------------------------------------------------------------
module smem_async_fifo #(
  parameter int WIDTH      = 128,
  parameter int ADDR_WIDTH = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_enable,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH     = 1 << ADDR_WIDTH;
  localparam int PTR_WIDTH = ADDR_WIDTH + 1;

  logic [WIDTH-1:0]     storage [DEPTH];

  logic                 wr_up;
  logic                 wr_push;
  logic                 wr_full_next;
  logic                 wr_rd_up;
  logic [PTR_WIDTH-1:0] wr_bin;
  logic [PTR_WIDTH-1:0] wr_bin_next;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] wr_gray_next;
  logic [PTR_WIDTH-1:0] wr_rd_gray;
  logic [PTR_WIDTH-1:0] wr_full_gray;

  logic                 rd_up;
  logic                 rd_load;
  logic                 rd_empty;
  logic                 rd_wr_up;
  logic [PTR_WIDTH-1:0] rd_bin;
  logic [PTR_WIDTH-1:0] rd_bin_next;
  logic [PTR_WIDTH-1:0] rd_gray;
  logic [PTR_WIDTH-1:0] rd_wr_gray;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  assign wr_push      = wr_valid & wr_ready;
  assign wr_bin_next  = wr_bin + PTR_WIDTH'(wr_push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
  assign wr_full_gray = {~wr_rd_gray[PTR_WIDTH-1:PTR_WIDTH-2], wr_rd_gray[PTR_WIDTH-3:0]};
  assign wr_full_next = (wr_gray_next == wr_full_gray);

  // Ready is registered, so it looks at the pointer after this edge
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_up    <= 1'b0;
      wr_bin   <= '0;
      wr_gray  <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_up    <= 1'b1;
      wr_bin   <= wr_bin_next;
      wr_gray  <= wr_gray_next;
      wr_ready <= wr_enable & wr_rd_up & ~wr_full_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;
    end
  end

  // Read pointer and read-side state into the write domain
  for (genvar i = 0; i < PTR_WIDTH; i++) begin : gen_rd_gray_sync
    smem_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (wr_rd_gray[i])
    );
  end

  smem_sync u_rd_up_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_up),
    .q     (wr_rd_up)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // The write pointer is trusted only once the write side is out of reset,
  // because it jumps to zero on a flush and is not Gray-stepped then.
  assign rd_empty    = ~rd_wr_up | (rd_gray == rd_wr_gray);
  assign rd_load     = ~rd_empty & (~rd_valid | rd_ready);
  assign rd_bin_next = rd_bin + PTR_WIDTH'(rd_load);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_up    <= 1'b0;
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_up   <= 1'b1;
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      if (rd_load) begin
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= storage[rd_bin[ADDR_WIDTH-1:0]];
    end
  end

  // Write pointer and write-side state into the read domain
  for (genvar i = 0; i < PTR_WIDTH; i++) begin : gen_wr_gray_sync
    smem_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (rd_wr_gray[i])
    );
  end

  smem_sync u_wr_up_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_up),
    .q     (rd_wr_up)
  );

endmodule
