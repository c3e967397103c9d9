{
 "top": "smem_cluster",
 "files": [
  "rtl/common/smem_pkg.sv",
  "rtl/common/smem_sync.sv",
  "rtl/common/smem_reset_sync.sv",
  "rtl/common/smem_clock_gate.sv",
  "rtl/common/smem_sram_128x64.sv",
  "rtl/common/smem_sram_256x32.sv",
  "rtl/common/smem_sram_256x64.sv",
  "rtl/lane/smem_lane_pkg.sv",
  "rtl/lane/smem_lane_round_robin.sv",
  "rtl/lane/smem_lane_config.sv",
  "rtl/lane/smem_lane_cache_clear.sv",
  "rtl/lane/smem_lane_read_writer.sv",
  "rtl/lane/smem_lane_context_alloc.sv",
  "rtl/lane/smem_lane_context.sv",
  "rtl/lane/smem_lane_refill.sv",
  "rtl/lane/smem_lane_issue.sv",
  "rtl/lane/smem_lane_sample_stage.sv",
  "rtl/lane/smem_lane_line_tags.sv",
  "rtl/lane/smem_lane_reference_stage.sv",
  "rtl/lane/smem_lane_align_stage.sv",
  "rtl/lane/smem_lane_compare_stage.sv",
  "rtl/lane/smem_lane_update_stage.sv",
  "rtl/lane/smem_lane_cache_fill.sv",
  "rtl/lane/smem_lane_result_queue.sv",
  "rtl/lane/smem_lane.sv",
  "rtl/top/smem_rr_arbiter.sv",
  "rtl/top/smem_async_fifo.sv",
  "rtl/top/smem_reset_ctrl.sv",
  "rtl/top/smem_pll_ctrl.sv",
  "rtl/top/smem_ahb_regs.sv",
  "rtl/top/smem_cfg_transfer.sv",
  "rtl/top/smem_snapshot.sv",
  "rtl/top/smem_read_input.sv",
  "rtl/top/smem_read_dispatch.sv",
  "rtl/top/smem_miss_arbiter.sv",
  "rtl/top/smem_fill_return.sv",
  "rtl/top/smem_result_collect.sv",
  "rtl/top/smem_cluster.sv",
  "rtl/top/clk_pll.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "fabric_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  },
  {
   "port": "ref_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "fabric_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "core_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "por_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cluster_tb",
  "files": [
   "tb/smem_tb_pkg.sv",
   "tb/cluster_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=basic",
   "+test=alias",
   "+test=exact",
   "+test=reseed",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=pll_change",
   "+test=reindex",
   "+test=ahb",
   "+test=bypass",
   "+test=lock_loss"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/smem_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_128x64",
  "clk_pll",
  "smem_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/smem_cluster/config.mk",
  "sdc": [
   "constraints/smem_cluster_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_steps_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
