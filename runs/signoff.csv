name,figure,value
crux_merge-base,bench_capture_latency_cycles,2
crux_merge-base,bench_drain_cycles_per_counter,1
crux_merge-base,bench_trace_records_per_cycle,1
crux_merge-base,cell_area_um2,5812.64
crux_merge-base,core_area_um2,11816.1
crux_merge-base,die_area_um2,12030.2
crux_merge-base,excepted_endpoints,0
crux_merge-base,exceptions,2
crux_merge-base,hold_slack_ns,0.002033
crux_merge-base,period_ns,0.888889
crux_merge-base,power_mw,14.5677
crux_merge-base,setup_slack_ns,0.003005
crux_merge-base,synth_cells,36108
crux_merge-base,timed_endpoints,25658
crux_merge-base,wire_length_um,399607
crux_merge-final,bench_capture_latency_cycles,2
crux_merge-final,bench_drain_cycles_per_counter,1
crux_merge-final,bench_trace_records_per_cycle,1
crux_merge-final,cell_area_um2,6000.03
crux_merge-final,core_area_um2,11816.1
crux_merge-final,die_area_um2,12030.2
crux_merge-final,excepted_endpoints,0
crux_merge-final,exceptions,2
crux_merge-final,hold_slack_ns,0.001802
crux_merge-final,period_ns,0.888889
crux_merge-final,power_mw,14.5529
crux_merge-final,setup_slack_ns,0.00438
crux_merge-final,synth_cells,36392
crux_merge-final,timed_endpoints,25802
crux_merge-final,wire_length_um,389776
crux_pmu-base,bench_capture_latency_cycles,2
crux_pmu-base,bench_drain_cycles_per_counter,1
crux_pmu-base,bench_trace_records_per_cycle,1
crux_pmu-base,cell_area_um2,1066.25
crux_pmu-base,core_area_um2,57188.7
crux_pmu-base,die_area_um2,57702.2
crux_pmu-base,excepted_endpoints,0
crux_pmu-base,exceptions,2
crux_pmu-base,hold_slack_ns,0.002161
crux_pmu-base,period_ns,0.888889
crux_pmu-base,power_mw,68.4749
crux_pmu-base,setup_slack_ns,0.011067
crux_pmu-base,synth_cells,2049
crux_pmu-base,timed_endpoints,6182
crux_pmu-base,wire_length_um,209731
crux_pmu-final,bench_capture_latency_cycles,2
crux_pmu-final,bench_drain_cycles_per_counter,1
crux_pmu-final,bench_trace_records_per_cycle,1
crux_pmu-final,cell_area_um2,1066.63
crux_pmu-final,core_area_um2,57188.7
crux_pmu-final,die_area_um2,57702.2
crux_pmu-final,excepted_endpoints,0
crux_pmu-final,exceptions,2
crux_pmu-final,hold_slack_ns,0.002295
crux_pmu-final,period_ns,0.888889
crux_pmu-final,power_mw,68.9238
crux_pmu-final,setup_slack_ns,0.020353
crux_pmu-final,synth_cells,2056
crux_pmu-final,timed_endpoints,6454
crux_pmu-final,wire_length_um,211496
crux_sched-base,bench_capture_latency_cycles,2
crux_sched-base,bench_drain_cycles_per_counter,1
crux_sched-base,bench_trace_records_per_cycle,1
crux_sched-base,cell_area_um2,3405.23
crux_sched-base,core_area_um2,7377.25
crux_sched-base,die_area_um2,7558.27
crux_sched-base,excepted_endpoints,0
crux_sched-base,exceptions,2
crux_sched-base,hold_slack_ns,0.002064
crux_sched-base,period_ns,0.888889
crux_sched-base,power_mw,13.1194
crux_sched-base,setup_slack_ns,0.030279
crux_sched-base,synth_cells,20927
crux_sched-base,timed_endpoints,15902
crux_sched-base,wire_length_um,157309
crux_sched-final,bench_capture_latency_cycles,2
crux_sched-final,bench_drain_cycles_per_counter,1
crux_sched-final,bench_trace_records_per_cycle,1
crux_sched-final,cell_area_um2,3672.76
crux_sched-final,core_area_um2,7377.25
crux_sched-final,die_area_um2,7558.27
crux_sched-final,excepted_endpoints,0
crux_sched-final,exceptions,2
crux_sched-final,hold_slack_ns,0.002425
crux_sched-final,period_ns,0.888889
crux_sched-final,power_mw,13.2462
crux_sched-final,setup_slack_ns,0.01341
crux_sched-final,synth_cells,22189
crux_sched-final,timed_endpoints,17074
crux_sched-final,wire_length_um,181042
