name,figure,value
colonsay_had,bench_cycles_per_pixel,160
colonsay_had,bench_latency_cycles,167
colonsay_had,bench_latency_spread_cycles,0
colonsay_had,cell_area_um2,1.98394e+06
colonsay_had,core_area_um2,5.93275e+06
colonsay_had,die_area_um2,6.04193e+06
colonsay_had,excepted_endpoints,78
colonsay_had,exceptions,10
colonsay_had,hold_slack_ns,0.077123
colonsay_had,max_delays_ns,7.142
colonsay_had,period_ns,7.142
colonsay_had,power_mw,114.763
colonsay_had,setup_slack_ns,0.795043
colonsay_had,synth_cells,72353
colonsay_had,timed_endpoints,153814
colonsay_had,wire_length_um,5.36508e+06
