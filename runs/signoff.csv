name,figure,value
adm_pipe,bench_bank_stress_milli,425
adm_pipe,bench_desc_ready_low_cycles,1121
adm_pipe,bench_peak_end_ns,1091
adm_pipe,bench_peak_start_ns,841
adm_pipe,bench_permutation_milli,1000
adm_pipe,bench_permutation_with_writes_milli,1000
adm_pipe,bench_pool_overrun_units,2672
adm_pipe,bench_release_ready_low_cycles,611
adm_pipe,bench_single_class_milli,1000
adm_pipe,bench_three_to_one_burst_milli,1000
adm_pipe,bench_three_to_one_milli,1000
adm_pipe,bench_throughput_milli,1000
adm_pipe,bench_uniform_milli,1000
adm_pipe,cell_area_um2,6589.71
adm_pipe,core_area_um2,13778.4
adm_pipe,die_area_um2,13778.4
adm_pipe,excepted_endpoints,0
adm_pipe,exceptions,3
adm_pipe,hold_slack_ns,0.000156
adm_pipe,period_ns,1.25
adm_pipe,power_mw,47.2666
adm_pipe,setup_slack_ns,0.001536
adm_pipe,synth_cells,35886
adm_pipe,timed_endpoints,57791
adm_pipe,wire_length_um,299157
adm_top,bench_bank_stress_milli,425
adm_top,bench_desc_ready_low_cycles,1121
adm_top,bench_peak_end_ns,1091
adm_top,bench_peak_start_ns,841
adm_top,bench_permutation_milli,1000
adm_top,bench_permutation_with_writes_milli,1000
adm_top,bench_pool_overrun_units,2672
adm_top,bench_release_ready_low_cycles,611
adm_top,bench_single_class_milli,1000
adm_top,bench_three_to_one_burst_milli,1000
adm_top,bench_three_to_one_milli,1000
adm_top,bench_throughput_milli,1000
adm_top,bench_uniform_milli,1000
adm_top,cell_area_um2,7501.75
adm_top,core_area_um2,139633
adm_top,die_area_um2,139633
adm_top,excepted_endpoints,1288
adm_top,exceptions,4
adm_top,hold_slack_ns,0.003806
adm_top,period_ns,1.25
adm_top,power_mw,391.901
adm_top,setup_slack_ns,0.016092
adm_top,synth_cells,41672
adm_top,timed_endpoints,45437
adm_top,wire_length_um,1.74256e+06
