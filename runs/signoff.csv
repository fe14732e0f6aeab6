name,figure,value
wdec,bench_first_row_latency_cycles,14
wdec,bench_weights_per_cycle,96
wdec,bench_weights_per_lane_cycle,2
wdec,cell_area_um2,6701.1
wdec,core_area_um2,129030
wdec,die_area_um2,130754
wdec,excepted_endpoints,372
wdec,exceptions,14
wdec,hold_slack_ns,0.005417
wdec,max_delays_ns,0.68
wdec,period_ns,0.68
wdec,power_mw,355.021
wdec,setup_slack_ns,0.00249
wdec,synth_cells,18309
wdec,timed_endpoints,38786
wdec,wire_length_um,838906
wdec_eco2,bench_first_row_latency_cycles,14
wdec_eco2,bench_weights_per_cycle,96
wdec_eco2,bench_weights_per_lane_cycle,2
wdec_eco2,cell_area_um2,6705.21
wdec_eco2,core_area_um2,129030
wdec_eco2,die_area_um2,130754
wdec_eco2,excepted_endpoints,376
wdec_eco2,exceptions,14
wdec_eco2,hold_slack_ns,0.005417
wdec_eco2,max_delays_ns,0.68
wdec_eco2,period_ns,0.68
wdec_eco2,power_mw,355.322
wdec_eco2,setup_slack_ns,0.002528
wdec_eco2,synth_cells,18341
wdec_eco2,timed_endpoints,38806
wdec_eco2,wire_length_um,840367
wdec_slice,bench_first_row_latency_cycles,14
wdec_slice,bench_weights_per_cycle,96
wdec_slice,bench_weights_per_lane_cycle,2
wdec_slice,cell_area_um2,2849.62
wdec_slice,core_area_um2,12499
wdec_slice,die_area_um2,13017.2
wdec_slice,excepted_endpoints,0
wdec_slice,exceptions,2
wdec_slice,hold_slack_ns,0.005978
wdec_slice,period_ns,0.68
wdec_slice,power_mw,55.5514
wdec_slice,setup_slack_ns,0.022613
wdec_slice,synth_cells,13705
wdec_slice,timed_endpoints,19000
wdec_slice,wire_length_um,132108
wdec_slice_eco1,bench_first_row_latency_cycles,14
wdec_slice_eco1,bench_weights_per_cycle,96
wdec_slice_eco1,bench_weights_per_lane_cycle,2
wdec_slice_eco1,cell_area_um2,2854.98
wdec_slice_eco1,core_area_um2,12499
wdec_slice_eco1,die_area_um2,13017.2
wdec_slice_eco1,excepted_endpoints,0
wdec_slice_eco1,exceptions,2
wdec_slice_eco1,hold_slack_ns,0.005992
wdec_slice_eco1,period_ns,0.68
wdec_slice_eco1,power_mw,55.5659
wdec_slice_eco1,setup_slack_ns,0.02239
wdec_slice_eco1,synth_cells,13687
wdec_slice_eco1,timed_endpoints,19032
wdec_slice_eco1,wire_length_um,132483
