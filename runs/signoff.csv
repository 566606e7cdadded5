name,figure,value
sugarbird_axe,bench_cycles,3000
sugarbird_axe,bench_hit_rate_pct,100
sugarbird_axe,bench_latency_cycles,8
sugarbird_axe,cell_area_um2,9216.88
sugarbird_axe,core_area_um2,42522.3
sugarbird_axe,die_area_um2,42522.3
sugarbird_axe,excepted_endpoints,5192
sugarbird_axe,exceptions,20
sugarbird_axe,hold_slack_ns,0.012631
sugarbird_axe,max_delays_ns,1
sugarbird_axe,period_ns,1
sugarbird_axe,power_mw,61.8566
sugarbird_axe,setup_slack_ns,0.061371
sugarbird_axe,synth_cells,53049
sugarbird_axe,timed_endpoints,91576
sugarbird_axe,wire_length_um,792756
