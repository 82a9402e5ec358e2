name,figure,value
prx,bench_bist_cycles,2422
prx,bench_cycles,8898
prx,bench_full_end_ns,4315.4
prx,bench_full_start_ns,2887.4
prx,bench_idle_end_ns,2367.6
prx,bench_idle_start_ns,582.6
prx,bench_lane_gbps,44.82
prx,bench_latency_cycles,7
prx,bench_partial_end_ns,2371.2
prx,bench_partial_start_ns,943.2
prx,bench_workload_end_ns,3295.8
prx,bench_workload_start_ns,2012.1
prx,cell_area_um2,16507.4
prx,core_area_um2,59492
prx,die_area_um2,61660.6
prx,excepted_endpoints,1222
prx,exceptions,15
prx,hold_slack_ns,0.008742
prx,max_delays_ns,9.714
prx,period_ns,0.714
prx,power_mw,205.207
prx,setup_slack_ns,0.015443
prx,synth_cells,95244
prx,timed_endpoints,133068
prx,wire_length_um,862204
prx_1600,bench_bist_cycles,2402
prx_1600,bench_cycles,9292
prx_1600,bench_full_end_ns,3693.75
prx_1600,bench_full_start_ns,2443.75
prx_1600,bench_idle_end_ns,2047.5
prx_1600,bench_idle_start_ns,485
prx_1600,bench_lane_gbps,51.2
prx_1600,bench_latency_cycles,7
prx_1600,bench_partial_end_ns,2037.5
prx_1600,bench_partial_start_ns,787.5
prx_1600,bench_workload_end_ns,2751.88
prx_1600,bench_workload_start_ns,1627.5
prx_1600,cell_area_um2,17130
prx_1600,core_area_um2,59492
prx_1600,die_area_um2,61660.6
prx_1600,excepted_endpoints,1222
prx_1600,exceptions,15
prx_1600,hold_slack_ns,0.007461
prx_1600,max_delays_ns,9.625
prx_1600,period_ns,0.625
prx_1600,power_mw,238.188
prx_1600,setup_slack_ns,0.014927
prx_1600,synth_cells,97188
prx_1600,timed_endpoints,132805
prx_1600,wire_length_um,1.01227e+06
prx_b,bench_bist_cycles,2422
prx_b,bench_cycles,8898
prx_b,bench_full_end_ns,4316.13
prx_b,bench_full_start_ns,2888.13
prx_b,bench_idle_end_ns,2367.62
prx_b,bench_idle_start_ns,582.624
prx_b,bench_lane_gbps,44.82
prx_b,bench_latency_cycles,7
prx_b,bench_partial_end_ns,2371.91
prx_b,bench_partial_start_ns,943.908
prx_b,bench_workload_end_ns,3295.82
prx_b,bench_workload_start_ns,2012.05
prx_b,cell_area_um2,17138.9
prx_b,core_area_um2,59492
prx_b,die_area_um2,61660.6
prx_b,excepted_endpoints,1222
prx_b,exceptions,15
prx_b,hold_slack_ns,0.007575
prx_b,max_delays_ns,9.714
prx_b,period_ns,0.714
prx_b,power_mw,206.793
prx_b,setup_slack_ns,0.081328
prx_b,synth_cells,95132
prx_b,timed_endpoints,132801
prx_b,wire_length_um,999729
prx_eco1,bench_bist_cycles,2422
prx_eco1,bench_cycles,8898
prx_eco1,bench_full_end_ns,4315.4
prx_eco1,bench_full_start_ns,2887.4
prx_eco1,bench_idle_end_ns,2367.6
prx_eco1,bench_idle_start_ns,582.6
prx_eco1,bench_lane_gbps,44.82
prx_eco1,bench_latency_cycles,7
prx_eco1,bench_partial_end_ns,2371.2
prx_eco1,bench_partial_start_ns,943.2
prx_eco1,bench_workload_end_ns,3295.8
prx_eco1,bench_workload_start_ns,2012.1
prx_eco1,cell_area_um2,16510
prx_eco1,core_area_um2,59492
prx_eco1,die_area_um2,61660.6
prx_eco1,excepted_endpoints,1222
prx_eco1,exceptions,15
prx_eco1,hold_slack_ns,0.008742
prx_eco1,max_delays_ns,9.714
prx_eco1,period_ns,0.714
prx_eco1,power_mw,205.209
prx_eco1,setup_slack_ns,0.015442
prx_eco1,synth_cells,95132
prx_eco1,timed_endpoints,132811
prx_eco1,wire_length_um,862445
prx_eco2,bench_bist_cycles,2422
prx_eco2,bench_cycles,8898
prx_eco2,bench_full_end_ns,4316.13
prx_eco2,bench_full_start_ns,2888.13
prx_eco2,bench_idle_end_ns,2367.62
prx_eco2,bench_idle_start_ns,582.624
prx_eco2,bench_lane_gbps,44.82
prx_eco2,bench_latency_cycles,7
prx_eco2,bench_partial_end_ns,2371.91
prx_eco2,bench_partial_start_ns,943.908
prx_eco2,bench_workload_end_ns,3295.82
prx_eco2,bench_workload_start_ns,2012.05
prx_eco2,cell_area_um2,17138.9
prx_eco2,core_area_um2,59492
prx_eco2,die_area_um2,61660.6
prx_eco2,excepted_endpoints,1222
prx_eco2,exceptions,15
prx_eco2,hold_slack_ns,0.007575
prx_eco2,max_delays_ns,9.714
prx_eco2,period_ns,0.714
prx_eco2,power_mw,206.794
prx_eco2,setup_slack_ns,0.023761
prx_eco2,synth_cells,94673
prx_eco2,timed_endpoints,132801
prx_eco2,wire_length_um,999864
prx_eco3,bench_bist_cycles,2422
prx_eco3,bench_cycles,8898
prx_eco3,bench_full_end_ns,4316.13
prx_eco3,bench_full_start_ns,2888.13
prx_eco3,bench_idle_end_ns,2367.62
prx_eco3,bench_idle_start_ns,582.624
prx_eco3,bench_lane_gbps,44.82
prx_eco3,bench_latency_cycles,7
prx_eco3,bench_partial_end_ns,2371.91
prx_eco3,bench_partial_start_ns,943.908
prx_eco3,bench_workload_end_ns,3295.82
prx_eco3,bench_workload_start_ns,2012.05
prx_eco3,cell_area_um2,17138.9
prx_eco3,core_area_um2,59492
prx_eco3,die_area_um2,61660.6
prx_eco3,excepted_endpoints,1222
prx_eco3,exceptions,15
prx_eco3,hold_slack_ns,0.007575
prx_eco3,max_delays_ns,9.714
prx_eco3,period_ns,0.714
prx_eco3,power_mw,206.794
prx_eco3,setup_slack_ns,0.023764
prx_eco3,synth_cells,94801
prx_eco3,timed_endpoints,132801
prx_eco3,wire_length_um,999862
