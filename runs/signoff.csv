name,figure,value
riom_tpu,bench_load_end_ns,780164
riom_tpu,bench_load_start_ns,337932
riom_tpu,bench_loop_cycles,516
riom_tpu,bench_match_latency_cycles,4
riom_tpu,cell_area_um2,745709
riom_tpu,core_area_um2,3.10948e+06
riom_tpu,die_area_um2,3.1941e+06
riom_tpu,excepted_endpoints,14144
riom_tpu,exceptions,14
riom_tpu,hold_slack_ns,-0.237911
riom_tpu,max_delays_ns,7
riom_tpu,period_ns,7.142
riom_tpu,power_mw,40.2173
riom_tpu,setup_slack_ns,-0.830727
riom_tpu,synth_cells,26082
riom_tpu,timed_endpoints,50806
riom_tpu,wire_length_um,3.69618e+06
