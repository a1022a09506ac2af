name,figure,value
barinas_mre,bench_alternate_copies_per_cycle,3
barinas_mre,bench_alternate_copies_per_cycle_12,3
barinas_mre,bench_alternate_copies_per_cycle_15,3
barinas_mre,bench_alternate_copies_per_cycle_6,3
barinas_mre,bench_alternate_copies_per_cycle_9,3
barinas_mre,bench_backlog_headers,256
barinas_mre,bench_bound_alternate_12,2.4
barinas_mre,bench_bound_alternate_15,2.5
barinas_mre,bench_bound_alternate_6,2
barinas_mre,bench_bound_alternate_9,2.25
barinas_mre,bench_bound_tunneled_3,1.5
barinas_mre,bench_bound_tunneled_4,1
barinas_mre,bench_bound_tunneled_5,1.25
barinas_mre,bench_bound_tunneled_6,1.5
barinas_mre,bench_bound_untunneled_10,2.5
barinas_mre,bench_bound_untunneled_11,2.75
barinas_mre,bench_bound_untunneled_12,3
barinas_mre,bench_bound_untunneled_6,3
barinas_mre,bench_bound_untunneled_7,2.333
barinas_mre,bench_bound_untunneled_8,2.667
barinas_mre,bench_bound_untunneled_9,3
barinas_mre,bench_copies_lost_to_reset,5019
barinas_mre,bench_cycles,2027
barinas_mre,bench_first_copy_latency_cycles,10
barinas_mre,bench_free_row_order_cases,12
barinas_mre,bench_held_first_copy_latency_cycles,10
barinas_mre,bench_key_order_cases,12
barinas_mre,bench_last_copy_key_cases,9
barinas_mre,bench_loaded_first_copy_latency_cycles,10
barinas_mre,bench_rate_tunneled_3,1.5
barinas_mre,bench_rate_tunneled_4,1
barinas_mre,bench_rate_tunneled_5,1.25
barinas_mre,bench_rate_tunneled_6,1.5
barinas_mre,bench_rate_untunneled_10,2.5
barinas_mre,bench_rate_untunneled_11,2.75
barinas_mre,bench_rate_untunneled_12,3
barinas_mre,bench_rate_untunneled_6,3
barinas_mre,bench_rate_untunneled_7,2.333
barinas_mre,bench_rate_untunneled_8,2.667
barinas_mre,bench_rate_untunneled_9,3
barinas_mre,bench_tunneled_copies_per_cycle,1.5
barinas_mre,bench_untunneled_copies_per_cycle,3
barinas_mre,bench_workload_end_ns,1680.74
barinas_mre,bench_workload_start_ns,529.947
barinas_mre,cell_area_um2,23503.6
barinas_mre,core_area_um2,74600.6
barinas_mre,die_area_um2,77787.2
barinas_mre,excepted_endpoints,4
barinas_mre,exceptions,6
barinas_mre,hold_slack_ns,0.012712
barinas_mre,max_delays_ns,0.909
barinas_mre,period_ns,0.909
barinas_mre,power_mw,126.025
barinas_mre,setup_slack_ns,0.039463
barinas_mre,synth_cells,99677
barinas_mre,timed_endpoints,168060
barinas_mre,wire_length_um,1.71593e+06
