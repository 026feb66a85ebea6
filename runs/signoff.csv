name,figure,value
takin_l1d-base,bench_decoder_lanes,40
takin_l1d-base,bench_iteration_cycles,1370
takin_l1d-base,cell_area_um2,1.28368e+06
takin_l1d-base,core_area_um2,5.25731e+06
takin_l1d-base,die_area_um2,5.36042e+06
takin_l1d-base,die_aspect,1.5
takin_l1d-base,excepted_endpoints,2873
takin_l1d-base,exceptions,9
takin_l1d-base,hold_slack_ns,0.101458
takin_l1d-base,iteration_lane_cycles,54800
takin_l1d-base,max_delays_ns,45
takin_l1d-base,period_ns,13.333
takin_l1d-base,power_mw,179.412
takin_l1d-base,setup_slack_ns,0.13822
takin_l1d-base,synth_cells,88368
takin_l1d-base,timed_endpoints,90366
takin_l1d-base,wire_length_um,6.48063e+06
takin_l1d-final,bench_decoder_lanes,40
takin_l1d-final,bench_iteration_cycles,1370
takin_l1d-final,cell_area_um2,1.30771e+06
takin_l1d-final,core_area_um2,5.25731e+06
takin_l1d-final,die_area_um2,5.36042e+06
takin_l1d-final,die_aspect,1.5
takin_l1d-final,excepted_endpoints,3235
takin_l1d-final,exceptions,9
takin_l1d-final,hold_slack_ns,0.092574
takin_l1d-final,iteration_lane_cycles,54800
takin_l1d-final,max_delays_ns,45
takin_l1d-final,period_ns,13.333
takin_l1d-final,power_mw,181.117
takin_l1d-final,setup_slack_ns,0.507267
takin_l1d-final,synth_cells,89933
takin_l1d-final,timed_endpoints,91958
takin_l1d-final,wire_length_um,6.5648e+06
