name,figure,value
barinas_mre,bench_alternate_copies_per_cycle,3
barinas_mre,bench_backlog_headers,256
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
barinas_mre,bench_copies_lost_to_reset,4695
barinas_mre,bench_cycles,2025
barinas_mre,bench_first_copy_latency_cycles,10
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
barinas_mre,bench_workload_end_ns,1678.92
barinas_mre,bench_workload_start_ns,528.129
barinas_mre,cell_area_um2,22201.8
barinas_mre,core_area_um2,74600.6
barinas_mre,die_area_um2,77787.2
barinas_mre,hold_slack_ns,0.001658
barinas_mre,period_ns,0.909
barinas_mre,power_mw,127.01
barinas_mre,setup_slack_ns,0.024707
barinas_mre,synth_cells,88426
