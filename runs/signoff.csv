name,figure,value
uwb_acq,bench_feedthrough_latency,2
uwb_acq,bench_grid_cycles,1024
uwb_acq,bench_pass_cycles,128
uwb_acq,cell_area_um2,17682.8
uwb_acq,core_area_um2,39740.1
uwb_acq,die_area_um2,40689
uwb_acq,excepted_endpoints,4
uwb_acq,exceptions,5
uwb_acq,hold_slack_ns,0.005099
uwb_acq,max_delays_ns,0.889
uwb_acq,period_ns,0.889
uwb_acq,power_mw,80.765
uwb_acq,setup_slack_ns,0.011101
uwb_acq,synth_cells,119999
uwb_acq,timed_endpoints,88569
uwb_acq,wire_length_um,698739
