name,figure,value
stap,bench_adapt_interval_cycles,4608
stap,bench_adapt_latency_cycles,1008
stap,bench_bist_end_ns,128309
stap,bench_bist_start_ns,381
stap,bench_cycles,58104
stap,bench_latency_cycles,50
stap,bench_latency_spread_cycles,0
stap,bench_sample_period_cycles,48
stap,bench_stream_end_ns,352335
stap,bench_stream_start_ns,237434
stap,cell_area_um2,1.43722e+06
stap,core_area_um2,3.73384e+06
stap,die_area_um2,3.75409e+06
stap,excepted_endpoints,10036
stap,exceptions,16
stap,hold_slack_ns,0.070783
stap,max_delays_ns,67.083
stap,period_ns,6.25
stap,power_mw,61.4079
stap,setup_slack_ns,0.12185
stap,synth_cells,56984
stap,timed_endpoints,99244
stap,wire_length_um,5.07176e+06
stap_eco,bench_adapt_interval_cycles,4608
stap_eco,bench_adapt_latency_cycles,1008
stap_eco,bench_bist_end_ns,142543
stap_eco,bench_bist_start_ns,422
stap_eco,bench_cycles,58927
stap_eco,bench_latency_cycles,50
stap_eco,bench_latency_spread_cycles,0
stap_eco,bench_sample_period_cycles,48
stap_eco,bench_stream_end_ns,392367
stap_eco,bench_stream_start_ns,264709
stap_eco,cell_area_um2,1.45665e+06
stap_eco,core_area_um2,3.77076e+06
stap_eco,die_area_um2,3.79215e+06
stap_eco,excepted_endpoints,34088
stap_eco,exceptions,16
stap_eco,hold_slack_ns,0.044718
stap_eco,max_delays_ns,67.777
stap_eco,period_ns,6.944
stap_eco,power_mw,87.4025
stap_eco,setup_slack_ns,0.169789
stap_eco,synth_cells,60510
stap_eco,timed_endpoints,101958
stap_eco,wire_length_um,5.14006e+06
