name,figure,value
lzs_part,bench_bytes_per_kcycle,7997
lzs_part,bench_cycles,12356
lzs_part,bench_workload_end_ns,98852
lzs_part,bench_workload_start_ns,2614
lzs_part,cell_area_um2,609000
lzs_part,core_area_um2,1.48936e+06
lzs_part,die_area_um2,1.50883e+06
lzs_part,excepted_endpoints,264
lzs_part,exceptions,21
lzs_part,hold_slack_ns,0.032545
lzs_part,max_delays_ns,8
lzs_part,period_ns,8
lzs_part,power_mw,48.1701
lzs_part,setup_slack_ns,0.496255
lzs_part,synth_cells,20335
lzs_part,timed_endpoints,66540
lzs_part,wire_length_um,2.68572e+06
