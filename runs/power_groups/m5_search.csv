group,kind,unit,region,flops,mw,share_pct,clock_toggles_per_cycle,data_toggles_per_cycle,enable
clock tree search,tree,tree,search,0,6.1251,20.12,,,
u_hist_c0_bw1.u_macro,sram,u_hist_c0_bw1,search,0,2.2271,7.32,,,
u_hist_c0_bw2.u_macro,sram,u_hist_c0_bw2,search,0,2.2271,7.32,,,
u_hist_c1_bw1.u_macro,sram,u_hist_c1_bw1,search,0,2.2271,7.32,,,
u_hist_c1_bw2.u_macro,sram,u_hist_c1_bw2,search,0,2.2271,7.32,,,
u_stf_autocorr_c0_bw2.buffer,register,u_stf_autocorr_c0_bw2,search,512,1.6293,5.35,2.0000,0.0006,-
u_stf_autocorr_c1_bw2.buffer,register,u_stf_autocorr_c1_bw2,search,512,1.6291,5.35,2.0000,0.0004,-
logic,logic,logic,,0,1.4047,4.61,,,
clock tree root,tree,tree,root,0,1.1193,3.68,,,
u_stf_autocorr_c0_bw1.buffer,register,u_stf_autocorr_c0_bw1,search,256,0.8148,2.68,2.0000,0.0003,-
u_stf_autocorr_c1_bw1.buffer,register,u_stf_autocorr_c1_bw1,search,256,0.8147,2.68,2.0000,0.0001,-
u_history_ctrl.capture,register,u_history_ctrl,search,128,0.5040,1.66,2.0000,0.0000,net1429
u_fe_capture.port_i,register,u_fe_capture,search,48,0.2929,0.96,2.0000,0.5000,-
u_fe_capture.port_q,register,u_fe_capture,search,48,0.2881,0.95,2.0000,0.4953,-
u_stf_detect.square_h,register,u_stf_detect,search,60,0.2404,0.79,2.0000,0.0026,net864
u_stf_detect.square_p,register,u_stf_detect,search,60,0.2401,0.79,2.0000,0.0019,net860
u_stf_detect.half_threshold,register,u_stf_detect,search,56,0.2256,0.74,2.0000,0.0074,net863
u_stf_detect.full_threshold,register,u_stf_detect,search,56,0.2249,0.74,2.0000,0.0074,net865
u_fe_capture.sample_q,register,u_fe_capture,search,48,0.2201,0.72,2.0000,0.0103,net1418
u_fe_capture.sample_i,register,u_fe_capture,search,48,0.2190,0.72,2.0000,0.0088,net4168
u_stf_autocorr_c0_bw2.lagged,register,u_stf_autocorr_c0_bw2,search,32,0.1252,0.41,2.0000,0.0125,-
u_stf_autocorr_c1_bw2.lagged,register,u_stf_autocorr_c1_bw2,search,32,0.1248,0.41,2.0000,0.0126,-
u_stf_autocorr_c1_bw1.lagged,register,u_stf_autocorr_c1_bw1,search,32,0.1231,0.40,2.0000,0.0066,-
u_stf_autocorr_c0_bw1.lagged,register,u_stf_autocorr_c0_bw1,search,32,0.1225,0.40,2.0000,0.0059,-
u_stf_detect.sum_h_q,register,u_stf_detect,search,30,0.1206,0.40,2.0000,0.0026,net1241
u_stf_detect.sum_p_q,register,u_stf_detect,search,30,0.1206,0.40,2.0000,0.0022,net1243
u_stf_detect.sum_p_i,register,u_stf_detect,search,30,0.1205,0.40,2.0000,0.0023,net1243
u_stf_detect.sum_h_i,register,u_stf_detect,search,30,0.1205,0.40,2.0000,0.0022,net1241
u_stf_detect.strong_threshold,register,u_stf_detect,search,28,0.1134,0.37,2.0000,0.0250,net858
u_stf_detect.sum_r,register,u_stf_detect,search,28,0.1125,0.37,2.0000,0.0000,net3126
u_fe_capture.latest_index,register,u_fe_capture,search,32,0.1070,0.35,2.0000,0.0001,-
u_sync_fsm.rival_metric,register,u_sync_fsm,root,23,0.0869,0.29,2.0000,0.0000,-
u_stf_detect.plateau_count,register,u_stf_detect,search,20,0.0755,0.25,2.0000,0.0000,-
u_stf_detect.reference_index_bw2,register,u_stf_detect,search,16,0.0611,0.20,2.0000,0.0001,-
u_history_ctrl.stored_index_bw2,register,u_history_ctrl,search,16,0.0610,0.20,2.0000,0.0001,-
u_stf_detect.reference_index_bw1,register,u_stf_detect,search,16,0.0607,0.20,2.0000,0.0001,-
u_history_ctrl.stored_index_bw1,register,u_history_ctrl,search,16,0.0607,0.20,2.0000,0.0000,-
u_sync_fsm.search_start_bw1,register,u_sync_fsm,root,16,0.0604,0.20,2.0000,0.0000,-
u_sync_fsm.packet_reference_index_bw1,register,u_sync_fsm,root,16,0.0604,0.20,2.0000,0.0000,-
u_sync_fsm.xcorr_threshold,register,u_sync_fsm,root,16,0.0604,0.20,2.0000,0.0000,-
u_sync_fsm.search_start_bw2,register,u_sync_fsm,root,16,0.0604,0.20,2.0000,0.0000,-
u_cfg_regs.abort_count,register,u_cfg_regs,root,16,0.0604,0.20,2.0000,0.0000,-
u_sync_fsm.detect_index,register,u_sync_fsm,root,16,0.0604,0.20,2.0000,0.0000,-
u_sync_fsm.packet_reference_index_bw2,register,u_sync_fsm,root,16,0.0604,0.20,2.0000,0.0000,-
u_cfg_regs.scratch,register,u_cfg_regs,root,16,0.0604,0.20,2.0000,0.0000,-
u_sync_fsm.packet_cfo_word,register,u_sync_fsm,root,16,0.0604,0.20,2.0000,0.0000,-
u_sync_fsm.fe_cfo_word,register,u_sync_fsm,root,16,0.0604,0.20,2.0000,0.0000,-
u_sync_fsm.packet_timing_index,register,u_sync_fsm,root,16,0.0604,0.20,2.0000,0.0000,-
u_cfg_regs.detect_count,register,u_cfg_regs,root,16,0.0604,0.20,2.0000,0.0000,-
u_sync_fsm.packet_peak_metric,register,u_sync_fsm,root,16,0.0604,0.20,2.0000,0.0000,-
u_cfg_regs.config_xcorr_threshold,register,u_cfg_regs,root,16,0.0600,0.20,2.0000,0.0000,-
u_cfg_regs.config_search_offset,register,u_cfg_regs,root,16,0.0600,0.20,2.0000,0.0000,-
u_stf_autocorr_c1_bw2.corr_h_q,register,u_stf_autocorr_c1_bw2,search,15,0.0574,0.19,2.0000,0.0044,-
u_stf_autocorr_c1_bw2.corr_h_i,register,u_stf_autocorr_c1_bw2,search,15,0.0574,0.19,2.0000,0.0025,-
u_stf_autocorr_c0_bw2.corr_h_q,register,u_stf_autocorr_c0_bw2,search,15,0.0573,0.19,2.0000,0.0028,-
u_stf_autocorr_c1_bw2.corr_p_i,register,u_stf_autocorr_c1_bw2,search,15,0.0573,0.19,2.0000,0.0024,-
u_stf_autocorr_c0_bw2.corr_h_i,register,u_stf_autocorr_c0_bw2,search,15,0.0573,0.19,2.0000,0.0022,-
u_stf_autocorr_c1_bw2.corr_p_q,register,u_stf_autocorr_c1_bw2,search,15,0.0572,0.19,2.0000,0.0022,-
u_stf_autocorr_c0_bw2.corr_p_q,register,u_stf_autocorr_c0_bw2,search,15,0.0572,0.19,2.0000,0.0021,-
u_stf_autocorr_c0_bw2.corr_p_i,register,u_stf_autocorr_c0_bw2,search,15,0.0572,0.19,2.0000,0.0021,-
u_stf_autocorr_c0_bw1.corr_p_i,register,u_stf_autocorr_c0_bw1,search,15,0.0570,0.19,2.0000,0.0024,-
u_stf_autocorr_c0_bw1.corr_h_q,register,u_stf_autocorr_c0_bw1,search,15,0.0570,0.19,2.0000,0.0026,-
u_stf_autocorr_c0_bw1.corr_p_q,register,u_stf_autocorr_c0_bw1,search,15,0.0570,0.19,2.0000,0.0018,-
u_stf_autocorr_c0_bw1.corr_h_i,register,u_stf_autocorr_c0_bw1,search,15,0.0570,0.19,2.0000,0.0018,-
u_stf_autocorr_c1_bw1.corr_h_q,register,u_stf_autocorr_c1_bw1,search,15,0.0570,0.19,2.0000,0.0024,-
u_stf_autocorr_c1_bw1.corr_h_i,register,u_stf_autocorr_c1_bw1,search,15,0.0570,0.19,2.0000,0.0021,-
u_stf_autocorr_c1_bw1.corr_p_q,register,u_stf_autocorr_c1_bw1,search,15,0.0570,0.19,2.0000,0.0024,-
u_stf_autocorr_c1_bw1.corr_p_i,register,u_stf_autocorr_c1_bw1,search,15,0.0569,0.19,2.0000,0.0017,-
u_sync_fsm.deadline_count,register,u_sync_fsm,root,15,0.0567,0.19,2.0000,0.0000,-
u_stf_autocorr_c1_bw2.corr_r,register,u_stf_autocorr_c1_bw2,search,14,0.0535,0.18,2.0000,0.0000,-
u_stf_autocorr_c0_bw2.corr_r,register,u_stf_autocorr_c0_bw2,search,14,0.0534,0.18,2.0000,0.0000,-
u_stf_autocorr_c0_bw1.corr_r,register,u_stf_autocorr_c0_bw1,search,14,0.0532,0.17,2.0000,0.0000,-
u_fe_capture.quant_i,register,u_fe_capture,search,16,0.0531,0.17,2.0000,0.0067,-
u_stf_autocorr_c1_bw1.corr_r,register,u_stf_autocorr_c1_bw1,search,14,0.0531,0.17,2.0000,0.0000,-
u_fe_capture.quant_q,register,u_fe_capture,search,16,0.0527,0.17,2.0000,0.0064,-
u_cfg_regs.read_data,register,u_cfg_regs,root,16,0.0509,0.17,2.0000,0.0000,-
clock tree reg_clk,tree,tree,reg_clk,0,0.0491,0.16,,,
u_stf_autocorr_c1_bw2.product_p_i,register,u_stf_autocorr_c1_bw2,search,10,0.0414,0.14,2.0000,0.0183,net733
u_stf_autocorr_c1_bw2.product_p_q,register,u_stf_autocorr_c1_bw2,search,10,0.0413,0.14,2.0000,0.0178,net733
u_stf_autocorr_c1_bw2.product_r,register,u_stf_autocorr_c1_bw2,search,10,0.0412,0.14,2.0000,0.0163,net733
u_stf_autocorr_c0_bw2.product_h_i,register,u_stf_autocorr_c0_bw2,search,10,0.0412,0.14,2.0000,0.0192,net728
u_stf_autocorr_c0_bw2.product_h_q,register,u_stf_autocorr_c0_bw2,search,10,0.0411,0.14,2.0000,0.0192,net728
u_stf_autocorr_c1_bw2.product_h_q,register,u_stf_autocorr_c1_bw2,search,10,0.0409,0.13,2.0000,0.0171,net4041
u_stf_autocorr_c0_bw2.product_p_q,register,u_stf_autocorr_c0_bw2,search,10,0.0409,0.13,2.0000,0.0186,net730
u_stf_autocorr_c0_bw2.product_p_i,register,u_stf_autocorr_c0_bw2,search,10,0.0409,0.13,2.0000,0.0187,net729
u_stf_autocorr_c1_bw2.product_h_i,register,u_stf_autocorr_c1_bw2,search,10,0.0408,0.13,2.0000,0.0168,net4040
u_stf_autocorr_c0_bw2.product_r,register,u_stf_autocorr_c0_bw2,search,10,0.0408,0.13,2.0000,0.0189,net729
u_stf_autocorr_c0_bw1.product_h_q,register,u_stf_autocorr_c0_bw1,search,10,0.0402,0.13,2.0000,0.0098,net736
u_stf_autocorr_c1_bw1.product_h_q,register,u_stf_autocorr_c1_bw1,search,10,0.0401,0.13,2.0000,0.0093,net737
u_stf_autocorr_c0_bw1.product_h_i,register,u_stf_autocorr_c0_bw1,search,10,0.0401,0.13,2.0000,0.0083,net4043
u_stf_autocorr_c0_bw1.product_p_q,register,u_stf_autocorr_c0_bw1,search,10,0.0401,0.13,2.0000,0.0097,net735
u_stf_autocorr_c0_bw1.product_p_i,register,u_stf_autocorr_c0_bw1,search,10,0.0401,0.13,2.0000,0.0091,net736
u_stf_autocorr_c1_bw1.product_h_i,register,u_stf_autocorr_c1_bw1,search,10,0.0401,0.13,2.0000,0.0090,net737
u_stf_autocorr_c0_bw1.product_r,register,u_stf_autocorr_c0_bw1,search,10,0.0401,0.13,2.0000,0.0094,net4043
u_stf_autocorr_c1_bw1.product_p_i,register,u_stf_autocorr_c1_bw1,search,10,0.0401,0.13,2.0000,0.0086,net737
u_stf_autocorr_c1_bw1.product_p_q,register,u_stf_autocorr_c1_bw1,search,10,0.0400,0.13,2.0000,0.0084,net737
u_stf_autocorr_c1_bw1.product_r,register,u_stf_autocorr_c1_bw1,search,10,0.0400,0.13,2.0000,0.0084,net738
u_sync_fsm.search_length,register,u_sync_fsm,root,10,0.0377,0.12,2.0000,0.0000,-
u_cfg_regs.plateau_bw2,register,u_cfg_regs,root,10,0.0373,0.12,2.0000,0.0000,-
u_cfg_regs.config_search_length,register,u_cfg_regs,root,10,0.0368,0.12,2.0000,0.0000,-
u_cfg_regs.plateau_bw1,register,u_cfg_regs,root,10,0.0368,0.12,2.0000,0.0000,-
u_stf_detect.low_bit_history,register,u_stf_detect,search,10,0.0348,0.11,2.0000,0.0250,-
u_stf_autocorr_c0_bw2.write_pointer,register,u_stf_autocorr_c0_bw2,search,6,0.0232,0.08,2.0000,0.0016,-
u_stf_autocorr_c1_bw2.write_pointer,register,u_stf_autocorr_c1_bw2,search,6,0.0231,0.08,2.0000,0.0016,-
u_stf_autocorr_c1_bw1.write_pointer,register,u_stf_autocorr_c1_bw1,search,5,0.0192,0.06,2.0000,0.0016,-
u_stf_autocorr_c0_bw1.write_pointer,register,u_stf_autocorr_c0_bw1,search,5,0.0191,0.06,2.0000,0.0016,-
u_cfg_port.access_wdata,register,u_cfg_port,reg_clk,16,0.0171,0.06,0.5000,0.0112,net1244
u_fe_capture.quant_valid,register,u_fe_capture,search,4,0.0168,0.06,2.0000,0.0500,-
u_fe_capture.port_valid,register,u_fe_capture,search,4,0.0164,0.05,2.0000,0.0500,-
u_sync_fsm.state,register,u_sync_fsm,root,4,0.0151,0.05,2.0000,0.0000,-
u_cfg_port.cfg_rdata,register,u_cfg_port,reg_clk,16,0.0151,0.05,0.5000,0.0000,-
u_cfg_regs.full_shift,register,u_cfg_regs,root,4,0.0146,0.05,2.0000,0.0000,-
u_cfg_regs.half_shift,register,u_cfg_regs,root,4,0.0146,0.05,2.0000,0.0000,-
clock gates root,gate,gates,root,0,0.0141,0.05,,,
u_sync_fsm.fail_count,register,u_sync_fsm,root,3,0.0113,0.04,2.0000,0.0000,-
u_sync_fsm.loop_periods,register,u_sync_fsm,root,3,0.0113,0.04,2.0000,0.0000,-
u_cfg_regs.config_loop_periods,register,u_cfg_regs,root,3,0.0109,0.04,2.0000,0.0000,-
u_avg_c0.u_macro,sram,u_avg_c0,avg,0,0.0095,0.03,,,
u_avg_c1.u_macro,sram,u_avg_c1,avg,0,0.0095,0.03,,,
u_fe_capture.write_strobe,register,u_fe_capture,search,2,0.0094,0.03,2.0000,0.0500,-
u_stf_autocorr_c0_bw2.fetch_bank,register,u_stf_autocorr_c0_bw2,search,2,0.0092,0.03,2.0000,0.1000,-
u_stf_autocorr_c0_bw1.fetch_bank,register,u_stf_autocorr_c0_bw1,search,2,0.0087,0.03,2.0000,0.0500,-
u_stf_autocorr_c1_bw2.fetch_bank,register,u_stf_autocorr_c1_bw2,search,2,0.0087,0.03,2.0000,0.1000,-
u_stf_autocorr_c1_bw1.fetch_bank,register,u_stf_autocorr_c1_bw1,search,2,0.0085,0.03,2.0000,0.0500,-
u_stf_detect.square_valid,register,u_stf_detect,search,2,0.0083,0.03,2.0000,0.0500,-
u_cfg_port.access_address,register,u_cfg_port,reg_clk,8,0.0082,0.03,0.5000,0.0000,net1244
u_stf_detect.sum_valid,register,u_stf_detect,search,2,0.0082,0.03,2.0000,0.0500,-
u_stf_detect.pass_valid,register,u_stf_detect,search,2,0.0080,0.03,2.0000,0.0500,-
u_stf_detect.pass_flag,register,u_stf_detect,search,2,0.0076,0.02,2.0000,0.0000,-
u_stf_detect.detect_flag,register,u_stf_detect,search,2,0.0076,0.02,2.0000,0.0000,-
u_history_ctrl.read_stream,register,u_history_ctrl,search,2,0.0075,0.02,2.0000,0.0000,-
u_history_ctrl.data_stream,register,u_history_ctrl,search,2,0.0075,0.02,2.0000,0.0000,-
u_stf_autocorr_c0_bw2.product_valid,register,u_stf_autocorr_c0_bw2,search,1,0.0048,0.02,2.0000,0.1000,-
u_stf_autocorr_c1_bw1.product_valid,register,u_stf_autocorr_c1_bw1,search,1,0.0043,0.01,2.0000,0.0500,-
u_stf_autocorr_c0_bw1.product_valid,register,u_stf_autocorr_c0_bw1,search,1,0.0042,0.01,2.0000,0.0500,-
u_stf_autocorr_c1_bw2.fetch_active,register,u_stf_autocorr_c1_bw2,search,1,0.0042,0.01,2.0000,0.1000,-
u_stf_autocorr_c0_bw2.fetch_active,register,u_stf_autocorr_c0_bw2,search,1,0.0042,0.01,2.0000,0.1000,-
u_stf_autocorr_c1_bw2.product_valid,register,u_stf_autocorr_c1_bw2,search,1,0.0041,0.01,2.0000,0.1000,-
u_stf_autocorr_c0_bw2.corr_valid,register,u_stf_autocorr_c0_bw2,search,1,0.0041,0.01,2.0000,0.1000,-
u_stf_autocorr_c1_bw2.corr_valid,register,u_stf_autocorr_c1_bw2,search,1,0.0040,0.01,2.0000,0.1000,-
u_stf_autocorr_c1_bw1.fetch_active,register,u_stf_autocorr_c1_bw1,search,1,0.0040,0.01,2.0000,0.0500,-
u_stf_autocorr_c0_bw1.fetch_active,register,u_stf_autocorr_c0_bw1,search,1,0.0039,0.01,2.0000,0.0500,-
u_stf_autocorr_c1_bw1.corr_valid,register,u_stf_autocorr_c1_bw1,search,1,0.0039,0.01,2.0000,0.0500,-
u_stf_autocorr_c0_bw1.corr_valid,register,u_stf_autocorr_c0_bw1,search,1,0.0039,0.01,2.0000,0.0500,-
u_cfg_regs.acknowledge,register,u_cfg_regs,root,1,0.0039,0.01,2.0000,0.0417,-
u_cfg_regs.u_sync_request.q,register,u_cfg_regs,root,1,0.0039,0.01,2.0000,0.0417,-
u_cfg_regs.request_seen,register,u_cfg_regs,root,1,0.0039,0.01,2.0000,0.0417,-
u_cfg_regs.u_sync_request.stage1,register,u_cfg_regs,root,1,0.0039,0.01,2.0000,0.0417,-
u_cfg_regs.auto_rearm,register,u_cfg_regs,root,1,0.0038,0.01,2.0000,0.0000,-
u_cfg_regs.rearm,register,u_cfg_regs,root,1,0.0038,0.01,2.0000,0.0000,-
u_stf_autocorr_c1_bw1.buffer_full,register,u_stf_autocorr_c1_bw1,search,1,0.0038,0.01,2.0000,0.0001,-
u_history_ctrl.hist_read_valid,register,u_history_ctrl,search,1,0.0038,0.01,2.0000,0.0000,-
u_core_reset.stage1,register,u_core_reset,root,1,0.0038,0.01,2.0000,0.0000,-
u_core_reset.stage2,register,u_core_reset,root,1,0.0038,0.01,2.0000,0.0000,-
u_sync_fsm.search_subband,register,u_sync_fsm,root,1,0.0038,0.01,2.0000,0.0000,-
u_sync_fsm.packet_dual,register,u_sync_fsm,root,1,0.0038,0.01,2.0000,0.0000,-
u_sync_fsm.second_armed,register,u_sync_fsm,root,1,0.0038,0.01,2.0000,0.0000,-
u_sync_fsm.packet_bandwidth,register,u_sync_fsm,root,1,0.0038,0.01,2.0000,0.0000,-
u_sync_fsm.packet_strong_bw2,register,u_sync_fsm,root,1,0.0038,0.01,2.0000,0.0000,-
u_stf_detect.strong_flag,register,u_stf_detect,search,1,0.0038,0.01,2.0000,0.0000,-
u_sync_fsm.deadline_expired,register,u_sync_fsm,root,1,0.0038,0.01,2.0000,0.0000,-
u_sync_fsm.packet_confirmed,register,u_sync_fsm,root,1,0.0038,0.01,2.0000,0.0000,-
u_sync_fsm.first_confirmed,register,u_sync_fsm,root,1,0.0038,0.01,2.0000,0.0000,-
u_stf_autocorr_c0_bw2.buffer_full,register,u_stf_autocorr_c0_bw2,search,1,0.0038,0.01,2.0000,0.0001,-
u_stf_autocorr_c1_bw2.buffer_full,register,u_stf_autocorr_c1_bw2,search,1,0.0038,0.01,2.0000,0.0001,-
u_stf_autocorr_c0_bw1.buffer_full,register,u_stf_autocorr_c0_bw1,search,1,0.0038,0.01,2.0000,0.0001,-
u_history_ctrl.read_pending,register,u_history_ctrl,search,1,0.0038,0.01,2.0000,0.0000,-
u_sync_fsm.detect_subband,register,u_sync_fsm,root,1,0.0038,0.01,2.0000,0.0000,-
u_cfg_regs.u_sync_register_running.q,register,u_cfg_regs,root,1,0.0038,0.01,2.0000,0.0000,-
u_cfg_regs.u_sync_register_running.stage1,register,u_cfg_regs,root,1,0.0038,0.01,2.0000,0.0000,-
u_sync_fsm.fe_agc_freeze,register,u_sync_fsm,root,1,0.0038,0.01,2.0000,0.0000,-
u_cfg_regs.control_enable,register,u_cfg_regs,root,1,0.0033,0.01,2.0000,0.0000,-
u_cfg_regs.reject_enable,register,u_cfg_regs,root,1,0.0033,0.01,2.0000,0.0000,-
u_cfg_port.request,register,u_cfg_port,reg_clk,1,0.0012,0.00,0.5000,0.0417,-
u_cfg_port.cfg_ack,register,u_cfg_port,reg_clk,1,0.0011,0.00,0.5000,0.0417,-
u_cfg_port.u_sync_acknowledge.q,register,u_cfg_port,reg_clk,1,0.0011,0.00,0.5000,0.0417,-
u_cfg_port.request_pin,register,u_cfg_port,reg_clk,1,0.0011,0.00,0.5000,0.0416,-
u_cfg_port.u_sync_acknowledge.stage1,register,u_cfg_port,reg_clk,1,0.0011,0.00,0.5000,0.0417,-
u_cfg_port.access_write,register,u_cfg_port,reg_clk,1,0.0010,0.00,0.5000,0.0000,net1244
u_cfg_port.u_sync_core_running.q,register,u_cfg_port,reg_clk,1,0.0009,0.00,0.5000,0.0000,-
u_reg_reset.stage1,register,u_reg_reset,reg_clk,1,0.0009,0.00,0.5000,0.0000,-
u_reg_reset.stage2,register,u_reg_reset,reg_clk,1,0.0009,0.00,0.5000,0.0000,-
u_cfg_port.u_sync_core_running.stage1,register,u_cfg_port,reg_clk,1,0.0009,0.00,0.5000,0.0000,-
u_ltf_average.stored_index,register,u_ltf_average,avg,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.stored_index,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.queue_data,register,u_cfo_loop,cfo,256,0.0000,0.00,0.0000,0.0000,net1714
u_xcorr_array.g_lane.u_lane.other_i,register,u_xcorr_array,xcorr,528,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.other_q,register,u_xcorr_array,xcorr,528,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.result_q,register,u_xcorr_array,xcorr,528,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.result_i,register,u_xcorr_array,xcorr,528,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.g_segment.entry_i,register,u_xcorr_array,xcorr,488,0.0000,0.00,0.0000,0.0000,net3955
u_xcorr_array.u_reference.g_segment.entry_q,register,u_xcorr_array,xcorr,488,0.0000,0.00,0.0000,0.0000,net3955
clock tree xcorr,tree,tree,xcorr,0,0.0000,0.00,,,
u_xcorr_array.g_lane.u_lane.product_q,register,u_xcorr_array,xcorr,360,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.product_i,register,u_xcorr_array,xcorr,360,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.phase,register,u_cfo_autocorr,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.leaf,register,u_xcorr_array,xcorr,144,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.peak_metric,register,u_xcorr_peak,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.g_segment.entry_last,register,u_xcorr_array,xcorr,122,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.g_segment.entry_first,register,u_xcorr_array,xcorr,122,0.0000,0.00,0.0000,0.0000,-
u_rotator.iter_y,register,u_rotator,cfo,216,0.0000,0.00,0.0000,0.0000,-
u_rotator.iter_x,register,u_rotator,cfo,216,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.confirm_metric,register,u_xcorr_peak,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.multiplicand,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.write_index,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.data_angle,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.remaining_bw1,register,u_cfo_autocorr,cfo,6,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.remaining_bw2,register,u_cfo_autocorr,cfo,6,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.period,register,u_cfo_autocorr,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_rotator.iter_z,register,u_rotator,cfo,144,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.bandwidth_known,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
clock tree cfo,tree,tree,cfo,0,0.0000,0.00,,,
u_xcorr_array.branch,register,u_xcorr_array,xcorr,48,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.best_metric,register,u_xcorr_peak,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.confirm_level,register,u_xcorr_peak,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.timing_index,register,u_xcorr_peak,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_dm_port.next_data,register,u_dm_port,avg,64,0.0000,0.00,0.0000,0.0000,net3099
u_dm_port.dm_data,register,u_dm_port,avg,64,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.group_q,register,u_xcorr_array,xcorr,66,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.group_i,register,u_xcorr_array,xcorr,66,0.0000,0.00,0.0000,0.0000,-
clock tree avg,tree,tree,avg,0,0.0000,0.00,,,
u_cfo_loop.read_index,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.next_bw2,register,u_cfo_autocorr,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.product_valid,register,u_xcorr_array,xcorr,24,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.next_bw1,register,u_cfo_autocorr,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.root,register,u_xcorr_array,xcorr,24,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.capture_c1_bw2,register,u_xcorr_array,xcorr,30,0.0000,0.00,0.0000,0.0000,net3224
u_xcorr_array.g_lane.u_lane.result_valid,register,u_xcorr_array,xcorr,24,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.g_segment.live,register,u_xcorr_array,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.partial,register,u_cfo_loop,cfo,20,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.coarse_frequency,register,u_cfo_loop,cfo,20,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.integral,register,u_cfo_loop,cfo,20,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.magnitude_bw2_five,register,u_cfo_autocorr,cfo,36,0.0000,0.00,0.0000,0.0000,net1711
u_cfo_loop.frequency,register,u_cfo_loop,cfo,20,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.takeover_index_bw1,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.multiplier,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.magnitude_bw2,register,u_cfo_autocorr,cfo,33,0.0000,0.00,0.0000,0.0000,net3601
u_cfo_autocorr.magnitude_bw1,register,u_cfo_autocorr,cfo,33,0.0000,0.00,0.0000,0.0000,net1709
u_xcorr_array.catchup_results,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.avg_wdata_c0,register,u_ltf_average,avg,32,0.0000,0.00,0.0000,0.0000,net789
u_ltf_average.avg_wdata_c1,register,u_ltf_average,avg,32,0.0000,0.00,0.0000,0.0000,net787
u_ltf_average.capture_c1,register,u_ltf_average,avg,32,0.0000,0.00,0.0000,0.0000,net783
u_cfo_loop.takeover_index_bw2,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.capture_c0,register,u_ltf_average,avg,32,0.0000,0.00,0.0000,0.0000,net784
u_cfo_autocorr.sum_bw1_i,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net1989
u_cfo_autocorr.sum_bw2_q,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net1966
u_cfo_autocorr.sum_bw1_q,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net1991
u_cfo_autocorr.absolute_i,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net1708
u_cfo_autocorr.absolute_q,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net4220
u_cfo_autocorr.sum_bw2_i,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net1964
u_xcorr_array.result_count,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.capture_c0_bw2,register,u_xcorr_array,xcorr,30,0.0000,0.00,0.0000,0.0000,net3222
u_xcorr_array.backlog,register,u_xcorr_array,xcorr,17,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.since_first,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.last_span,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.capture_c0_bw1,register,u_xcorr_array,xcorr,30,0.0000,0.00,0.0000,0.0000,net1592
u_ltf_average.sample_index,register,u_ltf_average,avg,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.live_need,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.repetition_base,register,u_ltf_average,avg,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.catchup_cycles,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.confirm_distance,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.confirm_first,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.capture_c1_bw1,register,u_xcorr_array,xcorr,30,0.0000,0.00,0.0000,0.0000,net1590
u_xcorr_array.start_stored,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.first_position,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.error,register,u_cfo_loop,cfo,15,0.0000,0.00,0.0000,0.0000,-
u_rotator.scaled_x,register,u_rotator,cfo,21,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.order_tag,register,u_xcorr_peak,xcorr,14,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.abs_tag,register,u_xcorr_peak,xcorr,14,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.mag_tag,register,u_xcorr_peak,xcorr,14,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.cfo_word,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.metric_tag,register,u_xcorr_peak,xcorr,13,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.sum,register,u_cfo_autocorr,cfo,25,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.product_first,register,u_xcorr_array,xcorr,24,0.0000,0.00,0.0000,0.0000,-
u_rotator.norm_y,register,u_rotator,cfo,24,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.product_second,register,u_cfo_autocorr,cfo,24,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.product_first,register,u_cfo_autocorr,cfo,24,0.0000,0.00,0.0000,0.0000,-
u_rotator.norm_x,register,u_rotator,cfo,24,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.product_last,register,u_xcorr_array,xcorr,24,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.metric,register,u_xcorr_peak,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.chain0_magnitude,register,u_xcorr_peak,xcorr,22,0.0000,0.00,0.0000,0.0000,net3247
u_xcorr_peak.abs_q,register,u_xcorr_peak,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.abs_i,register,u_xcorr_peak,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.larger,register,u_xcorr_peak,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.magnitude,register,u_xcorr_peak,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.collect_i,register,u_xcorr_array,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.collect_q,register,u_xcorr_array,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.delay_last,register,u_xcorr_array,xcorr,11,0.0000,0.00,0.0000,0.0000,-
u_rotator.scaled_y,register,u_rotator,cfo,21,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.smaller,register,u_xcorr_peak,xcorr,21,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.queue_count,register,u_cfo_loop,cfo,4,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.element_read,register,u_ltf_average,avg,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.pass_offset,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.stored_bw2,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.element_wait,register,u_ltf_average,avg,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.delay_pair,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.live_left,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.element_data,register,u_ltf_average,avg,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.catchup_count,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.live_count,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.position_count,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.issued,register,u_ltf_average,avg,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.live_next,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.delay_first,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.average_read_addr,register,u_ltf_average,avg,9,0.0000,0.00,0.0000,0.0000,-
u_rotator.iter_valid,register,u_rotator,cfo,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.collect_position,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.pass_pair,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.hist_port1_addr,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.pass_length,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.pass_address,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_rotator.sample_i,register,u_rotator,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_rotator.sample_q,register,u_rotator,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_rotator.norm_angle,register,u_rotator,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.best_offset,register,u_xcorr_peak,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.index,register,u_ltf_average,avg,8,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.avg_addr,register,u_ltf_average,avg,8,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.in_flight,register,u_cfo_loop,cfo,4,0.0000,0.00,0.0000,0.0000,-
u_dm_port.request_index,register,u_dm_port,avg,8,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.next_tap,register,u_xcorr_array,xcorr,7,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.lagged_i,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net1517
u_cfo_autocorr.held_q,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net3391
u_cfo_autocorr.held_i,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net1519
u_cfo_autocorr.sample_i,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net1516
u_cfo_autocorr.sample_q,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net3389
u_cfo_autocorr.lagged_q,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net3389
u_cfo_autocorr.outstanding,register,u_cfo_autocorr,cfo,4,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.catchup_pass,register,u_xcorr_array,xcorr,6,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.flush_count,register,u_xcorr_array,xcorr,5,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.xcorr_beats_rival,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.state,register,u_xcorr_array,xcorr,5,0.0000,0.00,0.0000,0.0000,-
u_rotator.iter_scale,register,u_rotator,cfo,9,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.read_stored,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_rotator.iter_rotate,register,u_rotator,cfo,8,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.state,register,u_cfo_loop,cfo,4,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.period,register,u_cfo_loop,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.decide_step,register,u_cfo_autocorr,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.queue_tail,register,u_cfo_loop,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.takeover_count,register,u_cfo_loop,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.queue_head,register,u_cfo_loop,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.group_valid,register,u_xcorr_array,xcorr,3,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.stored_bw1,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.head_q,register,u_xcorr_array,xcorr,4,0.0000,0.00,0.0000,0.0000,net1047
u_xcorr_array.u_reference.head_i,register,u_xcorr_array,xcorr,4,0.0000,0.00,0.0000,0.0000,net4140
u_cfo_autocorr.issuing,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.repetition,register,u_ltf_average,avg,2,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.collect_kind,register,u_xcorr_array,xcorr,2,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.pass_kind,register,u_xcorr_array,xcorr,2,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.passes_open,register,u_xcorr_array,xcorr,2,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.seam_count,register,u_xcorr_array,xcorr,2,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.read_step,register,u_cfo_autocorr,cfo,2,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.pair_valid,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.sum_imaginary,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.sum_subband,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.read_chain,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.active,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.dm_last,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.dm_valid,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.handover_done,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.next_valid,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.requests_done,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.active,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.avg_en,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.avg_we,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.capture_readout,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.chain1_pending,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.hist_port1_en_bw1,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.hist_port1_en_bw2,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.issue_average,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.issued_first,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.read_average,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.read_pending,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.head_last,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.cfo_subband,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.pair_subband,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.product_subband,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.product_valid,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.settled,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.word_odd,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.data_chain,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.packet_dual,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.settled,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.next_last,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.read_pending,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.average_done,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.average_read_en,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.capture_pending,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.issue_phase,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.issued_all,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_rotator.norm_valid,register,u_rotator,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_rotator.sample_valid,register,u_rotator,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_rotator.scaled_valid,register,u_rotator,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.catchup_seen,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.confirm_end,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.decided_bandwidth,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.issue_phase,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.live_ready,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.read_first,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.search_end,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.head_first,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.confirm_closed,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.confirm_earlier,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.decided,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.search_closed,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.xcorr_found,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.product_imaginary,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.sum_valid,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.dm_first,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.collect_valid,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.found,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.correct_subband,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.write_chain,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.xcorr_done,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.group_subband,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.capture_valid,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.imaginary_turn,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.word_ready,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.catchup_closed,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_rotator.norm_rotate,register,u_rotator,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.i_larger,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,_033932_
u_rotator.norm_scale,register,u_rotator,cfo,1,0.0000,0.00,0.0000,0.0000,-
