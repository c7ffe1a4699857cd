unit,region,flops,register_mw,sram_mw,share_pct
u_avg_c0,avg,0,0.0000,0.0095,0.03
u_avg_c1,avg,0,0.0000,0.0095,0.03
u_cfg_port,reg_clk,48,0.0488,0.0000,0.16
u_cfg_regs,root,147,0.5405,0.0000,1.78
u_cfo_autocorr,cfo,516,0.0000,0.0000,0.00
u_cfo_loop,cfo,511,0.0000,0.0000,0.00
u_core_reset,root,2,0.0076,0.0000,0.02
u_dm_port,avg,145,0.0000,0.0000,0.00
u_fe_capture,search,266,1.2757,0.0000,4.19
u_hist_c0_bw1,search,0,0.0000,2.2271,7.32
u_hist_c0_bw2,search,0,0.0000,2.2271,7.32
u_hist_c1_bw1,search,0,0.0000,2.2271,7.32
u_hist_c1_bw2,search,0,0.0000,2.2271,7.32
u_history_ctrl,search,166,0.6483,0.0000,2.13
u_ltf_average,avg,252,0.0000,0.0000,0.00
u_reg_reset,reg_clk,2,0.0019,0.0000,0.01
u_rotator,cfo,745,0.0000,0.0000,0.00
u_stf_autocorr_c0_bw1,search,423,1.4629,0.0000,4.80
u_stf_autocorr_c0_bw2,search,680,2.2908,0.0000,7.52
u_stf_autocorr_c1_bw1,search,423,1.4629,0.0000,4.80
u_stf_autocorr_c1_bw2,search,680,2.2904,0.0000,7.52
u_stf_detect,search,481,1.9148,0.0000,6.29
u_sync_fsm,root,228,0.8609,0.0000,2.83
u_xcorr_array,xcorr,5072,0.0001,0.0000,0.00
u_xcorr_peak,xcorr,334,0.0000,0.0000,0.00
