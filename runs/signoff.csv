name,figure,value
sic_lane,bench_cycles,26474
sic_lane,bench_forced_read_rate,0.5074
sic_lane,bench_four_lane_rate,3.9597
sic_lane,bench_four_lane_rate_with_reads,3.9565
sic_lane,bench_idle_cycles,26500
sic_lane,bench_idle_end_ns,253808
sic_lane,bench_idle_start_ns,23883.4
sic_lane,bench_load_cycles,2048
sic_lane,bench_read_beats_per_cycle,0.0333
sic_lane,bench_single_lane_rate,0.99
sic_lane,bench_unload_cycles,2341
sic_lane,bench_updates_per_cycle,3.8527
sic_lane,bench_workload_end_ns,257403
sic_lane,bench_workload_start_ns,27607.7
sic_lane,cell_area_um2,358712
sic_lane,core_area_um2,815645
sic_lane,die_area_um2,828401
sic_lane,excepted_endpoints,0
sic_lane,exceptions,1
sic_lane,hold_slack_ns,0.073267
sic_lane,period_ns,8.68
sic_lane,power_mw,20.8863
sic_lane,setup_slack_ns,0.582997
sic_lane,synth_cells,16490
sic_lane,timed_endpoints,19870
sic_lane,wire_length_um,919600
sic_lane_122m88,bench_cycles,26488
sic_lane_122m88,bench_forced_read_rate,0.5074
sic_lane_122m88,bench_four_lane_rate,3.9594
sic_lane_122m88,bench_four_lane_rate_with_reads,3.9565
sic_lane_122m88,bench_idle_cycles,26500
sic_lane_122m88,bench_idle_end_ns,238334
sic_lane_122m88,bench_idle_start_ns,22763.4
sic_lane_122m88,bench_load_cycles,2048
sic_lane_122m88,bench_read_beats_per_cycle,0.0333
sic_lane_122m88,bench_single_lane_rate,0.9897
sic_lane_122m88,bench_unload_cycles,2341
sic_lane_122m88,bench_updates_per_cycle,3.8507
sic_lane_122m88,bench_workload_end_ns,241883
sic_lane_122m88,bench_workload_start_ns,26323.4
sic_lane_122m88,cell_area_um2,358712
sic_lane_122m88,core_area_um2,815645
sic_lane_122m88,die_area_um2,828401
sic_lane_122m88,excepted_endpoints,0
sic_lane_122m88,exceptions,1
sic_lane_122m88,hold_slack_ns,0.073267
sic_lane_122m88,period_ns,8.138
sic_lane_122m88,power_mw,22.2649
sic_lane_122m88,setup_slack_ns,0.311997
sic_lane_122m88,synth_cells,16490
sic_lane_122m88,timed_endpoints,19870
sic_lane_122m88,wire_length_um,919600
sic_top,bench_cycles,26474
sic_top,bench_forced_read_rate,0.5074
sic_top,bench_four_lane_rate,3.9597
sic_top,bench_four_lane_rate_with_reads,3.9565
sic_top,bench_idle_cycles,26500
sic_top,bench_idle_end_ns,253808
sic_top,bench_idle_start_ns,23883.4
sic_top,bench_load_cycles,2048
sic_top,bench_read_beats_per_cycle,0.0333
sic_top,bench_single_lane_rate,0.99
sic_top,bench_unload_cycles,2341
sic_top,bench_updates_per_cycle,3.8527
sic_top,bench_workload_end_ns,257403
sic_top,bench_workload_start_ns,27607.7
sic_top,cell_area_um2,770204
sic_top,core_area_um2,6.87607e+06
sic_top,die_area_um2,6.9419e+06
sic_top,excepted_endpoints,322
sic_top,exceptions,9
sic_top,hold_slack_ns,0.102398
sic_top,max_delays_ns,8.68
sic_top,period_ns,8.68
sic_top,power_mw,151.045
sic_top,setup_slack_ns,0.830036
sic_top,synth_cells,27275
sic_top,timed_endpoints,29036
sic_top,wire_length_um,5.39078e+06
sic_top_122m88,bench_cycles,26488
sic_top_122m88,bench_forced_read_rate,0.5074
sic_top_122m88,bench_four_lane_rate,3.9594
sic_top_122m88,bench_four_lane_rate_with_reads,3.9565
sic_top_122m88,bench_idle_cycles,26500
sic_top_122m88,bench_idle_end_ns,238334
sic_top_122m88,bench_idle_start_ns,22763.4
sic_top_122m88,bench_load_cycles,2048
sic_top_122m88,bench_read_beats_per_cycle,0.0333
sic_top_122m88,bench_single_lane_rate,0.9897
sic_top_122m88,bench_unload_cycles,2341
sic_top_122m88,bench_updates_per_cycle,3.8507
sic_top_122m88,bench_workload_end_ns,241883
sic_top_122m88,bench_workload_start_ns,26323.4
sic_top_122m88,cell_area_um2,770204
sic_top_122m88,core_area_um2,6.87607e+06
sic_top_122m88,die_area_um2,6.9419e+06
sic_top_122m88,excepted_endpoints,322
sic_top_122m88,exceptions,9
sic_top_122m88,hold_slack_ns,0.102398
sic_top_122m88,max_delays_ns,8.138
sic_top_122m88,period_ns,8.138
sic_top_122m88,power_mw,160.762
sic_top_122m88,setup_slack_ns,0.288036
sic_top_122m88,synth_cells,27275
sic_top_122m88,timed_endpoints,29036
sic_top_122m88,wire_length_um,5.39078e+06
sic_top_eco,bench_cycles,26474
sic_top_eco,bench_forced_read_rate,0.5074
sic_top_eco,bench_four_lane_rate,3.9597
sic_top_eco,bench_four_lane_rate_with_reads,3.9565
sic_top_eco,bench_idle_cycles,26500
sic_top_eco,bench_idle_end_ns,253808
sic_top_eco,bench_idle_start_ns,23883.4
sic_top_eco,bench_load_cycles,2048
sic_top_eco,bench_read_beats_per_cycle,0.0333
sic_top_eco,bench_single_lane_rate,0.99
sic_top_eco,bench_unload_cycles,2341
sic_top_eco,bench_updates_per_cycle,3.8527
sic_top_eco,bench_workload_end_ns,257403
sic_top_eco,bench_workload_start_ns,27607.7
sic_top_eco,cell_area_um2,748779
sic_top_eco,core_area_um2,6.87607e+06
sic_top_eco,die_area_um2,6.9419e+06
sic_top_eco,excepted_endpoints,292
sic_top_eco,exceptions,9
sic_top_eco,hold_slack_ns,0.107433
sic_top_eco,max_delays_ns,8.68
sic_top_eco,period_ns,8.68
sic_top_eco,power_mw,150.58
sic_top_eco,setup_slack_ns,0.461377
sic_top_eco,synth_cells,27163
sic_top_eco,timed_endpoints,29003
sic_top_eco,wire_length_um,5.13499e+06
