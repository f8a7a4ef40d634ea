name,figure,value
prop_cluster,bench_cells_per_kcycle,1000
prop_cluster,bench_latency_cycles,1094
prop_cluster,cell_area_um2,3515.5
prop_cluster,core_area_um2,54743.4
prop_cluster,die_area_um2,56583.5
prop_cluster,excepted_endpoints,5026
prop_cluster,exceptions,12
prop_cluster,hold_slack_ns,0.012488
prop_cluster,max_delays_ns,10.943
prop_cluster,period_ns,0.943
prop_cluster,power_mw,270.735
prop_cluster,setup_slack_ns,0.028869
prop_cluster,synth_cells,20798
prop_cluster,timed_endpoints,23645
prop_cluster,wire_length_um,167312
prop_cluster_b0,bench_cells_per_kcycle,1000
prop_cluster_b0,bench_latency_cycles,1094
prop_cluster_b0,cell_area_um2,3587.39
prop_cluster_b0,core_area_um2,54743.4
prop_cluster_b0,die_area_um2,56583.5
prop_cluster_b0,excepted_endpoints,5026
prop_cluster_b0,exceptions,12
prop_cluster_b0,hold_slack_ns,0.006212
prop_cluster_b0,max_delays_ns,10.943
prop_cluster_b0,period_ns,0.943
prop_cluster_b0,power_mw,271.225
prop_cluster_b0,setup_slack_ns,0.009455
prop_cluster_b0,synth_cells,20798
prop_cluster_b0,timed_endpoints,23645
prop_cluster_b0,wire_length_um,167961
prop_cluster_m3,bench_cells_per_kcycle,1000
prop_cluster_m3,bench_latency_cycles,1094
prop_cluster_m3,cell_area_um2,4094.08
prop_cluster_m3,core_area_um2,66177
prop_cluster_m3,die_area_um2,68197.7
prop_cluster_m3,excepted_endpoints,6050
prop_cluster_m3,exceptions,12
prop_cluster_m3,hold_slack_ns,0.007698
prop_cluster_m3,max_delays_ns,10.943
prop_cluster_m3,period_ns,0.943
prop_cluster_m3,power_mw,332.574
prop_cluster_m3,setup_slack_ns,0.020097
prop_cluster_m3,synth_cells,22968
prop_cluster_m3,timed_endpoints,25421
prop_cluster_m3,wire_length_um,188051
prop_tile,bench_cells_per_kcycle,1000
prop_tile,bench_latency_cycles,272
prop_tile,cell_area_um2,3749.64
prop_tile,core_area_um2,8628.3
prop_tile,die_area_um2,8960.96
prop_tile,excepted_endpoints,0
prop_tile,exceptions,6
prop_tile,hold_slack_ns,0.002505
prop_tile,period_ns,0.943
prop_tile,power_mw,61.5661
prop_tile,setup_slack_ns,0.013148
prop_tile,synth_cells,23243
prop_tile,timed_endpoints,22545
prop_tile,wire_length_um,116436
prop_tile_b0,bench_cells_per_kcycle,1000
prop_tile_b0,bench_latency_cycles,272
prop_tile_b0,cell_area_um2,3801.11
prop_tile_b0,core_area_um2,8628.3
prop_tile_b0,die_area_um2,8960.96
prop_tile_b0,excepted_endpoints,0
prop_tile_b0,exceptions,6
prop_tile_b0,hold_slack_ns,0.002989
prop_tile_b0,period_ns,0.943
prop_tile_b0,power_mw,61.6826
prop_tile_b0,setup_slack_ns,0.01367
prop_tile_b0,synth_cells,23243
prop_tile_b0,timed_endpoints,22545
prop_tile_b0,wire_length_um,116969
prop_tile_m3,bench_cells_per_kcycle,1000
prop_tile_m3,bench_latency_cycles,272
prop_tile_m3,cell_area_um2,5144.36
prop_tile_m3,core_area_um2,10908.9
prop_tile_m3,die_area_um2,11285.9
prop_tile_m3,excepted_endpoints,0
prop_tile_m3,exceptions,6
prop_tile_m3,hold_slack_ns,0.002218
prop_tile_m3,period_ns,0.943
prop_tile_m3,power_mw,76.7556
prop_tile_m3,setup_slack_ns,0.018142
prop_tile_m3,synth_cells,30594
prop_tile_m3,timed_endpoints,27399
prop_tile_m3,wire_length_um,160829
