name,figure,value
crux_merge-base,bench_capture_latency_cycles,2
crux_merge-base,bench_drain_cycles_per_counter,1
crux_merge-base,bench_trace_records_per_cycle,1
crux_merge-base,cell_area_um2,6178.03
crux_merge-base,core_area_um2,11816.1
crux_merge-base,die_area_um2,12030.2
crux_merge-base,excepted_endpoints,0
crux_merge-base,exceptions,2
crux_merge-base,hold_slack_ns,0.002296
crux_merge-base,period_ns,0.888889
crux_merge-base,power_mw,14.7012
crux_merge-base,setup_slack_ns,0.005235
crux_merge-base,synth_cells,37380
crux_merge-base,timed_endpoints,26670
crux_merge-base,wire_length_um,424784
crux_merge-final,bench_capture_latency_cycles,2
crux_merge-final,bench_drain_cycles_per_counter,1
crux_merge-final,bench_trace_records_per_cycle,1
crux_merge-final,cell_area_um2,6178.64
crux_merge-final,core_area_um2,11816.1
crux_merge-final,die_area_um2,12030.2
crux_merge-final,excepted_endpoints,0
crux_merge-final,exceptions,2
crux_merge-final,hold_slack_ns,0.002073
crux_merge-final,period_ns,0.888889
crux_merge-final,power_mw,14.622
crux_merge-final,setup_slack_ns,0.004169
crux_merge-final,synth_cells,37722
crux_merge-final,timed_endpoints,26814
crux_merge-final,wire_length_um,413127
crux_pmu-base,bench_capture_latency_cycles,2
crux_pmu-base,bench_drain_cycles_per_counter,1
crux_pmu-base,bench_trace_records_per_cycle,1
crux_pmu-base,cell_area_um2,1125.02
crux_pmu-base,core_area_um2,57188.7
crux_pmu-base,die_area_um2,57702.2
crux_pmu-base,excepted_endpoints,0
crux_pmu-base,exceptions,2
crux_pmu-base,hold_slack_ns,0.002012
crux_pmu-base,period_ns,0.888889
crux_pmu-base,power_mw,69.1773
crux_pmu-base,setup_slack_ns,0.040394
crux_pmu-base,synth_cells,2013
crux_pmu-base,timed_endpoints,6186
crux_pmu-base,wire_length_um,212406
crux_pmu-final,bench_capture_latency_cycles,2
crux_pmu-final,bench_drain_cycles_per_counter,1
crux_pmu-final,bench_trace_records_per_cycle,1
crux_pmu-final,cell_area_um2,1138.07
crux_pmu-final,core_area_um2,57188.7
crux_pmu-final,die_area_um2,57702.2
crux_pmu-final,excepted_endpoints,0
crux_pmu-final,exceptions,2
crux_pmu-final,hold_slack_ns,0.002172
crux_pmu-final,period_ns,0.888889
crux_pmu-final,power_mw,69.4079
crux_pmu-final,setup_slack_ns,0.025287
crux_pmu-final,synth_cells,1996
crux_pmu-final,timed_endpoints,6458
crux_pmu-final,wire_length_um,214050
crux_sched-base,bench_capture_latency_cycles,2
crux_sched-base,bench_drain_cycles_per_counter,1
crux_sched-base,bench_trace_records_per_cycle,1
crux_sched-base,cell_area_um2,3516.35
crux_sched-base,core_area_um2,7377.25
crux_sched-base,die_area_um2,7558.27
crux_sched-base,excepted_endpoints,0
crux_sched-base,exceptions,2
crux_sched-base,hold_slack_ns,0.002344
crux_sched-base,period_ns,0.888889
crux_sched-base,power_mw,13.2553
crux_sched-base,setup_slack_ns,0.015304
crux_sched-base,synth_cells,21669
crux_sched-base,timed_endpoints,16418
crux_sched-base,wire_length_um,167539
crux_sched-final,bench_capture_latency_cycles,2
crux_sched-final,bench_drain_cycles_per_counter,1
crux_sched-final,bench_trace_records_per_cycle,1
crux_sched-final,cell_area_um2,3777.75
crux_sched-final,core_area_um2,7377.25
crux_sched-final,die_area_um2,7558.27
crux_sched-final,excepted_endpoints,0
crux_sched-final,exceptions,2
crux_sched-final,hold_slack_ns,0.002189
crux_sched-final,period_ns,0.888889
crux_sched-final,power_mw,13.3391
crux_sched-final,setup_slack_ns,0.017033
crux_sched-final,synth_cells,23205
crux_sched-final,timed_endpoints,17590
crux_sched-final,wire_length_um,187020
