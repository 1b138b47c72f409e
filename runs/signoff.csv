name,figure,value
colonsay_had,bench_cycles_per_pixel,160
colonsay_had,bench_latency_cycles,167
colonsay_had,bench_latency_spread_cycles,0
colonsay_had,cell_area_um2,1.97925e+06
colonsay_had,core_area_um2,6.24587e+06
colonsay_had,die_area_um2,6.35783e+06
colonsay_had,excepted_endpoints,78
colonsay_had,exceptions,9
colonsay_had,hold_slack_ns,0.036694
colonsay_had,max_delays_ns,7.142
colonsay_had,period_ns,7.142
colonsay_had,power_mw,114.966
colonsay_had,setup_slack_ns,0.874447
colonsay_had,synth_cells,72353
colonsay_had,timed_endpoints,90733
colonsay_had,wire_length_um,5.35139e+06
