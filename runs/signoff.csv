name,figure,value
stap,bench_adapt_interval_cycles,4608
stap,bench_adapt_latency_cycles,1008
stap,bench_bist_end_ns,142480
stap,bench_bist_start_ns,360
stap,bench_cycles,58918
stap,bench_latency_cycles,50
stap,bench_latency_spread_cycles,0
stap,bench_sample_period_cycles,48
stap,bench_stream_end_ns,392305
stap,bench_stream_start_ns,264646
stap,cell_area_um2,1.41423e+06
stap,core_area_um2,3.73914e+06
stap,die_area_um2,3.76358e+06
stap,excepted_endpoints,34122
stap,exceptions,16
stap,hold_slack_ns,0.048386
stap,max_delays_ns,67.777
stap,period_ns,6.944
stap,power_mw,85.3968
stap,setup_slack_ns,0.231537
stap,synth_cells,58229
stap,timed_endpoints,101947
stap,wire_length_um,4.88797e+06
