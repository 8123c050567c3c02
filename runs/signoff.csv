name,figure,value
abacot_smt,bench_idle_end_ns,4044.5
abacot_smt,bench_idle_start_ns,1044.5
abacot_smt,bench_merge_in_per_cycle,0.9912
abacot_smt,bench_sorter_in_per_cycle,1
abacot_smt,bench_sorter_out_per_cycle,0.7413
abacot_smt,bench_workload_end_ns,23545.7
abacot_smt,bench_workload_start_ns,318.2
abacot_smt,cell_area_um2,20776.5
abacot_smt,core_area_um2,36044.6
abacot_smt,die_area_um2,37727.9
abacot_smt,excepted_endpoints,266
abacot_smt,exceptions,13
abacot_smt,hold_slack_ns,0.002504
abacot_smt,max_delays_ns,1
abacot_smt,period_ns,1.25
abacot_smt,power_mw,91.4045
abacot_smt,setup_slack_ns,0.048575
abacot_smt,synth_cells,111247
abacot_smt,timed_endpoints,138679
abacot_smt,wire_length_um,846263
