// -----------------------------------------------------------------------------
// smem_cluster.sv : SMEM seeding cluster top
// -----------------------------------------------------------------------------
module smem_cluster (
  input  logic         ref_clk,
  input  logic         fabric_clk,
  input  logic         por_rst_n,
  input  logic         fabric_rst_n,
  input  logic         core_rst_n,

  input  logic         read_in_valid,
  output logic         read_in_ready,
  input  logic [127:0] read_in_data,

  output logic         seed_out_valid,
  input  logic         seed_out_ready,
  output logic [127:0] seed_out_data,

  output logic         core_clk_out,
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [47:0]  mem_req_data,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [135:0] mem_rsp_data,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Clocks and resets
  logic              core_clk;
  logic              fabric_rst_sync_n;
  logic              fabric_flush_n;
  logic              ref_rst_sync_n;
  logic              por_core_rst_n;
  logic              core_run_n;
  logic [7:0]        lane_rst_n;

  // PLL
  logic [5:0]        pll_divider;
  logic              pll_enable;
  logic              pll_bypass;
  logic              pll_lock;
  logic              pll_setting_change;
  logic              pll_relock;
  logic              pll_lock_status;
  logic              lock_loss_n;

  // Registers
  logic [7:0]        lane_enable;
  logic [39:0]       sample_base;
  logic [39:0]       ref_base;
  logic [23:0]       sa_count;
  logic [8:0]        min_seed;
  logic [8:0]        reseed_len;
  logic [3:0]        context_limit;
  logic [7:0]        pll_setting;
  logic              config_write;
  logic              pll_write;
  logic              snapshot_write;
  logic              cfg_pending;
  logic              core_ready;
  logic              snapshot_busy;
  logic [31:0]       cycle_count;
  logic [7:0][31:0]  step_count;

  // Read path
  logic              beat_valid;
  logic              beat_ready;
  logic [127:0]      beat_data;
  logic              beat_first;
  logic [7:0]        core_lane_enable;
  logic [7:0]        lane_busy;
  logic              dispatch_idle;

  // Memory path
  logic              response_accepted;
  logic              outstanding_idle;

  // Lane ports
  logic [7:0]        dispatch_valid;
  logic [7:0]        dispatch_ready;
  logic [127:0]      dispatch_data;
  logic              dispatch_last;
  logic [7:0]        miss_valid;
  logic [7:0]        miss_ready;
  logic [7:0][39:0]  miss_addr;
  logic [7:0][4:0]   miss_slot;
  logic [7:0]        fill_valid;
  logic [7:0][4:0]   fill_slot;
  logic [7:0][127:0] fill_data;
  logic [7:0]        result_valid;
  logic [7:0]        result_ready;
  logic [7:0][127:0] result_data;
  logic [7:0]        cfg_enable;
  logic [39:0]       cfg_sample_base;
  logic [39:0]       cfg_ref_base;
  logic [23:0]       cfg_sa_count;
  logic [8:0]        cfg_min_seed;
  logic [8:0]        cfg_reseed_len;
  logic [3:0]        cfg_context_limit;
  logic [7:0][31:0]  status_steps;
  logic [7:0]        status_idle;

  // ---------------------------------------------------------------------------
  // PLL and clocks
  // ---------------------------------------------------------------------------

  clk_pll u_pll (
    .ref_clk (ref_clk),
    .divider (pll_divider),
    .enable  (pll_enable),
    .bypass  (pll_bypass),
    .clk_out (core_clk),
    .lock    (pll_lock)
  );

  assign core_clk_out = core_clk;

  smem_pll_ctrl u_pll_ctrl (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_sync_n),
    .setting_write  (pll_write),
    .setting        (pll_setting),
    .setting_change (pll_setting_change),
    .lock_status    (pll_lock_status),
    .ref_clk        (ref_clk),
    .ref_rst_n      (ref_rst_sync_n),
    .test_mode      (test_mode),
    .relock         (pll_relock),
    .pll_divider    (pll_divider),
    .pll_enable     (pll_enable),
    .pll_bypass     (pll_bypass),
    .pll_lock       (pll_lock)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  smem_reset_ctrl u_reset_ctrl (
    .ref_clk            (ref_clk),
    .fabric_clk         (fabric_clk),
    .core_clk           (core_clk),
    .por_rst_n          (por_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .pll_setting_change (pll_setting_change),
    .pll_relock         (pll_relock),
    .pll_lock           (pll_lock),
    .pll_enable         (pll_enable),
    .pll_bypass         (pll_bypass),
    .outstanding_idle   (outstanding_idle),
    .fabric_rst_sync_n  (fabric_rst_sync_n),
    .fabric_flush_n     (fabric_flush_n),
    .ref_rst_sync_n     (ref_rst_sync_n),
    .por_core_rst_n     (por_core_rst_n),
    .core_run_n         (core_run_n),
    .lane_rst_n         (lane_rst_n),
    .lock_loss_n        (lock_loss_n)
  );

  // ---------------------------------------------------------------------------
  // Registers and transfers into the core
  // ---------------------------------------------------------------------------

  smem_ahb_regs u_ahb_regs (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_sync_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr[11:0]),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .lane_enable    (lane_enable),
    .sample_base    (sample_base),
    .ref_base       (ref_base),
    .sa_count       (sa_count),
    .min_seed       (min_seed),
    .reseed_len     (reseed_len),
    .context_limit  (context_limit),
    .pll_setting    (pll_setting),
    .config_write   (config_write),
    .pll_write      (pll_write),
    .snapshot_write (snapshot_write),
    .lane_idle      (status_idle),
    .pll_lock       (pll_lock_status),
    .lock_loss_n    (lock_loss_n),
    .cfg_pending    (cfg_pending),
    .snapshot_busy  (snapshot_busy),
    .cycle_count    (cycle_count),
    .step_count     (step_count)
  );

  smem_cfg_transfer u_cfg_transfer (
    .fabric_clk        (fabric_clk),
    .fabric_flush_n    (fabric_flush_n),
    .config_write      (config_write),
    .lane_enable       (lane_enable),
    .sample_base       (sample_base),
    .ref_base          (ref_base),
    .sa_count          (sa_count),
    .min_seed          (min_seed),
    .reseed_len        (reseed_len),
    .context_limit     (context_limit),
    .core_ready        (core_ready),
    .pending           (cfg_pending),
    .core_clk          (core_clk),
    .core_rst_n        (core_run_n),
    .lane_idle         (status_idle),
    .dispatch_idle     (dispatch_idle),
    .lane_busy         (lane_busy),
    .core_lane_enable  (core_lane_enable),
    .cfg_enable        (cfg_enable),
    .cfg_sample_base   (cfg_sample_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_sa_count      (cfg_sa_count),
    .cfg_min_seed      (cfg_min_seed),
    .cfg_reseed_len    (cfg_reseed_len),
    .cfg_context_limit (cfg_context_limit)
  );

  smem_snapshot u_snapshot (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_sync_n),
    .snapshot_write (snapshot_write),
    .busy           (snapshot_busy),
    .cycle_count    (cycle_count),
    .step_count     (step_count),
    .core_clk       (core_clk),
    .core_rst_n     (core_run_n),
    .status_steps   (status_steps)
  );

  // ---------------------------------------------------------------------------
  // Reads in
  // ---------------------------------------------------------------------------

  smem_read_input u_read_input (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_sync_n),
    .fabric_flush_n (fabric_flush_n),
    .core_ready     (core_ready),
    .read_in_valid  (read_in_valid),
    .read_in_ready  (read_in_ready),
    .read_in_data   (read_in_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_run_n),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_first     (beat_first)
  );

  smem_read_dispatch u_read_dispatch (
    .clk            (core_clk),
    .rst_n          (core_run_n),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .lane_enable    (core_lane_enable),
    .lane_busy      (lane_busy),
    .idle           (dispatch_idle),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch_data  (dispatch_data),
    .dispatch_last  (dispatch_last)
  );

  // ---------------------------------------------------------------------------
  // Memory fabric
  // ---------------------------------------------------------------------------

  smem_miss_arbiter u_miss_arbiter (
    .clk               (core_clk),
    .rst_n             (core_run_n),
    .por_rst_n         (por_core_rst_n),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_addr         (miss_addr),
    .miss_slot         (miss_slot),
    .mem_req_valid     (mem_req_valid),
    .mem_req_ready     (mem_req_ready),
    .mem_req_data      (mem_req_data),
    .response_accepted (response_accepted),
    .outstanding_idle  (outstanding_idle)
  );

  smem_fill_return u_fill_return (
    .clk               (core_clk),
    .rst_n             (core_run_n),
    .por_rst_n         (por_core_rst_n),
    .mem_rsp_valid     (mem_rsp_valid),
    .mem_rsp_ready     (mem_rsp_ready),
    .mem_rsp_data      (mem_rsp_data),
    .response_accepted (response_accepted),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_data         (fill_data)
  );

  // ---------------------------------------------------------------------------
  // Seeds out
  // ---------------------------------------------------------------------------

  smem_result_collect u_result_collect (
    .clk            (core_clk),
    .rst_n          (core_run_n),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .fabric_clk     (fabric_clk),
    .fabric_flush_n (fabric_flush_n),
    .seed_out_valid (seed_out_valid),
    .seed_out_ready (seed_out_ready),
    .seed_out_data  (seed_out_data)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Lane k carries scan chains 2k and 2k+1. Chains 16 to 19 run through the
  // top's own flip-flops and are stitched in the layout.
  assign scan_out[19:16] = 4'd0;

  smem_lane u_lane0 (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .dispatch_valid    (dispatch_valid[0]),
    .dispatch_ready    (dispatch_ready[0]),
    .dispatch_data     (dispatch_data),
    .dispatch_last     (dispatch_last),
    .miss_valid        (miss_valid[0]),
    .miss_ready        (miss_ready[0]),
    .miss_addr         (miss_addr[0]),
    .miss_slot         (miss_slot[0]),
    .fill_valid        (fill_valid[0]),
    .fill_slot         (fill_slot[0]),
    .fill_data         (fill_data[0]),
    .result_valid      (result_valid[0]),
    .result_ready      (result_ready[0]),
    .result_data       (result_data[0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_sample_base   (cfg_sample_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_sa_count      (cfg_sa_count),
    .cfg_min_seed      (cfg_min_seed),
    .cfg_reseed_len    (cfg_reseed_len),
    .cfg_context_limit (cfg_context_limit),
    .status_steps      (status_steps[0]),
    .status_idle       (status_idle[0])
  );

  smem_lane u_lane1 (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .dispatch_valid    (dispatch_valid[1]),
    .dispatch_ready    (dispatch_ready[1]),
    .dispatch_data     (dispatch_data),
    .dispatch_last     (dispatch_last),
    .miss_valid        (miss_valid[1]),
    .miss_ready        (miss_ready[1]),
    .miss_addr         (miss_addr[1]),
    .miss_slot         (miss_slot[1]),
    .fill_valid        (fill_valid[1]),
    .fill_slot         (fill_slot[1]),
    .fill_data         (fill_data[1]),
    .result_valid      (result_valid[1]),
    .result_ready      (result_ready[1]),
    .result_data       (result_data[1]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_sample_base   (cfg_sample_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_sa_count      (cfg_sa_count),
    .cfg_min_seed      (cfg_min_seed),
    .cfg_reseed_len    (cfg_reseed_len),
    .cfg_context_limit (cfg_context_limit),
    .status_steps      (status_steps[1]),
    .status_idle       (status_idle[1])
  );

  smem_lane u_lane2 (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .dispatch_valid    (dispatch_valid[2]),
    .dispatch_ready    (dispatch_ready[2]),
    .dispatch_data     (dispatch_data),
    .dispatch_last     (dispatch_last),
    .miss_valid        (miss_valid[2]),
    .miss_ready        (miss_ready[2]),
    .miss_addr         (miss_addr[2]),
    .miss_slot         (miss_slot[2]),
    .fill_valid        (fill_valid[2]),
    .fill_slot         (fill_slot[2]),
    .fill_data         (fill_data[2]),
    .result_valid      (result_valid[2]),
    .result_ready      (result_ready[2]),
    .result_data       (result_data[2]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_sample_base   (cfg_sample_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_sa_count      (cfg_sa_count),
    .cfg_min_seed      (cfg_min_seed),
    .cfg_reseed_len    (cfg_reseed_len),
    .cfg_context_limit (cfg_context_limit),
    .status_steps      (status_steps[2]),
    .status_idle       (status_idle[2])
  );

  smem_lane u_lane3 (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .dispatch_valid    (dispatch_valid[3]),
    .dispatch_ready    (dispatch_ready[3]),
    .dispatch_data     (dispatch_data),
    .dispatch_last     (dispatch_last),
    .miss_valid        (miss_valid[3]),
    .miss_ready        (miss_ready[3]),
    .miss_addr         (miss_addr[3]),
    .miss_slot         (miss_slot[3]),
    .fill_valid        (fill_valid[3]),
    .fill_slot         (fill_slot[3]),
    .fill_data         (fill_data[3]),
    .result_valid      (result_valid[3]),
    .result_ready      (result_ready[3]),
    .result_data       (result_data[3]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_sample_base   (cfg_sample_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_sa_count      (cfg_sa_count),
    .cfg_min_seed      (cfg_min_seed),
    .cfg_reseed_len    (cfg_reseed_len),
    .cfg_context_limit (cfg_context_limit),
    .status_steps      (status_steps[3]),
    .status_idle       (status_idle[3])
  );

  smem_lane u_lane4 (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .dispatch_valid    (dispatch_valid[4]),
    .dispatch_ready    (dispatch_ready[4]),
    .dispatch_data     (dispatch_data),
    .dispatch_last     (dispatch_last),
    .miss_valid        (miss_valid[4]),
    .miss_ready        (miss_ready[4]),
    .miss_addr         (miss_addr[4]),
    .miss_slot         (miss_slot[4]),
    .fill_valid        (fill_valid[4]),
    .fill_slot         (fill_slot[4]),
    .fill_data         (fill_data[4]),
    .result_valid      (result_valid[4]),
    .result_ready      (result_ready[4]),
    .result_data       (result_data[4]),
    .cfg_enable        (cfg_enable[4]),
    .cfg_sample_base   (cfg_sample_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_sa_count      (cfg_sa_count),
    .cfg_min_seed      (cfg_min_seed),
    .cfg_reseed_len    (cfg_reseed_len),
    .cfg_context_limit (cfg_context_limit),
    .status_steps      (status_steps[4]),
    .status_idle       (status_idle[4])
  );

  smem_lane u_lane5 (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10]),
    .dispatch_valid    (dispatch_valid[5]),
    .dispatch_ready    (dispatch_ready[5]),
    .dispatch_data     (dispatch_data),
    .dispatch_last     (dispatch_last),
    .miss_valid        (miss_valid[5]),
    .miss_ready        (miss_ready[5]),
    .miss_addr         (miss_addr[5]),
    .miss_slot         (miss_slot[5]),
    .fill_valid        (fill_valid[5]),
    .fill_slot         (fill_slot[5]),
    .fill_data         (fill_data[5]),
    .result_valid      (result_valid[5]),
    .result_ready      (result_ready[5]),
    .result_data       (result_data[5]),
    .cfg_enable        (cfg_enable[5]),
    .cfg_sample_base   (cfg_sample_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_sa_count      (cfg_sa_count),
    .cfg_min_seed      (cfg_min_seed),
    .cfg_reseed_len    (cfg_reseed_len),
    .cfg_context_limit (cfg_context_limit),
    .status_steps      (status_steps[5]),
    .status_idle       (status_idle[5])
  );

  smem_lane u_lane6 (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12]),
    .dispatch_valid    (dispatch_valid[6]),
    .dispatch_ready    (dispatch_ready[6]),
    .dispatch_data     (dispatch_data),
    .dispatch_last     (dispatch_last),
    .miss_valid        (miss_valid[6]),
    .miss_ready        (miss_ready[6]),
    .miss_addr         (miss_addr[6]),
    .miss_slot         (miss_slot[6]),
    .fill_valid        (fill_valid[6]),
    .fill_slot         (fill_slot[6]),
    .fill_data         (fill_data[6]),
    .result_valid      (result_valid[6]),
    .result_ready      (result_ready[6]),
    .result_data       (result_data[6]),
    .cfg_enable        (cfg_enable[6]),
    .cfg_sample_base   (cfg_sample_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_sa_count      (cfg_sa_count),
    .cfg_min_seed      (cfg_min_seed),
    .cfg_reseed_len    (cfg_reseed_len),
    .cfg_context_limit (cfg_context_limit),
    .status_steps      (status_steps[6]),
    .status_idle       (status_idle[6])
  );

  smem_lane u_lane7 (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14]),
    .dispatch_valid    (dispatch_valid[7]),
    .dispatch_ready    (dispatch_ready[7]),
    .dispatch_data     (dispatch_data),
    .dispatch_last     (dispatch_last),
    .miss_valid        (miss_valid[7]),
    .miss_ready        (miss_ready[7]),
    .miss_addr         (miss_addr[7]),
    .miss_slot         (miss_slot[7]),
    .fill_valid        (fill_valid[7]),
    .fill_slot         (fill_slot[7]),
    .fill_data         (fill_data[7]),
    .result_valid      (result_valid[7]),
    .result_ready      (result_ready[7]),
    .result_data       (result_data[7]),
    .cfg_enable        (cfg_enable[7]),
    .cfg_sample_base   (cfg_sample_base),
    .cfg_ref_base      (cfg_ref_base),
    .cfg_sa_count      (cfg_sa_count),
    .cfg_min_seed      (cfg_min_seed),
    .cfg_reseed_len    (cfg_reseed_len),
    .cfg_context_limit (cfg_context_limit),
    .status_steps      (status_steps[7]),
    .status_idle       (status_idle[7])
  );

endmodule
