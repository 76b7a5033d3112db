name,figure,value
congaree_ice,bench_beat_rate_pct,100
congaree_ice,bench_cycles,11540
congaree_ice,bench_verdict_latency_cycles,6
congaree_ice,cell_area_um2,1.76997e+06
congaree_ice,core_area_um2,6.69405e+06
congaree_ice,die_area_um2,6.94135e+06
congaree_ice,excepted_endpoints,376
congaree_ice,exceptions,17
congaree_ice,hold_slack_ns,0.011533
congaree_ice,max_delays_ns,18.333
congaree_ice,period_ns,8.333
congaree_ice,power_mw,120.733
congaree_ice,setup_slack_ns,0.285982
congaree_ice,synth_cells,177408
congaree_ice,timed_endpoints,70745
congaree_ice,wire_length_um,9.43112e+06
