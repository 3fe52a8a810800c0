name,figure,value
fmt_part,bench_mvectors_per_s,137.51
fmt_part,bench_workload_end_ns,5650.3
fmt_part,bench_workload_start_ns,1927.1
fmt_part,cell_area_um2,305989
fmt_part,core_area_um2,813067
fmt_part,die_area_um2,841481
fmt_part,excepted_endpoints,0
fmt_part,exceptions,5
fmt_part,hold_slack_ns,0.153844
fmt_part,period_ns,7.272
fmt_part,power_mw,48.4311
fmt_part,setup_slack_ns,0.800688
fmt_part,synth_cells,14537
fmt_part,timed_endpoints,28019
fmt_part,wire_length_um,1.03279e+06
fmt_part_2g5,bench_mvectors_per_s,156.25
fmt_part_2g5,bench_workload_end_ns,4972.8
fmt_part_2g5,bench_workload_start_ns,1696
fmt_part_2g5,cell_area_um2,310275
fmt_part_2g5,core_area_um2,813067
fmt_part_2g5,die_area_um2,841481
fmt_part_2g5,excepted_endpoints,0
fmt_part_2g5,exceptions,5
fmt_part_2g5,hold_slack_ns,0.163755
fmt_part_2g5,period_ns,6.4
fmt_part_2g5,power_mw,54.8501
fmt_part_2g5,setup_slack_ns,0.134761
fmt_part_2g5,synth_cells,14471
fmt_part_2g5,timed_endpoints,28019
fmt_part_2g5,wire_length_um,1.03177e+06
fmt_top,bench_idle_end_ns,33054.9
fmt_top,bench_idle_start_ns,928.1
fmt_top,bench_mvectors_per_s,137.51
fmt_top,bench_two_partitions_end_ns,36120
fmt_top,bench_two_partitions_mvectors_per_s,137.51
fmt_top,bench_two_partitions_start_ns,32396.8
fmt_top,bench_workload_end_ns,64175.4
fmt_top,bench_workload_start_ns,60452.1
fmt_top,cell_area_um2,193789
fmt_top,core_area_um2,7.23692e+06
fmt_top,die_area_um2,7.31555e+06
fmt_top,excepted_endpoints,3106
fmt_top,exceptions,11
fmt_top,hold_slack_ns,0.116423
fmt_top,max_delays_ns,47.272
fmt_top,period_ns,7.272
fmt_top,power_mw,217.541
fmt_top,setup_slack_ns,0.408612
fmt_top,synth_cells,5470
fmt_top,timed_endpoints,18253
fmt_top,wire_length_um,1.61444e+06
fmt_top_2g5,bench_idle_end_ns,29206.4
fmt_top_2g5,bench_idle_start_ns,928.1
fmt_top_2g5,bench_mvectors_per_s,156.25
fmt_top_2g5,bench_two_partitions_end_ns,31904
fmt_top_2g5,bench_two_partitions_mvectors_per_s,156.25
fmt_top_2g5,bench_two_partitions_start_ns,28627.2
fmt_top_2g5,bench_workload_end_ns,56595.2
fmt_top_2g5,bench_workload_start_ns,53318.4
fmt_top_2g5,cell_area_um2,188589
fmt_top_2g5,core_area_um2,7.23692e+06
fmt_top_2g5,die_area_um2,7.31555e+06
fmt_top_2g5,excepted_endpoints,3178
fmt_top_2g5,exceptions,11
fmt_top_2g5,hold_slack_ns,0.16078
fmt_top_2g5,max_delays_ns,46.4
fmt_top_2g5,period_ns,6.4
fmt_top_2g5,power_mw,246.381
fmt_top_2g5,setup_slack_ns,0.10158
fmt_top_2g5,synth_cells,5483
fmt_top_2g5,timed_endpoints,18253
fmt_top_2g5,wire_length_um,1.61372e+06
fmt_top_2g5_eco,bench_idle_end_ns,29206.4
fmt_top_2g5_eco,bench_idle_start_ns,928.1
fmt_top_2g5_eco,bench_mvectors_per_s,156.25
fmt_top_2g5_eco,bench_two_partitions_end_ns,31904
fmt_top_2g5_eco,bench_two_partitions_mvectors_per_s,156.25
fmt_top_2g5_eco,bench_two_partitions_start_ns,28627.2
fmt_top_2g5_eco,bench_workload_end_ns,56595.2
fmt_top_2g5_eco,bench_workload_start_ns,53318.4
fmt_top_2g5_eco,cell_area_um2,188589
fmt_top_2g5_eco,core_area_um2,7.23692e+06
fmt_top_2g5_eco,die_area_um2,7.31555e+06
fmt_top_2g5_eco,excepted_endpoints,3178
fmt_top_2g5_eco,exceptions,11
fmt_top_2g5_eco,hold_slack_ns,0.160807
fmt_top_2g5_eco,max_delays_ns,46.4
fmt_top_2g5_eco,period_ns,6.4
fmt_top_2g5_eco,power_mw,246.381
fmt_top_2g5_eco,setup_slack_ns,0.101513
fmt_top_2g5_eco,synth_cells,5500
fmt_top_2g5_eco,timed_endpoints,18253
fmt_top_2g5_eco,wire_length_um,1.61392e+06
fmt_top_2g5_r22,bench_idle_end_ns,29206.4
fmt_top_2g5_r22,bench_idle_start_ns,928.1
fmt_top_2g5_r22,bench_mvectors_per_s,156.25
fmt_top_2g5_r22,bench_two_partitions_end_ns,31904
fmt_top_2g5_r22,bench_two_partitions_mvectors_per_s,156.25
fmt_top_2g5_r22,bench_two_partitions_start_ns,28627.2
fmt_top_2g5_r22,bench_workload_end_ns,56595.2
fmt_top_2g5_r22,bench_workload_start_ns,53318.4
fmt_top_2g5_r22,cell_area_um2,192698
fmt_top_2g5_r22,core_area_um2,7.23692e+06
fmt_top_2g5_r22,die_area_um2,7.31555e+06
fmt_top_2g5_r22,excepted_endpoints,3178
fmt_top_2g5_r22,exceptions,11
fmt_top_2g5_r22,hold_slack_ns,0.160047
fmt_top_2g5_r22,max_delays_ns,46.4
fmt_top_2g5_r22,period_ns,6.4
fmt_top_2g5_r22,power_mw,246.566
fmt_top_2g5_r22,setup_slack_ns,0.021779
fmt_top_2g5_r22,synth_cells,5481
fmt_top_2g5_r22,timed_endpoints,18254
fmt_top_2g5_r22,wire_length_um,1.61797e+06
fmt_top_eco,bench_idle_end_ns,33054.9
fmt_top_eco,bench_idle_start_ns,928.1
fmt_top_eco,bench_mvectors_per_s,137.51
fmt_top_eco,bench_two_partitions_end_ns,36120
fmt_top_eco,bench_two_partitions_mvectors_per_s,137.51
fmt_top_eco,bench_two_partitions_start_ns,32396.8
fmt_top_eco,bench_workload_end_ns,64175.4
fmt_top_eco,bench_workload_start_ns,60452.1
fmt_top_eco,cell_area_um2,193814
fmt_top_eco,core_area_um2,7.23692e+06
fmt_top_eco,die_area_um2,7.31555e+06
fmt_top_eco,excepted_endpoints,3114
fmt_top_eco,exceptions,11
fmt_top_eco,hold_slack_ns,0.116243
fmt_top_eco,max_delays_ns,47.272
fmt_top_eco,period_ns,7.272
fmt_top_eco,power_mw,217.541
fmt_top_eco,setup_slack_ns,0.408612
fmt_top_eco,synth_cells,5485
fmt_top_eco,timed_endpoints,18253
fmt_top_eco,wire_length_um,1.61482e+06
fmt_top_eco2,bench_idle_end_ns,33054.9
fmt_top_eco2,bench_idle_start_ns,928.1
fmt_top_eco2,bench_mvectors_per_s,137.51
fmt_top_eco2,bench_two_partitions_end_ns,36120
fmt_top_eco2,bench_two_partitions_mvectors_per_s,137.51
fmt_top_eco2,bench_two_partitions_start_ns,32396.8
fmt_top_eco2,bench_workload_end_ns,64175.4
fmt_top_eco2,bench_workload_start_ns,60452.1
fmt_top_eco2,cell_area_um2,193823
fmt_top_eco2,core_area_um2,7.23692e+06
fmt_top_eco2,die_area_um2,7.31555e+06
fmt_top_eco2,excepted_endpoints,3178
fmt_top_eco2,exceptions,11
fmt_top_eco2,hold_slack_ns,0.116255
fmt_top_eco2,max_delays_ns,47.272
fmt_top_eco2,period_ns,7.272
fmt_top_eco2,power_mw,217.541
fmt_top_eco2,setup_slack_ns,0.408612
fmt_top_eco2,synth_cells,5487
fmt_top_eco2,timed_endpoints,18253
fmt_top_eco2,wire_length_um,1.61494e+06
fmt_top_r13,bench_idle_end_ns,33054.9
fmt_top_r13,bench_idle_start_ns,928.1
fmt_top_r13,bench_mvectors_per_s,137.51
fmt_top_r13,bench_two_partitions_end_ns,36120
fmt_top_r13,bench_two_partitions_mvectors_per_s,137.51
fmt_top_r13,bench_two_partitions_start_ns,32396.8
fmt_top_r13,bench_workload_end_ns,64175.4
fmt_top_r13,bench_workload_start_ns,60452.1
fmt_top_r13,cell_area_um2,186956
fmt_top_r13,core_area_um2,7.23692e+06
fmt_top_r13,die_area_um2,7.31555e+06
fmt_top_r13,excepted_endpoints,3178
fmt_top_r13,exceptions,11
fmt_top_r13,hold_slack_ns,0.146329
fmt_top_r13,max_delays_ns,47.272
fmt_top_r13,period_ns,7.272
fmt_top_r13,power_mw,217.297
fmt_top_r13,setup_slack_ns,0.758742
fmt_top_r13,synth_cells,5484
fmt_top_r13,timed_endpoints,18254
fmt_top_r13,wire_length_um,1.59052e+06
