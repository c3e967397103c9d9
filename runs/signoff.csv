name,figure,value
smem_lane,bench_steps_per_cycle,0.988
smem_lane,cell_area_um2,5085.64
smem_lane,core_area_um2,14539.9
smem_lane,die_area_um2,15015.8
smem_lane,excepted_endpoints,0
smem_lane,exceptions,4
smem_lane,hold_slack_ns,0.01006
smem_lane,period_ns,1.1765
smem_lane,power_mw,27.9882
smem_lane,setup_slack_ns,0.052014
smem_lane,synth_cells,21323
smem_lane,timed_endpoints,35544
smem_lane,wire_length_um,196920
