name,figure,value
congaree_ice,bench_beat_rate_pct,100
congaree_ice,bench_cycles,11540
congaree_ice,bench_verdict_latency_cycles,6
congaree_ice,cell_area_um2,1.75384e+06
congaree_ice,core_area_um2,5.84208e+06
congaree_ice,die_area_um2,6.07342e+06
congaree_ice,excepted_endpoints,376
congaree_ice,exceptions,17
congaree_ice,hold_slack_ns,-1.40683
congaree_ice,max_delays_ns,18.333
congaree_ice,period_ns,8.333
congaree_ice,setup_slack_ns,-7.91251
congaree_ice,synth_cells,168997
congaree_ice,timed_endpoints,69581
congaree_ice,wire_length_um,1.05129e+07
