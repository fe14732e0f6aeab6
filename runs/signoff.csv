name,figure,value
wdec_slice,bench_first_row_latency_cycles,14
wdec_slice,bench_weights_per_cycle,96
wdec_slice,bench_weights_per_lane_cycle,2
wdec_slice,cell_area_um2,3101.44
wdec_slice,core_area_um2,7948.78
wdec_slice,die_area_um2,14888
wdec_slice,excepted_endpoints,0
wdec_slice,exceptions,2
wdec_slice,hold_slack_ns,0.005876
wdec_slice,period_ns,0.68
wdec_slice,power_mw,59.6897
wdec_slice,setup_slack_ns,0.014368
wdec_slice,synth_cells,13648
wdec_slice,timed_endpoints,19000
wdec_slice,wire_length_um,135772
