name,figure,value
wdec,bench_first_row_latency_cycles,14
wdec,bench_weights_per_cycle,96
wdec,bench_weights_per_lane_cycle,2
wdec,cell_area_um2,6812.29
wdec,core_area_um2,120389
wdec,die_area_um2,122055
wdec,excepted_endpoints,372
wdec,exceptions,14
wdec,hold_slack_ns,0.004867
wdec,max_delays_ns,0.68
wdec,period_ns,0.68
wdec,power_mw,355.935
wdec,setup_slack_ns,0.012682
wdec,synth_cells,18329
wdec,timed_endpoints,38738
wdec,wire_length_um,869098
wdec_eco2,bench_first_row_latency_cycles,14
wdec_eco2,bench_weights_per_cycle,96
wdec_eco2,bench_weights_per_lane_cycle,2
wdec_eco2,cell_area_um2,6815.54
wdec_eco2,core_area_um2,120389
wdec_eco2,die_area_um2,122055
wdec_eco2,excepted_endpoints,376
wdec_eco2,exceptions,14
wdec_eco2,hold_slack_ns,0.004879
wdec_eco2,max_delays_ns,0.68
wdec_eco2,period_ns,0.68
wdec_eco2,power_mw,356.287
wdec_eco2,setup_slack_ns,0.002969
wdec_eco2,synth_cells,18331
wdec_eco2,timed_endpoints,38758
wdec_eco2,wire_length_um,870047
wdec_slice,bench_first_row_latency_cycles,14
wdec_slice,bench_weights_per_cycle,96
wdec_slice,bench_weights_per_lane_cycle,2
wdec_slice,cell_area_um2,2844.12
wdec_slice,core_area_um2,11295.7
wdec_slice,die_area_um2,11788.6
wdec_slice,excepted_endpoints,0
wdec_slice,exceptions,2
wdec_slice,hold_slack_ns,0.006273
wdec_slice,period_ns,0.68
wdec_slice,power_mw,55.4683
wdec_slice,setup_slack_ns,0.016313
wdec_slice,synth_cells,13705
wdec_slice,timed_endpoints,19000
wdec_slice,wire_length_um,128095
wdec_slice_eco1,bench_first_row_latency_cycles,14
wdec_slice_eco1,bench_weights_per_cycle,96
wdec_slice_eco1,bench_weights_per_lane_cycle,2
wdec_slice_eco1,cell_area_um2,2849.03
wdec_slice_eco1,core_area_um2,11295.7
wdec_slice_eco1,die_area_um2,11788.6
wdec_slice_eco1,excepted_endpoints,0
wdec_slice_eco1,exceptions,2
wdec_slice_eco1,hold_slack_ns,0.006271
wdec_slice_eco1,period_ns,0.68
wdec_slice_eco1,power_mw,55.4822
wdec_slice_eco1,setup_slack_ns,0.01836
wdec_slice_eco1,synth_cells,13687
wdec_slice_eco1,timed_endpoints,19032
wdec_slice_eco1,wire_length_um,128490
