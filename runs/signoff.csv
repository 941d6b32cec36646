name,figure,value
sie,bench_partition_beats_per_kcycle,1000
sie,bench_partition_window_end_ns,1202
sie,bench_partition_window_start_ns,237
sie,bench_result_latency_max_cycles,9
sie,bench_set_keys_per_kcycle,1984
sie,bench_set_window_end_ns,3766
sie,bench_set_window_start_ns,3633
sie,cell_area_um2,11261.4
sie,core_area_um2,23773.1
sie,die_area_um2,25515.5
sie,excepted_endpoints,380
sie,exceptions,16
sie,hold_slack_ns,0.008982
sie,max_delays_ns,12.943
sie,period_ns,0.943
sie,power_mw,82.293
sie,setup_slack_ns,0.120214
sie,synth_cells,62085
sie,timed_endpoints,66864
sie,wire_length_um,504215
