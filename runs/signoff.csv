name,figure,value
congaree_ice,bench_beat_rate_pct,100
congaree_ice,bench_cycles,11540
congaree_ice,bench_verdict_latency_cycles,6
congaree_ice,cell_area_um2,1.90156e+06
congaree_ice,core_area_um2,6.69405e+06
congaree_ice,die_area_um2,6.94135e+06
congaree_ice,excepted_endpoints,372
congaree_ice,exceptions,17
congaree_ice,hold_slack_ns,0.020062
congaree_ice,max_delays_ns,18.333
congaree_ice,period_ns,8.333
congaree_ice,power_mw,125.262
congaree_ice,setup_slack_ns,0.184371
congaree_ice,synth_cells,190397
congaree_ice,timed_endpoints,72998
congaree_ice,wire_length_um,9.84072e+06
