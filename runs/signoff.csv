name,figure,value
takin_l1d-base,bench_decoder_lanes,40
takin_l1d-base,bench_iteration_cycles,1370
takin_l1d-base,cell_area_um2,1.06892e+06
takin_l1d-base,core_area_um2,5.33626e+06
takin_l1d-base,die_area_um2,5.44354e+06
takin_l1d-base,excepted_endpoints,2584
takin_l1d-base,exceptions,8
takin_l1d-base,hold_slack_ns,-0.147832
takin_l1d-base,iteration_lane_cycles,54800
takin_l1d-base,max_delays_ns,15
takin_l1d-base,period_ns,13.333
takin_l1d-base,power_mw,143.761
takin_l1d-base,setup_slack_ns,-5.55684
takin_l1d-base,synth_cells,88684
takin_l1d-base,timed_endpoints,87902
takin_l1d-base,wire_length_um,7.45768e+06
