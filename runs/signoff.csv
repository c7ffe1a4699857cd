name,figure,value
styrax_sync,bench_corr_cycles,5.087
styrax_sync,bench_lanes,24
styrax_sync,cell_area_um2,666749
styrax_sync,core_area_um2,2.78624e+06
styrax_sync,corr_lane_cycles,122.088
styrax_sync,die_area_um2,2.8593e+06
styrax_sync,excepted_endpoints,270
styrax_sync,exceptions,10
styrax_sync,hold_slack_ns,0.147551
styrax_sync,max_delays_ns,12.5
styrax_sync,period_ns,12.5
styrax_sync,power_mw,44.596
styrax_sync,setup_slack_ns,0.385018
styrax_sync,synth_cells,46478
styrax_sync,timed_endpoints,49102
styrax_sync,wire_length_um,2.74167e+06
styrax_sync_xcorr_floor,bench_corr_cycles,5.087
styrax_sync_xcorr_floor,bench_lanes,24
styrax_sync_xcorr_floor,cell_area_um2,663221
styrax_sync_xcorr_floor,core_area_um2,2.78624e+06
styrax_sync_xcorr_floor,corr_lane_cycles,122.088
styrax_sync_xcorr_floor,die_area_um2,2.8593e+06
styrax_sync_xcorr_floor,excepted_endpoints,270
styrax_sync_xcorr_floor,exceptions,10
styrax_sync_xcorr_floor,hold_slack_ns,0.101674
styrax_sync_xcorr_floor,max_delays_ns,12.5
styrax_sync_xcorr_floor,period_ns,12.5
styrax_sync_xcorr_floor,power_mw,44.9635
styrax_sync_xcorr_floor,setup_slack_ns,0.689746
styrax_sync_xcorr_floor,synth_cells,46875
styrax_sync_xcorr_floor,timed_endpoints,49936
styrax_sync_xcorr_floor,wire_length_um,2.60843e+06
