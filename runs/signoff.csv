name,figure,value
sie,bench_partition_beats_per_kcycle,1000
sie,bench_partition_window_end_ns,1077
sie,bench_partition_window_start_ns,224
sie,bench_result_latency_max_cycles,9
sie,bench_set_keys_per_kcycle,1984
sie,bench_set_window_end_ns,3396
sie,bench_set_window_start_ns,3278
sie,cell_area_um2,11440.5
sie,core_area_um2,22593.3
sie,die_area_um2,24383.1
sie,excepted_endpoints,382
sie,exceptions,18
sie,hold_slack_ns,0.008518
sie,max_delays_ns,13.333
sie,period_ns,0.833
sie,power_mw,75.4725
sie,setup_slack_ns,0.032809
sie,synth_cells,50038
sie,timed_endpoints,71738
sie,wire_length_um,589030
sie_clear,bench_partition_beats_per_kcycle,1000
sie_clear,bench_partition_window_end_ns,1202
sie_clear,bench_partition_window_start_ns,237
sie_clear,bench_result_latency_max_cycles,9
sie_clear,bench_set_keys_per_kcycle,1984
sie_clear,bench_set_window_end_ns,3766
sie_clear,bench_set_window_start_ns,3633
sie_clear,cell_area_um2,11393.1
sie_clear,core_area_um2,23680.1
sie_clear,die_area_um2,25515.8
sie_clear,excepted_endpoints,380
sie_clear,exceptions,16
sie_clear,hold_slack_ns,0.009203
sie_clear,max_delays_ns,12.943
sie_clear,period_ns,0.943
sie_clear,power_mw,83.6081
sie_clear,setup_slack_ns,0.086761
sie_clear,synth_cells,62174
sie_clear,timed_endpoints,66866
sie_clear,wire_length_um,511222
sie_done,bench_partition_beats_per_kcycle,1000
sie_done,bench_partition_window_end_ns,1077
sie_done,bench_partition_window_start_ns,224
sie_done,bench_result_latency_max_cycles,9
sie_done,bench_set_keys_per_kcycle,1984
sie_done,bench_set_window_end_ns,3396
sie_done,bench_set_window_start_ns,3278
sie_done,cell_area_um2,10217.2
sie_done,core_area_um2,21019.6
sie_done,die_area_um2,22748.4
sie_done,excepted_endpoints,382
sie_done,exceptions,18
sie_done,hold_slack_ns,0.008504
sie_done,max_delays_ns,13.333
sie_done,period_ns,0.833
sie_done,power_mw,73.7503
sie_done,setup_slack_ns,0.020103
sie_done,synth_cells,42965
sie_done,timed_endpoints,68806
sie_done,wire_length_um,457900
