// -----------------------------------------------------------------------------
// lane.f : RTL file list of the lane partition
// -----------------------------------------------------------------------------
rtl/common/smem_pkg.sv
rtl/lane/smem_lane_pkg.sv
rtl/common/smem_clock_gate.sv
rtl/common/smem_sram_128x64.sv
rtl/common/smem_sram_256x32.sv
rtl/common/smem_sram_256x64.sv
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
