name,figure,value
styrax_sync,bench_corr_cycles,5.087
styrax_sync,bench_lanes,24
styrax_sync,cell_area_um2,746239
styrax_sync,core_area_um2,2.98035e+06
styrax_sync,corr_lane_cycles,122.088
styrax_sync,die_area_um2,3.05592e+06
styrax_sync,excepted_endpoints,270
styrax_sync,exceptions,10
styrax_sync,hold_slack_ns,0.145902
styrax_sync,max_delays_ns,12.5
styrax_sync,period_ns,12.5
styrax_sync,power_mw,45.7125
styrax_sync,setup_slack_ns,0.519971
styrax_sync,synth_cells,57680
styrax_sync,timed_endpoints,56212
styrax_sync,wire_length_um,2.9885e+06
