name,figure,value
uwb_acq,bench_feedthrough_latency,2
uwb_acq,bench_grid_cycles,1024
uwb_acq,bench_pass_cycles,128
uwb_acq,cell_area_um2,17682.8
uwb_acq,core_area_um2,39740.1
uwb_acq,die_area_um2,40689
uwb_acq,excepted_endpoints,4
uwb_acq,exceptions,5
uwb_acq,hold_slack_ns,0.005665
uwb_acq,max_delays_ns,0.889
uwb_acq,period_ns,0.889
uwb_acq,power_mw,80.7662
uwb_acq,setup_slack_ns,0.013511
uwb_acq,synth_cells,119999
uwb_acq,timed_endpoints,88569
uwb_acq,wire_length_um,698749
uwb_acq_eco1,bench_feedthrough_latency,2
uwb_acq_eco1,bench_grid_cycles,1024
uwb_acq_eco1,bench_pass_cycles,128
uwb_acq_eco1,cell_area_um2,17695
uwb_acq_eco1,core_area_um2,39740.1
uwb_acq_eco1,die_area_um2,40689
uwb_acq_eco1,excepted_endpoints,4
uwb_acq_eco1,exceptions,5
uwb_acq_eco1,hold_slack_ns,0.005665
uwb_acq_eco1,max_delays_ns,0.889
uwb_acq_eco1,period_ns,0.889
uwb_acq_eco1,power_mw,80.7838
uwb_acq_eco1,setup_slack_ns,0.013796
uwb_acq_eco1,synth_cells,117565
uwb_acq_eco1,timed_endpoints,88594
uwb_acq_eco1,wire_length_um,700510
uwb_acq_eco2,bench_feedthrough_latency,2
uwb_acq_eco2,bench_grid_cycles,1024
uwb_acq_eco2,bench_pass_cycles,128
uwb_acq_eco2,cell_area_um2,17700
uwb_acq_eco2,core_area_um2,39740.1
uwb_acq_eco2,die_area_um2,40689
uwb_acq_eco2,excepted_endpoints,4
uwb_acq_eco2,exceptions,5
uwb_acq_eco2,hold_slack_ns,0.005665
uwb_acq_eco2,max_delays_ns,0.889
uwb_acq_eco2,period_ns,0.889
uwb_acq_eco2,power_mw,80.7934
uwb_acq_eco2,setup_slack_ns,0.014046
uwb_acq_eco2,synth_cells,116265
uwb_acq_eco2,timed_endpoints,88619
uwb_acq_eco2,wire_length_um,700770
