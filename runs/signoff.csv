name,figure,value
takin_l1d-base,bench_decoder_lanes,40
takin_l1d-base,bench_iteration_cycles,1370
takin_l1d-base,cell_area_um2,1.37874e+06
takin_l1d-base,core_area_um2,5.25731e+06
takin_l1d-base,die_area_um2,5.36042e+06
takin_l1d-base,die_aspect,1.5
takin_l1d-base,excepted_endpoints,3365
takin_l1d-base,exceptions,9
takin_l1d-base,hold_slack_ns,0.128469
takin_l1d-base,iteration_lane_cycles,54800
takin_l1d-base,max_delays_ns,45
takin_l1d-base,period_ns,13.333
takin_l1d-base,power_mw,189.919
takin_l1d-base,setup_slack_ns,0.359629
takin_l1d-base,synth_cells,97153
takin_l1d-base,timed_endpoints,96434
takin_l1d-base,wire_length_um,6.92731e+06
takin_l1d-final,bench_decoder_lanes,40
takin_l1d-final,bench_iteration_cycles,1380
takin_l1d-final,cell_area_um2,1.37467e+06
takin_l1d-final,core_area_um2,5.25731e+06
takin_l1d-final,die_area_um2,5.36042e+06
takin_l1d-final,die_aspect,1.5
takin_l1d-final,excepted_endpoints,3729
takin_l1d-final,exceptions,9
takin_l1d-final,hold_slack_ns,0.101963
takin_l1d-final,iteration_lane_cycles,55200
takin_l1d-final,max_delays_ns,45
takin_l1d-final,period_ns,13.333
takin_l1d-final,power_mw,188.254
takin_l1d-final,setup_slack_ns,0.297952
takin_l1d-final,synth_cells,96838
takin_l1d-final,timed_endpoints,97786
takin_l1d-final,wire_length_um,6.83773e+06
