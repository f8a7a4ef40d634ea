name,figure,value
prop_cluster,bench_cells_per_kcycle,1000
prop_cluster,bench_latency_cycles,1094
prop_cluster,cell_area_um2,3058.87
prop_cluster,core_area_um2,54743.4
prop_cluster,die_area_um2,56583.5
prop_cluster,excepted_endpoints,4898
prop_cluster,exceptions,12
prop_cluster,hold_slack_ns,0.012979
prop_cluster,max_delays_ns,10.943
prop_cluster,period_ns,0.943
prop_cluster,power_mw,266.408
prop_cluster,setup_slack_ns,0.02654
prop_cluster,synth_cells,19021
prop_cluster,timed_endpoints,20225
prop_cluster,wire_length_um,140528
prop_cluster_b0,bench_cells_per_kcycle,1000
prop_cluster_b0,bench_latency_cycles,1094
prop_cluster_b0,cell_area_um2,3125.46
prop_cluster_b0,core_area_um2,54743.4
prop_cluster_b0,die_area_um2,56583.5
prop_cluster_b0,excepted_endpoints,4898
prop_cluster_b0,exceptions,12
prop_cluster_b0,hold_slack_ns,0.007384
prop_cluster_b0,max_delays_ns,10.943
prop_cluster_b0,period_ns,0.943
prop_cluster_b0,power_mw,267.179
prop_cluster_b0,setup_slack_ns,0.011536
prop_cluster_b0,synth_cells,19021
prop_cluster_b0,timed_endpoints,20225
prop_cluster_b0,wire_length_um,141280
prop_tile,bench_cells_per_kcycle,1000
prop_tile,bench_latency_cycles,272
prop_tile,cell_area_um2,3599.31
prop_tile,core_area_um2,8628.3
prop_tile,die_area_um2,8960.96
prop_tile,excepted_endpoints,0
prop_tile,exceptions,6
prop_tile,hold_slack_ns,0.002755
prop_tile,period_ns,0.943
prop_tile,power_mw,60.7572
prop_tile,setup_slack_ns,0.001831
prop_tile,synth_cells,22890
prop_tile,timed_endpoints,21825
prop_tile,wire_length_um,113134
prop_tile_b0,bench_cells_per_kcycle,1000
prop_tile_b0,bench_latency_cycles,272
prop_tile_b0,cell_area_um2,3660.31
prop_tile_b0,core_area_um2,8628.3
prop_tile_b0,die_area_um2,8960.96
prop_tile_b0,excepted_endpoints,0
prop_tile_b0,exceptions,6
prop_tile_b0,hold_slack_ns,0.00454
prop_tile_b0,period_ns,0.943
prop_tile_b0,power_mw,60.9392
prop_tile_b0,setup_slack_ns,0.013842
prop_tile_b0,synth_cells,22890
prop_tile_b0,timed_endpoints,21825
prop_tile_b0,wire_length_um,113785
prop_tile_m3,bench_cells_per_kcycle,1000
prop_tile_m3,bench_latency_cycles,272
prop_tile_m3,cell_area_um2,5045.37
prop_tile_m3,core_area_um2,10908.9
prop_tile_m3,die_area_um2,11285.9
prop_tile_m3,excepted_endpoints,0
prop_tile_m3,exceptions,6
prop_tile_m3,hold_slack_ns,0.002258
prop_tile_m3,period_ns,0.943
prop_tile_m3,power_mw,76.5646
prop_tile_m3,setup_slack_ns,0.005663
prop_tile_m3,synth_cells,30036
prop_tile_m3,timed_endpoints,26679
prop_tile_m3,wire_length_um,161065
