name,figure,value
takin_l1d-base,bench_decoder_lanes,40
takin_l1d-base,bench_iteration_cycles,1370
takin_l1d-base,cell_area_um2,1.37927e+06
takin_l1d-base,core_area_um2,5.25731e+06
takin_l1d-base,die_area_um2,5.36042e+06
takin_l1d-base,die_aspect,1.5
takin_l1d-base,excepted_endpoints,3353
takin_l1d-base,exceptions,9
takin_l1d-base,hold_slack_ns,0.128469
takin_l1d-base,iteration_lane_cycles,54800
takin_l1d-base,max_delays_ns,45
takin_l1d-base,period_ns,13.333
takin_l1d-base,power_mw,189.871
takin_l1d-base,setup_slack_ns,0.35997
takin_l1d-base,synth_cells,97321
takin_l1d-base,timed_endpoints,96418
takin_l1d-base,wire_length_um,6.92344e+06
takin_l1d-final,bench_decoder_lanes,40
takin_l1d-final,bench_iteration_cycles,1380
takin_l1d-final,cell_area_um2,1.37471e+06
takin_l1d-final,core_area_um2,5.25731e+06
takin_l1d-final,die_area_um2,5.36042e+06
takin_l1d-final,die_aspect,1.5
takin_l1d-final,excepted_endpoints,3717
takin_l1d-final,exceptions,9
takin_l1d-final,hold_slack_ns,0.101973
takin_l1d-final,iteration_lane_cycles,55200
takin_l1d-final,max_delays_ns,45
takin_l1d-final,period_ns,13.333
takin_l1d-final,power_mw,188.224
takin_l1d-final,setup_slack_ns,0.297954
takin_l1d-final,synth_cells,96999
takin_l1d-final,timed_endpoints,97770
takin_l1d-final,wire_length_um,6.83429e+06
