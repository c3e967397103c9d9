name,figure,value
smem_cluster,bench_steps_per_cycle,0.9559
smem_cluster,bench_window_end_ns,12291.6
smem_cluster,bench_window_start_ns,9889.1
smem_cluster,cell_area_um2,3229.57
smem_cluster,core_area_um2,175456
smem_cluster,die_area_um2,177382
smem_cluster,excepted_endpoints,5414
smem_cluster,exceptions,32
smem_cluster,hold_slack_ns,0.01353
smem_cluster,max_delays_ns,18.6765
smem_cluster,period_ns,2.5
smem_cluster,power_mw,233.286
smem_cluster,setup_slack_ns,0.026301
smem_cluster,synth_cells,13455
smem_cluster,timed_endpoints,22326
smem_cluster,wire_length_um,831273
smem_lane,bench_steps_per_cycle,0.9872
smem_lane,cell_area_um2,5121.3
smem_lane,core_area_um2,13453
smem_lane,die_area_um2,15078.1
smem_lane,excepted_endpoints,0
smem_lane,exceptions,4
smem_lane,hold_slack_ns,0.011454
smem_lane,period_ns,1.1765
smem_lane,power_mw,28.1298
smem_lane,setup_slack_ns,0.02865
smem_lane,synth_cells,21667
smem_lane,timed_endpoints,35736
smem_lane,wire_length_um,199740
