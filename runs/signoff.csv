name,figure,value
fec_outer,bench_frame_cycles,3264
fec_outer,bench_latency_cycles,15211
fec_outer,cell_area_um2,3063.45
fec_outer,core_area_um2,5314.12
fec_outer,die_area_um2,5553.23
fec_outer,excepted_endpoints,0
fec_outer,exceptions,1
fec_outer,hold_slack_ns,0.007955
fec_outer,period_ns,0.9298
fec_outer,power_mw,5.43283
fec_outer,setup_slack_ns,0.103998
fec_outer,synth_cells,19135
fec_outer,timed_endpoints,6415
fec_outer,wire_length_um,99810.3
fec_slice,bench_frame_cycles,3264
fec_slice,bench_latency_cycles,15211
fec_slice,cell_area_um2,5825.38
fec_slice,core_area_um2,21836.3
fec_slice,die_area_um2,22302.7
fec_slice,excepted_endpoints,0
fec_slice,exceptions,1
fec_slice,hold_slack_ns,0.000763
fec_slice,period_ns,0.9298
fec_slice,power_mw,32.9543
fec_slice,setup_slack_ns,0.002674
fec_slice,synth_cells,30726
fec_slice,timed_endpoints,29880
fec_slice,wire_length_um,360704
