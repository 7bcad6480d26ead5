name,figure,value
batur_cal,bench_constant_power_ratio,0.2141
batur_cal,bench_constant_sine_error_ratio,1.2478
batur_cal,bench_cycles,39826
batur_cal,bench_latency_cycles,7
batur_cal,bench_monitor_ratio,0.0763
batur_cal,bench_steady_end_ns,268875
batur_cal,bench_steady_start_ns,8459
batur_cal,bench_word_residual_ratio,0.7926
batur_cal,bench_words_per_cycle,1
batur_cal,cell_area_um2,271224
batur_cal,core_area_um2,5.2859e+06
batur_cal,die_area_um2,5.31422e+06
batur_cal,excepted_endpoints,4282
batur_cal,exceptions,17
batur_cal,hold_slack_ns,0.112905
batur_cal,max_delays_ns,28
batur_cal,period_ns,8.138
batur_cal,power_mw,218.333
batur_cal,setup_slack_ns,0.431021
batur_cal,synth_cells,12035
batur_cal,timed_endpoints,13193
batur_cal,wire_length_um,997020
chan_cal,bench_constant_power_ratio,0.2141
chan_cal,bench_constant_sine_error_ratio,1.2478
chan_cal,bench_cycles,39826
chan_cal,bench_latency_cycles,7
chan_cal,bench_monitor_ratio,0.0763
chan_cal,bench_steady_end_ns,268875
chan_cal,bench_steady_start_ns,8459
chan_cal,bench_word_residual_ratio,0.7926
chan_cal,bench_words_per_cycle,1
chan_cal,cell_area_um2,356038
chan_cal,core_area_um2,1.07675e+06
chan_cal,die_area_um2,1.09362e+06
chan_cal,excepted_endpoints,5756
chan_cal,exceptions,10
chan_cal,hold_slack_ns,0.14714
chan_cal,max_delays_ns,20
chan_cal,period_ns,8.138
chan_cal,power_mw,49.9596
chan_cal,setup_slack_ns,0.345692
chan_cal,synth_cells,15122
chan_cal,timed_endpoints,17393
chan_cal,wire_length_um,870542
