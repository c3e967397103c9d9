name,figure,value
smem_cluster,bench_steps_per_cycle,0.9873
smem_cluster,bench_window_end_ns,12309.1
smem_cluster,bench_window_start_ns,9901.6
smem_cluster,cell_area_um2,3075.94
smem_cluster,core_area_um2,31480.2
smem_cluster,die_area_um2,164564
smem_cluster,excepted_endpoints,5523
smem_cluster,exceptions,34
smem_cluster,hold_slack_ns,0.017782
smem_cluster,max_delays_ns,18.6765
smem_cluster,period_ns,2.5
smem_cluster,power_mw,234.215
smem_cluster,setup_slack_ns,0.024879
smem_cluster,synth_cells,13293
smem_cluster,timed_endpoints,22416
smem_cluster,wire_length_um,700210
smem_cluster_eco1,bench_steps_per_cycle,0.9574
smem_cluster_eco1,bench_window_end_ns,12896.6
smem_cluster_eco1,bench_window_start_ns,10494.1
smem_cluster_eco1,cell_area_um2,3053.93
smem_cluster_eco1,core_area_um2,31480.2
smem_cluster_eco1,die_area_um2,164564
smem_cluster_eco1,excepted_endpoints,5520
smem_cluster_eco1,exceptions,34
smem_cluster_eco1,hold_slack_ns,0.018333
smem_cluster_eco1,max_delays_ns,18.6765
smem_cluster_eco1,period_ns,2.5
smem_cluster_eco1,power_mw,234.213
smem_cluster_eco1,setup_slack_ns,0.073202
smem_cluster_eco1,synth_cells,13324
smem_cluster_eco1,timed_endpoints,22416
smem_cluster_eco1,wire_length_um,705308
smem_lane,bench_steps_per_cycle,0.9938
smem_lane,cell_area_um2,5164.57
smem_lane,core_area_um2,13453
smem_lane,die_area_um2,15078.1
smem_lane,excepted_endpoints,0
smem_lane,exceptions,4
smem_lane,hold_slack_ns,0.011009
smem_lane,period_ns,1.1765
smem_lane,power_mw,28.0786
smem_lane,setup_slack_ns,0.03203
smem_lane,synth_cells,21677
smem_lane,timed_endpoints,35812
smem_lane,wire_length_um,201266
