name,figure,value
colonsay_had,bench_cycles_per_pixel,160
colonsay_had,bench_latency_cycles,167
colonsay_had,bench_latency_spread_cycles,0
colonsay_had,cell_area_um2,1.70054e+06
colonsay_had,core_area_um2,5.3621e+06
colonsay_had,die_area_um2,5.46592e+06
colonsay_had,excepted_endpoints,78
colonsay_had,exceptions,10
colonsay_had,hold_slack_ns,0.076526
colonsay_had,max_delays_ns,7.142
colonsay_had,period_ns,7.142
colonsay_had,power_mw,97.1921
colonsay_had,setup_slack_ns,0.391041
colonsay_had,synth_cells,73482
colonsay_had,timed_endpoints,118806
colonsay_had,wire_length_um,5.51095e+06
