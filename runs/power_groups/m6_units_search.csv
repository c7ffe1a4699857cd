unit,region,flops,register_mw,sram_mw,share_pct
u_avg_c0,avg,0,0.0000,0.0095,0.15
u_avg_c1,avg,0,0.0000,0.0095,0.15
u_cfg_port,reg_clk,48,0.0492,0.0000,0.76
u_cfg_regs,root,147,0.0351,0.0000,0.54
u_cfo_autocorr,cfo,516,0.0000,0.0000,0.00
u_cfo_loop,cfo,511,0.0000,0.0000,0.00
u_core_reset,root,2,0.0076,0.0000,0.12
u_dm_port,avg,145,0.0000,0.0000,0.00
u_fe_capture,search,266,0.7312,0.0000,11.22
u_hist_c0_bw1,search,0,0.0000,0.0730,1.12
u_hist_c0_bw2,search,0,0.0000,0.1282,1.97
u_hist_c1_bw1,search,0,0.0000,0.0730,1.12
u_hist_c1_bw2,search,0,0.0000,0.1282,1.97
u_history_ctrl,search,166,0.0325,0.0000,0.50
u_ltf_average,avg,252,0.0000,0.0000,0.00
u_reg_reset,reg_clk,2,0.0019,0.0000,0.03
u_rotator,cfo,745,0.0000,0.0000,0.00
u_stf_autocorr_c0_bw1,search,423,0.0800,0.0000,1.23
u_stf_autocorr_c0_bw2,search,680,0.1603,0.0000,2.46
u_stf_autocorr_c1_bw1,search,423,0.0789,0.0000,1.21
u_stf_autocorr_c1_bw2,search,680,0.1596,0.0000,2.45
u_stf_detect,search,481,0.1752,0.0000,2.69
u_sync_fsm,root,228,0.5019,0.0000,7.70
u_xcorr_array,xcorr,5072,0.0001,0.0000,0.00
u_xcorr_peak,xcorr,334,0.0000,0.0000,0.00
