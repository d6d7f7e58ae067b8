name,figure,value
riom_tpu,bench_load_end_ns,780164
riom_tpu,bench_load_start_ns,337932
riom_tpu,bench_loop_cycles,516
riom_tpu,bench_match_latency_cycles,4
riom_tpu,cell_area_um2,711753
riom_tpu,core_area_um2,2.97721e+06
riom_tpu,die_area_um2,3.06004e+06
riom_tpu,excepted_endpoints,14214
riom_tpu,exceptions,14
riom_tpu,hold_slack_ns,0.05001
riom_tpu,max_delays_ns,7
riom_tpu,period_ns,7.142
riom_tpu,power_mw,31.3025
riom_tpu,setup_slack_ns,0.046037
riom_tpu,synth_cells,26038
riom_tpu,timed_endpoints,50995
riom_tpu,wire_length_um,3.37732e+06
