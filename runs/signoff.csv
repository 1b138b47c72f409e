name,figure,value
colonsay_had,bench_cycles_per_pixel,160
colonsay_had,bench_latency_cycles,167
colonsay_had,bench_latency_spread_cycles,0
colonsay_had,cell_area_um2,1.75392e+06
colonsay_had,core_area_um2,5.43652e+06
colonsay_had,die_area_um2,5.54101e+06
colonsay_had,excepted_endpoints,150
colonsay_had,exceptions,10
colonsay_had,hold_slack_ns,0.083647
colonsay_had,max_delays_ns,7.142
colonsay_had,period_ns,7.142
colonsay_had,power_mw,98.1481
colonsay_had,setup_slack_ns,1.13943
colonsay_had,synth_cells,74451
colonsay_had,timed_endpoints,119595
colonsay_had,wire_length_um,5.66058e+06
colonsay_had_160,bench_cycles_per_pixel,160
colonsay_had_160,bench_latency_cycles,167
colonsay_had_160,bench_latency_spread_cycles,0
colonsay_had_160,cell_area_um2,1.75392e+06
colonsay_had_160,core_area_um2,5.43652e+06
colonsay_had_160,die_area_um2,5.54101e+06
colonsay_had_160,excepted_endpoints,150
colonsay_had_160,exceptions,10
colonsay_had_160,hold_slack_ns,0.083647
colonsay_had_160,max_delays_ns,6.25
colonsay_had_160,period_ns,6.25
colonsay_had_160,power_mw,112.223
colonsay_had_160,setup_slack_ns,0.247432
colonsay_had_160,synth_cells,74451
colonsay_had_160,timed_endpoints,119595
colonsay_had_160,wire_length_um,5.66058e+06
colonsay_had_eco,bench_cycles_per_pixel,160
colonsay_had_eco,bench_latency_cycles,167
colonsay_had_eco,bench_latency_spread_cycles,0
colonsay_had_eco,cell_area_um2,1.75081e+06
colonsay_had_eco,core_area_um2,5.43387e+06
colonsay_had_eco,die_area_um2,5.53832e+06
colonsay_had_eco,excepted_endpoints,140
colonsay_had_eco,exceptions,10
colonsay_had_eco,hold_slack_ns,0.081512
colonsay_had_eco,max_delays_ns,7.142
colonsay_had_eco,period_ns,7.142
colonsay_had_eco,power_mw,99.3758
colonsay_had_eco,setup_slack_ns,1.25157
colonsay_had_eco,synth_cells,74451
colonsay_had_eco,timed_endpoints,119581
colonsay_had_eco,wire_length_um,5.56848e+06
colonsay_had_eco_160,bench_cycles_per_pixel,160
colonsay_had_eco_160,bench_latency_cycles,167
colonsay_had_eco_160,bench_latency_spread_cycles,0
colonsay_had_eco_160,cell_area_um2,1.75081e+06
colonsay_had_eco_160,core_area_um2,5.43387e+06
colonsay_had_eco_160,die_area_um2,5.53832e+06
colonsay_had_eco_160,excepted_endpoints,140
colonsay_had_eco_160,exceptions,10
colonsay_had_eco_160,hold_slack_ns,0.081512
colonsay_had_eco_160,max_delays_ns,6.25
colonsay_had_eco_160,period_ns,6.25
colonsay_had_eco_160,power_mw,113.624
colonsay_had_eco_160,setup_slack_ns,0.359567
colonsay_had_eco_160,synth_cells,74451
colonsay_had_eco_160,timed_endpoints,119581
colonsay_had_eco_160,wire_length_um,5.56848e+06
