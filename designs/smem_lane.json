{
 "top": "smem_lane",
 "files": [
  "rtl/common/smem_pkg.sv",
  "rtl/lane/smem_lane_pkg.sv",
  "rtl/common/smem_clock_gate.sv",
  "rtl/common/smem_sram_128x64.sv",
  "rtl/common/smem_sram_256x32.sv",
  "rtl/common/smem_sram_256x64.sv",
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
  "rtl/lane/smem_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.1765,
   "target_ns": 1.1765
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "lane_tb",
  "files": [
   "tb/smem_tb_pkg.sv",
   "tb/lane_tb.sv"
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
   "+test=fill_offsets",
   "+test=reset",
   "+test=enable_clear",
   "+test=backpressure",
   "+test=starvation",
   "+test=throughput",
   "+test=preload"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/smem_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/smem_lane/config.mk",
  "sdc": [
   "constraints/smem_lane_func.sdc"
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
