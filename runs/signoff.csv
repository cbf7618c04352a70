name,figure,value
fec_outer,bench_frame_cycles,3264
fec_outer,bench_latency_cycles,15211
fec_outer,cell_area_um2,3045.97
fec_outer,core_area_um2,5314.12
fec_outer,die_area_um2,5553.23
fec_outer,excepted_endpoints,0
fec_outer,exceptions,1
fec_outer,hold_slack_ns,0.003489
fec_outer,period_ns,0.9298
fec_outer,power_mw,5.4105
fec_outer,setup_slack_ns,0.098527
fec_outer,synth_cells,19146
fec_outer,timed_endpoints,6415
fec_outer,wire_length_um,100010
fec_outer_eco,added_or_moved_pct,0
fec_outer_eco,bench_frame_cycles,3264
fec_outer_eco,bench_latency_cycles,15211
fec_outer_eco,cell_area_um2,3045.97
fec_outer_eco,core_area_um2,5314.12
fec_outer_eco,die_area_um2,5553.23
fec_outer_eco,excepted_endpoints,0
fec_outer_eco,exceptions,1
fec_outer_eco,hold_slack_ns,0.003489
fec_outer_eco,period_ns,0.8971
fec_outer_eco,power_mw,5.60276
fec_outer_eco,setup_slack_ns,0.087082
fec_outer_eco,synth_cells,19146
fec_outer_eco,timed_endpoints,6415
fec_outer_eco,wire_length_um,100010
fec_slice,bench_frame_cycles,3264
fec_slice,bench_latency_cycles,15211
fec_slice,cell_area_um2,5479.7
fec_slice,core_area_um2,21836.3
fec_slice,die_area_um2,22302.7
fec_slice,excepted_endpoints,0
fec_slice,exceptions,1
fec_slice,hold_slack_ns,0.005046
fec_slice,period_ns,0.9298
fec_slice,power_mw,32.9122
fec_slice,setup_slack_ns,0.016563
fec_slice,synth_cells,30704
fec_slice,timed_endpoints,29880
fec_slice,wire_length_um,349758
fec_slice_eco,added_or_moved_pct,0
fec_slice_eco,bench_frame_cycles,3264
fec_slice_eco,bench_latency_cycles,15211
fec_slice_eco,cell_area_um2,5479.7
fec_slice_eco,core_area_um2,21836.3
fec_slice_eco,die_area_um2,22302.7
fec_slice_eco,excepted_endpoints,0
fec_slice_eco,exceptions,1
fec_slice_eco,hold_slack_ns,0.005046
fec_slice_eco,period_ns,0.8971
fec_slice_eco,power_mw,33.7938
fec_slice_eco,setup_slack_ns,0.013085
fec_slice_eco,synth_cells,30704
fec_slice_eco,timed_endpoints,29880
fec_slice_eco,wire_length_um,349758
fec_top,bench_frame_cycles,3264
fec_top,bench_latency_cycles,15211
fec_top,cell_area_um2,2832.47
fec_top,core_area_um2,140536
fec_top,die_area_um2,142296
fec_top,excepted_endpoints,0
fec_top,exceptions,1
fec_top,hold_slack_ns,0.005516
fec_top,period_ns,0.9298
fec_top,power_mw,149.388
fec_top,setup_slack_ns,0.027204
fec_top,synth_cells,13988
fec_top,throughput_gbps,43.02
fec_top,timed_endpoints,19215
fec_top,wire_length_um,368129
fec_top_eco,added_or_moved_pct,0.0363316
fec_top_eco,bench_frame_cycles,3264
fec_top_eco,bench_latency_cycles,15211
fec_top_eco,cell_area_um2,2832.98
fec_top_eco,core_area_um2,140536
fec_top_eco,die_area_um2,142296
fec_top_eco,excepted_endpoints,0
fec_top_eco,exceptions,1
fec_top_eco,hold_slack_ns,0.001121
fec_top_eco,period_ns,0.8971
fec_top_eco,power_mw,153.547
fec_top_eco,setup_slack_ns,0.010469
fec_top_eco,synth_cells,13988
fec_top_eco,throughput_eco_gbps,44.5881
fec_top_eco,throughput_gbps,44.5881
fec_top_eco,timed_endpoints,19215
fec_top_eco,wire_length_um,368132
