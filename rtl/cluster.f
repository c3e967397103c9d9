// -----------------------------------------------------------------------------
// cluster.f : RTL file list of the SMEM seeding cluster
// -----------------------------------------------------------------------------
rtl/common/smem_pkg.sv
rtl/common/smem_sync.sv
rtl/common/smem_reset_sync.sv
rtl/common/smem_clock_gate.sv
rtl/common/smem_sram_128x64.sv
rtl/common/smem_sram_256x32.sv
rtl/common/smem_sram_256x64.sv
rtl/lane/smem_lane_pkg.sv
rtl/lane/smem_lane_round_robin.sv
rtl/lane/smem_lane_config.sv
rtl/lane/smem_lane_cache_clear.sv
rtl/lane/smem_lane_read_writer.sv
rtl/lane/smem_lane_context_alloc.sv
rtl/lane/smem_lane_context.sv
rtl/lane/smem_lane_refill.sv
rtl/lane/smem_lane_issue.sv
rtl/lane/smem_lane_sample_stage.sv
rtl/lane/smem_lane_line_tags.sv
rtl/lane/smem_lane_reference_stage.sv
rtl/lane/smem_lane_align_stage.sv
rtl/lane/smem_lane_compare_stage.sv
rtl/lane/smem_lane_update_stage.sv
rtl/lane/smem_lane_cache_fill.sv
rtl/lane/smem_lane_result_queue.sv
rtl/lane/smem_lane.sv
rtl/top/smem_rr_arbiter.sv
rtl/top/smem_async_fifo.sv
rtl/top/smem_reset_ctrl.sv
rtl/top/smem_pll_ctrl.sv
rtl/top/smem_ahb_regs.sv
rtl/top/smem_cfg_transfer.sv
rtl/top/smem_snapshot.sv
rtl/top/smem_read_input.sv
rtl/top/smem_read_dispatch.sv
rtl/top/smem_miss_arbiter.sv
rtl/top/smem_fill_return.sv
rtl/top/smem_result_collect.sv
rtl/top/smem_cluster.sv
rtl/top/clk_pll.sv
