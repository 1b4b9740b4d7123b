name,figure,value
lory_aoa,bench_angle_latency_cycles,906
lory_aoa,bench_unload_cycles,69
lory_aoa,cell_area_um2,691410
lory_aoa,core_area_um2,2.51909e+06
lory_aoa,die_area_um2,2.58922e+06
lory_aoa,excepted_endpoints,15826
lory_aoa,exceptions,12
lory_aoa,hold_slack_ns,0.046558
lory_aoa,max_delays_ns,48.554
lory_aoa,period_ns,7.518
lory_aoa,power_mw,20.6117
lory_aoa,setup_slack_ns,1.06365
lory_aoa,synth_cells,35878
lory_aoa,timed_endpoints,35578
lory_aoa,wire_length_um,2.24202e+06
lory_aoa_150,bench_angle_latency_cycles,906
lory_aoa_150,bench_unload_cycles,71
lory_aoa_150,cell_area_um2,691410
lory_aoa_150,core_area_um2,2.51909e+06
lory_aoa_150,die_area_um2,2.58922e+06
lory_aoa_150,excepted_endpoints,15826
lory_aoa_150,exceptions,12
lory_aoa_150,hold_slack_ns,0.046558
lory_aoa_150,max_delays_ns,46.001
lory_aoa_150,period_ns,6.667
lory_aoa_150,power_mw,23.0001
lory_aoa_150,setup_slack_ns,0.212655
lory_aoa_150,synth_cells,35878
lory_aoa_150,timed_endpoints,35578
lory_aoa_150,wire_length_um,2.24202e+06
lory_aoa_cir512,bench_angle_latency_cycles,906
lory_aoa_cir512,bench_unload_cycles,69
lory_aoa_cir512,cell_area_um2,661064
lory_aoa_cir512,core_area_um2,2.35551e+06
lory_aoa_cir512,die_area_um2,2.42336e+06
lory_aoa_cir512,excepted_endpoints,15124
lory_aoa_cir512,exceptions,12
lory_aoa_cir512,hold_slack_ns,0.073535
lory_aoa_cir512,max_delays_ns,48.554
lory_aoa_cir512,period_ns,7.518
lory_aoa_cir512,power_mw,20.0806
lory_aoa_cir512,setup_slack_ns,1.3495
lory_aoa_cir512,synth_cells,35163
lory_aoa_cir512,timed_endpoints,34162
lory_aoa_cir512,wire_length_um,1.97675e+06
lory_aoa_cir512_150,bench_angle_latency_cycles,906
lory_aoa_cir512_150,bench_unload_cycles,71
lory_aoa_cir512_150,cell_area_um2,661064
lory_aoa_cir512_150,core_area_um2,2.35551e+06
lory_aoa_cir512_150,die_area_um2,2.42336e+06
lory_aoa_cir512_150,excepted_endpoints,15124
lory_aoa_cir512_150,exceptions,12
lory_aoa_cir512_150,hold_slack_ns,0.073535
lory_aoa_cir512_150,max_delays_ns,46.001
lory_aoa_cir512_150,period_ns,6.667
lory_aoa_cir512_150,power_mw,22.4006
lory_aoa_cir512_150,setup_slack_ns,0.498496
lory_aoa_cir512_150,synth_cells,35163
lory_aoa_cir512_150,timed_endpoints,34162
lory_aoa_cir512_150,wire_length_um,1.97675e+06
lory_aoa_eco,bench_angle_latency_cycles,906
lory_aoa_eco,bench_unload_cycles,69
lory_aoa_eco,cell_area_um2,675465
lory_aoa_eco,core_area_um2,2.51909e+06
lory_aoa_eco,die_area_um2,2.58922e+06
lory_aoa_eco,excepted_endpoints,337
lory_aoa_eco,exceptions,12
lory_aoa_eco,hold_slack_ns,0.061635
lory_aoa_eco,max_delays_ns,48.554
lory_aoa_eco,period_ns,7.518
lory_aoa_eco,power_mw,20.5787
lory_aoa_eco,setup_slack_ns,0.485235
lory_aoa_eco,synth_cells,35677
lory_aoa_eco,timed_endpoints,30109
lory_aoa_eco,wire_length_um,2.19409e+06
lory_aoa_nw,bench_angle_latency_cycles,906
lory_aoa_nw,bench_unload_cycles,69
lory_aoa_nw,cell_area_um2,690798
lory_aoa_nw,core_area_um2,2.51909e+06
lory_aoa_nw,die_area_um2,2.58922e+06
lory_aoa_nw,excepted_endpoints,15826
lory_aoa_nw,exceptions,12
lory_aoa_nw,hold_slack_ns,0.032198
lory_aoa_nw,max_delays_ns,48.554
lory_aoa_nw,period_ns,7.518
lory_aoa_nw,power_mw,20.6586
lory_aoa_nw,setup_slack_ns,1.37328
lory_aoa_nw,synth_cells,35878
lory_aoa_nw,timed_endpoints,35578
lory_aoa_nw,wire_length_um,2.2041e+06
lory_aoa_nw_150,bench_angle_latency_cycles,906
lory_aoa_nw_150,bench_unload_cycles,71
lory_aoa_nw_150,cell_area_um2,690798
lory_aoa_nw_150,core_area_um2,2.51909e+06
lory_aoa_nw_150,die_area_um2,2.58922e+06
lory_aoa_nw_150,excepted_endpoints,15826
lory_aoa_nw_150,exceptions,12
lory_aoa_nw_150,hold_slack_ns,0.032198
lory_aoa_nw_150,max_delays_ns,46.001
lory_aoa_nw_150,period_ns,6.667
lory_aoa_nw_150,power_mw,23.0594
lory_aoa_nw_150,setup_slack_ns,0.522278
lory_aoa_nw_150,synth_cells,35878
lory_aoa_nw_150,timed_endpoints,35578
lory_aoa_nw_150,wire_length_um,2.2041e+06
