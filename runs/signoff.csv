name,figure,value
roubaix_tia,bench_drift_ppm,5680
roubaix_tia,bench_edges_per_kcycle,1000
roubaix_tia,bench_lag_ns,257.3
roubaix_tia,cell_area_um2,1.10182e+06
roubaix_tia,core_area_um2,8.12483e+06
roubaix_tia,die_area_um2,1.28373e+07
roubaix_tia,excepted_endpoints,179
roubaix_tia,exceptions,25
roubaix_tia,hold_slack_ns,0.070164
roubaix_tia,max_delays_ns,7
roubaix_tia,period_ns,7.272
roubaix_tia,power_mw,187.563
roubaix_tia,setup_slack_ns,0.044616
roubaix_tia,synth_cells,47839
roubaix_tia,timed_endpoints,41320
roubaix_tia,wire_length_um,4.0842e+06
tia_group,bench_drift_ppm,5680
tia_group,bench_edges_per_kcycle,1000
tia_group,bench_lag_ns,257.3
tia_group,cell_area_um2,488585
tia_group,core_area_um2,1.41161e+06
tia_group,die_area_um2,1.46099e+06
tia_group,excepted_endpoints,282
tia_group,exceptions,27
tia_group,hold_slack_ns,0.058776
tia_group,max_delays_ns,10
tia_group,period_ns,7.272
tia_group,power_mw,22.3757
tia_group,setup_slack_ns,0.125121
tia_group,synth_cells,30866
tia_group,timed_endpoints,14380
tia_group,wire_length_um,1.65049e+06
