name,figure,value
sugarbird_axe,bench_cycles,3000
sugarbird_axe,bench_hit_rate_pct,100
sugarbird_axe,bench_latency_cycles,8
sugarbird_axe,cell_area_um2,9416.38
sugarbird_axe,core_area_um2,42066.3
sugarbird_axe,die_area_um2,42522.3
sugarbird_axe,excepted_endpoints,5288
sugarbird_axe,exceptions,22
sugarbird_axe,hold_slack_ns,0.015969
sugarbird_axe,max_delays_ns,1
sugarbird_axe,period_ns,1
sugarbird_axe,power_mw,81.8245
sugarbird_axe,setup_slack_ns,0.061036
sugarbird_axe,synth_cells,53362
sugarbird_axe,timed_endpoints,91640
sugarbird_axe,wire_length_um,794448
sugarbird_axe_s6,bench_cycles,3000
sugarbird_axe_s6,bench_hit_rate_pct,100
sugarbird_axe_s6,bench_latency_cycles,8
sugarbird_axe_s6,cell_area_um2,10510.2
sugarbird_axe_s6,core_area_um2,44178.4
sugarbird_axe_s6,die_area_um2,44648.4
sugarbird_axe_s6,excepted_endpoints,5152
sugarbird_axe_s6,exceptions,22
sugarbird_axe_s6,hold_slack_ns,0.01398
sugarbird_axe_s6,max_delays_ns,1
sugarbird_axe_s6,period_ns,1
sugarbird_axe_s6,power_mw,88.8639
sugarbird_axe_s6,setup_slack_ns,0.062241
sugarbird_axe_s6,synth_cells,59231
sugarbird_axe_s6,timed_endpoints,97768
sugarbird_axe_s6,wire_length_um,901457
sugarbird_axe_s6_eco1,bench_cycles,3000
sugarbird_axe_s6_eco1,bench_hit_rate_pct,100
sugarbird_axe_s6_eco1,bench_latency_cycles,8
sugarbird_axe_s6_eco1,cell_area_um2,10366.9
sugarbird_axe_s6_eco1,core_area_um2,44178.4
sugarbird_axe_s6_eco1,die_area_um2,44648.4
sugarbird_axe_s6_eco1,excepted_endpoints,5112
sugarbird_axe_s6_eco1,exceptions,22
sugarbird_axe_s6_eco1,hold_slack_ns,0.012486
sugarbird_axe_s6_eco1,max_delays_ns,1
sugarbird_axe_s6_eco1,period_ns,1
sugarbird_axe_s6_eco1,power_mw,88.8929
sugarbird_axe_s6_eco1,setup_slack_ns,0.065567
sugarbird_axe_s6_eco1,synth_cells,59482
sugarbird_axe_s6_eco1,timed_endpoints,97776
sugarbird_axe_s6_eco1,wire_length_um,913913
sugarbird_axe_s6_g1100,bench_cycles,3000
sugarbird_axe_s6_g1100,bench_hit_rate_pct,100
sugarbird_axe_s6_g1100,bench_latency_cycles,8
sugarbird_axe_s6_g1100,cell_area_um2,10368.3
sugarbird_axe_s6_g1100,core_area_um2,44178.4
sugarbird_axe_s6_g1100,die_area_um2,44648.4
sugarbird_axe_s6_g1100,excepted_endpoints,5136
sugarbird_axe_s6_g1100,exceptions,22
sugarbird_axe_s6_g1100,hold_slack_ns,0.015991
sugarbird_axe_s6_g1100,max_delays_ns,0.909
sugarbird_axe_s6_g1100,period_ns,0.909
sugarbird_axe_s6_g1100,power_mw,97.2419
sugarbird_axe_s6_g1100,setup_slack_ns,0.059987
sugarbird_axe_s6_g1100,synth_cells,61524
sugarbird_axe_s6_g1100,timed_endpoints,97776
sugarbird_axe_s6_g1100,wire_length_um,907402
