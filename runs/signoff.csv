name,figure,value
rmu,bench_hit_latency_cycles,8
rmu,bench_hit_lines_per_kcycle,1000
rmu,cell_area_um2,20119.5
rmu,core_area_um2,53852.7
rmu,die_area_um2,54920.5
rmu,excepted_endpoints,318
rmu,exceptions,18
rmu,hold_slack_ns,0.002301
rmu,max_delays_ns,2.25
rmu,period_ns,1.25
rmu,power_mw,112.445
rmu,setup_slack_ns,0.008332
rmu,synth_cells,98287
rmu,timed_endpoints,92250
rmu,wire_length_um,1.24849e+06
rmu_b,bench_hit_latency_cycles,8
rmu_b,bench_hit_lines_per_kcycle,1000
rmu_b,cell_area_um2,20197.3
rmu_b,core_area_um2,53852.7
rmu_b,die_area_um2,54920.5
rmu_b,excepted_endpoints,318
rmu_b,exceptions,18
rmu_b,hold_slack_ns,0.002171
rmu_b,max_delays_ns,2.25
rmu_b,period_ns,1.25
rmu_b,power_mw,112.514
rmu_b,setup_slack_ns,0.013842
rmu_b,synth_cells,98287
rmu_b,timed_endpoints,92250
rmu_b,wire_length_um,1.24412e+06
