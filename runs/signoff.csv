name,figure,value
lzs_part,bench_bytes_per_kcycle,7997
lzs_part,bench_cycles,12356
lzs_part,bench_peak_busy_engines,8
lzs_part,bench_peak_bytes_per_kcycle,6751
lzs_part,bench_peak_from_ns,25600
lzs_part,bench_peak_history_reads,0
lzs_part,bench_peak_history_writes,1
lzs_part,bench_peak_to_ns,29696
lzs_part,bench_workload_end_ns,98852
lzs_part,bench_workload_start_ns,2614
lzs_part,cell_area_um2,609051
lzs_part,core_area_um2,1.48936e+06
lzs_part,die_area_um2,1.50883e+06
lzs_part,excepted_endpoints,224
lzs_part,exceptions,20
lzs_part,hold_slack_ns,0.044234
lzs_part,max_delays_ns,8
lzs_part,period_ns,8
lzs_part,power_mw,52.2307
lzs_part,setup_slack_ns,0.449853
lzs_part,synth_cells,20260
lzs_part,timed_endpoints,72991
lzs_part,wire_length_um,2.64791e+06
lzs_part-shift,bench_bytes_per_kcycle,7997
lzs_part-shift,bench_cycles,1327
lzs_part-shift,bench_peak_busy_engines,8
lzs_part-shift,bench_peak_bytes_per_kcycle,6751
lzs_part-shift,bench_peak_from_ns,25600
lzs_part-shift,bench_peak_history_reads,0
lzs_part-shift,bench_peak_history_writes,1
lzs_part-shift,bench_peak_to_ns,29696
lzs_part-shift,bench_workload_end_ns,98852
lzs_part-shift,bench_workload_start_ns,2614
lzs_part-shift,cell_area_um2,609051
lzs_part-shift,core_area_um2,1.48936e+06
lzs_part-shift,die_area_um2,1.50883e+06
lzs_part-shift,excepted_endpoints,224
lzs_part-shift,exceptions,20
lzs_part-shift,hold_slack_ns,0.044234
lzs_part-shift,max_delays_ns,8
lzs_part-shift,period_ns,8
lzs_part-shift,power_mw,12.6507
lzs_part-shift,setup_slack_ns,0.449853
lzs_part-shift,synth_cells,20260
lzs_part-shift,timed_endpoints,72991
lzs_part-shift,wire_length_um,2.64791e+06
lzs_top,bench_bytes_per_kcycle,7997
lzs_top,bench_cycles,12356
lzs_top,bench_peak_busy_engines,8
lzs_top,bench_peak_bytes_per_kcycle,6751
lzs_top,bench_peak_from_ns,25600
lzs_top,bench_peak_history_reads,0
lzs_top,bench_peak_history_writes,1
lzs_top,bench_peak_to_ns,29696
lzs_top,bench_workload_end_ns,98852
lzs_top,bench_workload_start_ns,2614
lzs_top,cell_area_um2,877910
lzs_top,core_area_um2,8.51191e+06
lzs_top,die_area_um2,8.56118e+06
lzs_top,excepted_endpoints,2120
lzs_top,exceptions,22
lzs_top,hold_slack_ns,0.093353
lzs_top,max_delays_ns,28
lzs_top,period_ns,8
lzs_top,power_mw,277.087
lzs_top,setup_slack_ns,0.615386
lzs_top,synth_cells,37950
lzs_top,timed_endpoints,84771
lzs_top,wire_length_um,5.7847e+06
lzs_top-shift,bench_bytes_per_kcycle,7997
lzs_top-shift,bench_cycles,1327
lzs_top-shift,bench_peak_busy_engines,8
lzs_top-shift,bench_peak_bytes_per_kcycle,6751
lzs_top-shift,bench_peak_from_ns,25600
lzs_top-shift,bench_peak_history_reads,0
lzs_top-shift,bench_peak_history_writes,1
lzs_top-shift,bench_peak_to_ns,29696
lzs_top-shift,bench_workload_end_ns,98852
lzs_top-shift,bench_workload_start_ns,2614
lzs_top-shift,cell_area_um2,877910
lzs_top-shift,core_area_um2,8.51191e+06
lzs_top-shift,die_area_um2,8.56118e+06
lzs_top-shift,excepted_endpoints,2120
lzs_top-shift,exceptions,22
lzs_top-shift,hold_slack_ns,0.093353
lzs_top-shift,max_delays_ns,28
lzs_top-shift,period_ns,8
lzs_top-shift,power_mw,85.1122
lzs_top-shift,setup_slack_ns,0.615386
lzs_top-shift,synth_cells,37950
lzs_top-shift,timed_endpoints,84771
lzs_top-shift,wire_length_um,5.7847e+06
