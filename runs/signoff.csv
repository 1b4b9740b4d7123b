name,figure,value
lory_aoa,bench_angle_latency_cycles,906
lory_aoa,bench_unload_cycles,69
lory_aoa,cell_area_um2,663860
lory_aoa,core_area_um2,2.51909e+06
lory_aoa,die_area_um2,2.58922e+06
lory_aoa,excepted_endpoints,337
lory_aoa,exceptions,12
lory_aoa,hold_slack_ns,0.058019
lory_aoa,max_delays_ns,48.554
lory_aoa,period_ns,7.518
lory_aoa,power_mw,29.5338
lory_aoa,setup_slack_ns,0.711997
lory_aoa,synth_cells,35428
lory_aoa,timed_endpoints,29835
lory_aoa,wire_length_um,2.13475e+06
lory_aoa_eco,bench_angle_latency_cycles,906
lory_aoa_eco,bench_unload_cycles,69
lory_aoa_eco,cell_area_um2,666251
lory_aoa_eco,core_area_um2,2.51909e+06
lory_aoa_eco,die_area_um2,2.58922e+06
lory_aoa_eco,excepted_endpoints,337
lory_aoa_eco,exceptions,12
lory_aoa_eco,hold_slack_ns,0.058183
lory_aoa_eco,max_delays_ns,48.554
lory_aoa_eco,period_ns,7.518
lory_aoa_eco,power_mw,29.725
lory_aoa_eco,setup_slack_ns,0.713061
lory_aoa_eco,synth_cells,35623
lory_aoa_eco,timed_endpoints,29979
lory_aoa_eco,wire_length_um,2.15407e+06
