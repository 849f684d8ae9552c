name,figure,value
tfu,bench_lane_throughput_pct,100
tfu,bench_latency_cycles,13
tfu,cell_area_um2,3581.14
tfu,core_area_um2,69575.3
tfu,die_area_um2,70959.6
tfu,excepted_endpoints,0
tfu,exceptions,2
tfu,hold_slack_ns,0.009298
tfu,period_ns,0.943
tfu,power_mw,137.142
tfu,setup_slack_ns,0.091061
tfu,synth_cells,16940
tfu,timed_endpoints,16674
tfu,wire_length_um,548325
tfu-1150,bench_lane_throughput_pct,100
tfu-1150,bench_latency_cycles,13
tfu-1150,cell_area_um2,3826.64
tfu-1150,core_area_um2,69575.3
tfu-1150,die_area_um2,70959.6
tfu-1150,excepted_endpoints,0
tfu-1150,exceptions,2
tfu-1150,hold_slack_ns,0.006583
tfu-1150,period_ns,0.87
tfu-1150,power_mw,153.177
tfu-1150,setup_slack_ns,0.023009
tfu-1150,synth_cells,16996
tfu-1150,timed_endpoints,16674
tfu-1150,wire_length_um,546322
tfu-1150-recovery,bench_lane_throughput_pct,100
tfu-1150-recovery,bench_latency_cycles,13
tfu-1150-recovery,cell_area_um2,3826.64
tfu-1150-recovery,core_area_um2,69575.3
tfu-1150-recovery,die_area_um2,70959.6
tfu-1150-recovery,excepted_endpoints,0
tfu-1150-recovery,exceptions,2
tfu-1150-recovery,hold_slack_ns,0.006583
tfu-1150-recovery,period_ns,0.87
tfu-1150-recovery,power_mw,151.517
tfu-1150-recovery,setup_slack_ns,0.023059
tfu-1150-recovery,synth_cells,16996
tfu-1150-recovery,timed_endpoints,16674
tfu-1150-recovery,wire_length_um,546322
tfu-recovery,bench_lane_throughput_pct,100
tfu-recovery,bench_latency_cycles,13
tfu-recovery,cell_area_um2,3581.14
tfu-recovery,core_area_um2,69575.3
tfu-recovery,die_area_um2,70959.6
tfu-recovery,excepted_endpoints,0
tfu-recovery,exceptions,2
tfu-recovery,hold_slack_ns,0.009298
tfu-recovery,period_ns,0.943
tfu-recovery,power_mw,136.509
tfu-recovery,setup_slack_ns,0.027585
tfu-recovery,synth_cells,16940
tfu-recovery,timed_endpoints,16674
tfu-recovery,wire_length_um,548325
tfu_tile,bench_lane_throughput_pct,100
tfu_tile,bench_latency_cycles,13
tfu_tile,cell_area_um2,2951.34
tfu_tile,core_area_um2,4550.71
tfu_tile,die_area_um2,4929.79
tfu_tile,excepted_endpoints,0
tfu_tile,exceptions,2
tfu_tile,hold_slack_ns,0.010411
tfu_tile,period_ns,0.943
tfu_tile,power_mw,9.39332
tfu_tile,setup_slack_ns,0.022992
tfu_tile,synth_cells,21400
tfu_tile,timed_endpoints,8358
tfu_tile,wire_length_um,83864.8
tfu_tile-1150,bench_lane_throughput_pct,100
tfu_tile-1150,bench_latency_cycles,13
tfu_tile-1150,cell_area_um2,3172.05
tfu_tile-1150,core_area_um2,4550.71
tfu_tile-1150,die_area_um2,4929.79
tfu_tile-1150,excepted_endpoints,0
tfu_tile-1150,exceptions,2
tfu_tile-1150,hold_slack_ns,0.007083
tfu_tile-1150,period_ns,0.87
tfu_tile-1150,power_mw,10.7521
tfu_tile-1150,setup_slack_ns,0.012034
tfu_tile-1150,synth_cells,22592
tfu_tile-1150,timed_endpoints,8358
tfu_tile-1150,wire_length_um,82128.9
tfu_tile-1150-recovery,bench_lane_throughput_pct,100
tfu_tile-1150-recovery,bench_latency_cycles,13
tfu_tile-1150-recovery,cell_area_um2,3172.05
tfu_tile-1150-recovery,core_area_um2,4550.71
tfu_tile-1150-recovery,die_area_um2,4929.79
tfu_tile-1150-recovery,excepted_endpoints,0
tfu_tile-1150-recovery,exceptions,2
tfu_tile-1150-recovery,hold_slack_ns,0.007083
tfu_tile-1150-recovery,period_ns,0.87
tfu_tile-1150-recovery,power_mw,10.5515
tfu_tile-1150-recovery,setup_slack_ns,0.012034
tfu_tile-1150-recovery,synth_cells,22592
tfu_tile-1150-recovery,timed_endpoints,8358
tfu_tile-1150-recovery,wire_length_um,82128.9
tfu_tile-recovery,bench_lane_throughput_pct,100
tfu_tile-recovery,bench_latency_cycles,13
tfu_tile-recovery,cell_area_um2,2951.34
tfu_tile-recovery,core_area_um2,4550.71
tfu_tile-recovery,die_area_um2,4929.79
tfu_tile-recovery,excepted_endpoints,0
tfu_tile-recovery,exceptions,2
tfu_tile-recovery,hold_slack_ns,0.010411
tfu_tile-recovery,period_ns,0.943
tfu_tile-recovery,power_mw,9.3183
tfu_tile-recovery,setup_slack_ns,0.015084
tfu_tile-recovery,synth_cells,21400
tfu_tile-recovery,timed_endpoints,8358
tfu_tile-recovery,wire_length_um,83864.8
