name,figure,value
riom_tpu,bench_load_end_ns,776704
riom_tpu,bench_load_start_ns,335211
riom_tpu,bench_loop_cycles,515
riom_tpu,bench_match_latency_cycles,4
riom_tpu,cell_area_um2,751365
riom_tpu,core_area_um2,3.0583e+06
riom_tpu,die_area_um2,3.14223e+06
riom_tpu,excepted_endpoints,14406
riom_tpu,exceptions,14
riom_tpu,hold_slack_ns,0.039016
riom_tpu,max_delays_ns,7
riom_tpu,period_ns,7.142
riom_tpu,power_mw,32.0318
riom_tpu,setup_slack_ns,0.025739
riom_tpu,synth_cells,26067
riom_tpu,timed_endpoints,51033
riom_tpu,wire_length_um,3.51392e+06
