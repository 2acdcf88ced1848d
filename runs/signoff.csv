name,figure,value
abelia_fim,bench_flush_latency_max,766
abelia_fim,bench_lookup_latency_max,14
abelia_fim,bench_lookup_latency_min,14
abelia_fim,bench_merge_latency_max,823
abelia_fim,bench_workload_cycles,9215
abelia_fim,bench_workload_from_ns,1056.5
abelia_fim,bench_workload_inserts,2304
abelia_fim,bench_workload_lookups,768
abelia_fim,bench_workload_to_ns,10270.5
abelia_fim,cell_area_um2,5770.76
abelia_fim,core_area_um2,24833.9
abelia_fim,die_area_um2,26379.5
abelia_fim,die_aspect_ratio,1.25019
abelia_fim,excepted_endpoints,0
abelia_fim,exceptions,1
abelia_fim,hold_slack_ns,0.012944
abelia_fim,insert_interval_cycles,3.99957
abelia_fim,lookup_interval_cycles,11.9987
abelia_fim,lookup_latency_spread,0
abelia_fim,period_ns,1
abelia_fim,power_mw,83.9519
abelia_fim,setup_slack_ns,0.066574
abelia_fim,synth_cells,38663
abelia_fim,timed_endpoints,34572
abelia_fim,wire_length_um,313597
abelia_fim_1050,bench_flush_latency_max,766
abelia_fim_1050,bench_lookup_latency_max,14
abelia_fim_1050,bench_lookup_latency_min,14
abelia_fim_1050,bench_merge_latency_max,823
abelia_fim_1050,bench_workload_cycles,9215
abelia_fim_1050,bench_workload_from_ns,1056.5
abelia_fim_1050,bench_workload_inserts,2304
abelia_fim_1050,bench_workload_lookups,768
abelia_fim_1050,bench_workload_to_ns,10270.5
abelia_fim_1050,cell_area_um2,5770.76
abelia_fim_1050,core_area_um2,24833.9
abelia_fim_1050,die_area_um2,26379.5
abelia_fim_1050,die_aspect_ratio,1.25019
abelia_fim_1050,excepted_endpoints,0
abelia_fim_1050,exceptions,1
abelia_fim_1050,hold_slack_ns,0.012944
abelia_fim_1050,insert_interval_cycles,3.99957
abelia_fim_1050,lookup_interval_cycles,11.9987
abelia_fim_1050,lookup_latency_spread,0
abelia_fim_1050,period_ns,0.952
abelia_fim_1050,power_mw,88.0884
abelia_fim_1050,setup_slack_ns,0.018574
abelia_fim_1050,synth_cells,38663
abelia_fim_1050,timed_endpoints,34572
abelia_fim_1050,wire_length_um,313597
abelia_fim_metal,bench_flush_latency_max,766
abelia_fim_metal,bench_lookup_latency_max,14
abelia_fim_metal,bench_lookup_latency_min,14
abelia_fim_metal,bench_merge_latency_max,823
abelia_fim_metal,bench_workload_cycles,9215
abelia_fim_metal,bench_workload_from_ns,1056.5
abelia_fim_metal,bench_workload_inserts,2304
abelia_fim_metal,bench_workload_lookups,768
abelia_fim_metal,bench_workload_to_ns,10270.5
abelia_fim_metal,cell_area_um2,5770.76
abelia_fim_metal,core_area_um2,24833.9
abelia_fim_metal,die_area_um2,26379.5
abelia_fim_metal,die_aspect_ratio,1.25019
abelia_fim_metal,excepted_endpoints,0
abelia_fim_metal,exceptions,1
abelia_fim_metal,hold_slack_ns,0.012939
abelia_fim_metal,insert_interval_cycles,3.99957
abelia_fim_metal,lookup_interval_cycles,11.9987
abelia_fim_metal,lookup_latency_spread,0
abelia_fim_metal,period_ns,0.952
abelia_fim_metal,power_mw,88.089
abelia_fim_metal,setup_slack_ns,0.018574
abelia_fim_metal,synth_cells,38663
abelia_fim_metal,timed_endpoints,34572
abelia_fim_metal,wire_length_um,313642
abelia_fim_reload_guard,bench_flush_latency_max,766
abelia_fim_reload_guard,bench_lookup_latency_max,14
abelia_fim_reload_guard,bench_lookup_latency_min,14
abelia_fim_reload_guard,bench_merge_latency_max,823
abelia_fim_reload_guard,bench_workload_cycles,9215
abelia_fim_reload_guard,bench_workload_from_ns,1056.5
abelia_fim_reload_guard,bench_workload_inserts,2304
abelia_fim_reload_guard,bench_workload_lookups,768
abelia_fim_reload_guard,bench_workload_to_ns,10270.5
abelia_fim_reload_guard,cell_area_um2,5770.76
abelia_fim_reload_guard,core_area_um2,24833.9
abelia_fim_reload_guard,die_area_um2,26379.5
abelia_fim_reload_guard,die_aspect_ratio,1.25019
abelia_fim_reload_guard,excepted_endpoints,0
abelia_fim_reload_guard,exceptions,1
abelia_fim_reload_guard,hold_slack_ns,0.012944
abelia_fim_reload_guard,insert_interval_cycles,3.99957
abelia_fim_reload_guard,lookup_interval_cycles,11.9987
abelia_fim_reload_guard,lookup_latency_spread,0
abelia_fim_reload_guard,period_ns,1
abelia_fim_reload_guard,power_mw,83.9529
abelia_fim_reload_guard,setup_slack_ns,0.066574
abelia_fim_reload_guard,synth_cells,38538
abelia_fim_reload_guard,timed_endpoints,34574
abelia_fim_reload_guard,wire_length_um,314005
abelia_fim_reload_guard_1050,bench_flush_latency_max,766
abelia_fim_reload_guard_1050,bench_lookup_latency_max,14
abelia_fim_reload_guard_1050,bench_lookup_latency_min,14
abelia_fim_reload_guard_1050,bench_merge_latency_max,823
abelia_fim_reload_guard_1050,bench_workload_cycles,9215
abelia_fim_reload_guard_1050,bench_workload_from_ns,1056.5
abelia_fim_reload_guard_1050,bench_workload_inserts,2304
abelia_fim_reload_guard_1050,bench_workload_lookups,768
abelia_fim_reload_guard_1050,bench_workload_to_ns,10270.5
abelia_fim_reload_guard_1050,cell_area_um2,5770.76
abelia_fim_reload_guard_1050,core_area_um2,24833.9
abelia_fim_reload_guard_1050,die_area_um2,26379.5
abelia_fim_reload_guard_1050,die_aspect_ratio,1.25019
abelia_fim_reload_guard_1050,excepted_endpoints,0
abelia_fim_reload_guard_1050,exceptions,1
abelia_fim_reload_guard_1050,hold_slack_ns,0.012944
abelia_fim_reload_guard_1050,insert_interval_cycles,3.99957
abelia_fim_reload_guard_1050,lookup_interval_cycles,11.9987
abelia_fim_reload_guard_1050,lookup_latency_spread,0
abelia_fim_reload_guard_1050,period_ns,0.952
abelia_fim_reload_guard_1050,power_mw,88.0895
abelia_fim_reload_guard_1050,setup_slack_ns,0.018574
abelia_fim_reload_guard_1050,synth_cells,38538
abelia_fim_reload_guard_1050,timed_endpoints,34574
abelia_fim_reload_guard_1050,wire_length_um,314005
