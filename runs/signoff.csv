name,figure,value
chan_cal,bench_cycles,39826
chan_cal,bench_latency_cycles,7
chan_cal,bench_monitor_ratio,0.0742
chan_cal,bench_steady_end_ns,268753
chan_cal,bench_steady_start_ns,8337
chan_cal,bench_word_residual_ratio,0.6672
chan_cal,bench_words_per_cycle,1
chan_cal,cell_area_um2,327802
chan_cal,core_area_um2,1.07675e+06
chan_cal,die_area_um2,1.09362e+06
chan_cal,excepted_endpoints,5338
chan_cal,exceptions,10
chan_cal,hold_slack_ns,0.129684
chan_cal,max_delays_ns,20
chan_cal,period_ns,8.138
chan_cal,power_mw,46.9509
chan_cal,setup_slack_ns,0.139846
chan_cal,synth_cells,14367
chan_cal,timed_endpoints,16130
chan_cal,wire_length_um,845958
