group,kind,unit,region,flops,mw,share_pct,clock_toggles_per_cycle,data_toggles_per_cycle,enable
clock tree search,tree,tree,search,0,1.8751,28.78,,,
logic,logic,logic,,0,1.0099,15.50,,,
clock tree root,tree,tree,root,0,0.9959,15.28,,,
u_fe_capture.port_i,register,u_fe_capture,search,48,0.3054,4.69,2.0000,0.5000,-
u_fe_capture.port_q,register,u_fe_capture,search,48,0.2946,4.52,2.0000,0.4953,-
u_hist_c0_bw2.u_macro,sram,u_hist_c0_bw2,search,0,0.1282,1.97,,,
u_hist_c1_bw2.u_macro,sram,u_hist_c1_bw2,search,0,0.1282,1.97,,,
clock gates search,gate,gates,search,0,0.1067,1.64,,,
u_sync_fsm.rival_metric,register,u_sync_fsm,root,23,0.0868,1.33,2.0000,0.0000,-
u_hist_c0_bw1.u_macro,sram,u_hist_c0_bw1,search,0,0.0730,1.12,,,
u_hist_c1_bw1.u_macro,sram,u_hist_c1_bw1,search,0,0.0730,1.12,,,
u_sync_fsm.detect_index,register,u_sync_fsm,root,16,0.0604,0.93,2.0000,0.0000,-
u_sync_fsm.fe_cfo_word,register,u_sync_fsm,root,16,0.0603,0.93,2.0000,0.0000,-
u_sync_fsm.packet_timing_index,register,u_sync_fsm,root,16,0.0603,0.93,2.0000,0.0000,-
u_sync_fsm.packet_cfo_word,register,u_sync_fsm,root,16,0.0603,0.93,2.0000,0.0000,-
u_sync_fsm.packet_peak_metric,register,u_sync_fsm,root,16,0.0603,0.93,2.0000,0.0000,-
u_sync_fsm.deadline_count,register,u_sync_fsm,root,15,0.0566,0.87,2.0000,0.0000,-
clock gates root,gate,gates,root,0,0.0496,0.76,,,
clock tree reg_clk,tree,tree,reg_clk,0,0.0441,0.68,,,
u_stf_autocorr_c0_bw2.lagged,register,u_stf_autocorr_c0_bw2,search,32,0.0348,0.53,0.5000,0.0125,-
u_stf_detect.low_bit_history,register,u_stf_detect,search,10,0.0347,0.53,2.0000,0.0250,-
u_stf_autocorr_c1_bw2.lagged,register,u_stf_autocorr_c1_bw2,search,32,0.0343,0.53,0.5000,0.0126,-
u_cfg_port.access_wdata,register,u_cfg_port,reg_clk,16,0.0174,0.27,0.5000,0.0112,net1228
u_stf_autocorr_c1_bw1.lagged,register,u_stf_autocorr_c1_bw1,search,32,0.0171,0.26,0.2500,0.0066,-
u_stf_autocorr_c0_bw1.lagged,register,u_stf_autocorr_c0_bw1,search,32,0.0170,0.26,0.2500,0.0059,-
u_fe_capture.port_valid,register,u_fe_capture,search,4,0.0163,0.25,2.0000,0.0500,-
u_fe_capture.quant_valid,register,u_fe_capture,search,4,0.0162,0.25,2.0000,0.0500,-
u_sync_fsm.state,register,u_sync_fsm,root,4,0.0152,0.23,2.0000,0.0000,-
u_cfg_port.cfg_rdata,register,u_cfg_port,reg_clk,16,0.0151,0.23,0.5000,0.0000,-
u_stf_autocorr_c1_bw2.corr_h_q,register,u_stf_autocorr_c1_bw2,search,15,0.0149,0.23,0.5000,0.0044,-
u_stf_autocorr_c0_bw2.corr_h_q,register,u_stf_autocorr_c0_bw2,search,15,0.0148,0.23,0.5000,0.0028,-
u_stf_autocorr_c0_bw2.corr_h_i,register,u_stf_autocorr_c0_bw2,search,15,0.0148,0.23,0.5000,0.0022,-
u_stf_autocorr_c0_bw2.corr_p_q,register,u_stf_autocorr_c0_bw2,search,15,0.0147,0.23,0.5000,0.0021,-
u_stf_autocorr_c1_bw2.corr_h_i,register,u_stf_autocorr_c1_bw2,search,15,0.0147,0.23,0.5000,0.0025,-
u_stf_autocorr_c1_bw2.corr_p_q,register,u_stf_autocorr_c1_bw2,search,15,0.0147,0.23,0.5000,0.0022,-
u_stf_autocorr_c0_bw2.corr_p_i,register,u_stf_autocorr_c0_bw2,search,15,0.0147,0.23,0.5000,0.0021,-
u_stf_autocorr_c1_bw2.corr_p_i,register,u_stf_autocorr_c1_bw2,search,15,0.0147,0.23,0.5000,0.0024,-
u_stf_autocorr_c0_bw2.corr_r,register,u_stf_autocorr_c0_bw2,search,14,0.0139,0.21,0.5000,0.0000,-
u_stf_autocorr_c1_bw2.corr_r,register,u_stf_autocorr_c1_bw2,search,14,0.0138,0.21,0.5000,0.0000,-
u_stf_detect.g_square.half,register,u_stf_detect,search,56,0.0124,0.19,0.0500,0.0074,net670
u_stf_detect.g_square.full,register,u_stf_detect,search,56,0.0122,0.19,0.0500,0.0074,net668
u_stf_detect.g_square.p,register,u_stf_detect,search,60,0.0122,0.19,0.0500,0.0019,net668
u_stf_detect.g_square.h,register,u_stf_detect,search,60,0.0122,0.19,0.0500,0.0026,net669
u_sync_fsm.fail_count,register,u_sync_fsm,root,3,0.0113,0.17,2.0000,0.0000,-
u_fe_capture.sample_q_c0_bw2,register,u_fe_capture,search,12,0.0111,0.17,0.1000,0.0229,net1106
u_fe_capture.sample_i_c1_bw2,register,u_fe_capture,search,12,0.0106,0.16,0.1000,0.0216,net1108
u_fe_capture.sample_q_c1_bw2,register,u_fe_capture,search,12,0.0103,0.16,0.1000,0.0221,net1108
u_fe_capture.sample_i_c0_bw2,register,u_fe_capture,search,12,0.0103,0.16,0.1000,0.0210,net6405
u_avg_c0.u_macro,sram,u_avg_c0,avg,0,0.0095,0.15,,,
u_avg_c1.u_macro,sram,u_avg_c1,avg,0,0.0095,0.15,,,
u_fe_capture.sample_i_c1_bw1,register,u_fe_capture,search,12,0.0086,0.13,0.0500,0.0088,net1144
u_fe_capture.sample_q_c1_bw1,register,u_fe_capture,search,12,0.0086,0.13,0.0500,0.0103,net4084
u_fe_capture.sample_i_c0_bw1,register,u_fe_capture,search,12,0.0084,0.13,0.0500,0.0095,net4099
u_stf_detect.strong_threshold,register,u_stf_detect,search,28,0.0083,0.13,0.1000,0.0250,net661
u_fe_capture.sample_q_c0_bw1,register,u_fe_capture,search,12,0.0083,0.13,0.0500,0.0083,net4096
u_cfg_port.access_address,register,u_cfg_port,reg_clk,8,0.0082,0.13,0.5000,0.0000,net1228
u_stf_detect.square_valid,register,u_stf_detect,search,2,0.0082,0.13,2.0000,0.0500,-
u_fe_capture.write_strobe,register,u_fe_capture,search,2,0.0081,0.12,2.0000,0.0500,-
u_stf_detect.pass_valid,register,u_stf_detect,search,2,0.0080,0.12,2.0000,0.0500,-
u_stf_detect.sum_valid,register,u_stf_detect,search,2,0.0080,0.12,2.0000,0.0500,-
u_stf_autocorr_c0_bw1.corr_h_q,register,u_stf_autocorr_c0_bw1,search,15,0.0076,0.12,0.2500,0.0026,-
u_history_ctrl.read_stream,register,u_history_ctrl,search,2,0.0076,0.12,2.0000,0.0000,-
u_history_ctrl.data_stream,register,u_history_ctrl,search,2,0.0076,0.12,2.0000,0.0000,-
u_stf_detect.detect_flag,register,u_stf_detect,search,2,0.0075,0.12,2.0000,0.0000,-
u_stf_autocorr_c0_bw1.corr_h_i,register,u_stf_autocorr_c0_bw1,search,15,0.0075,0.11,0.2500,0.0018,-
u_stf_autocorr_c1_bw1.corr_h_q,register,u_stf_autocorr_c1_bw1,search,15,0.0075,0.11,0.2500,0.0024,-
u_stf_detect.g_sum.h_q,register,u_stf_detect,search,30,0.0074,0.11,0.0500,0.0026,net1143
u_stf_autocorr_c1_bw1.corr_h_i,register,u_stf_autocorr_c1_bw1,search,15,0.0074,0.11,0.2500,0.0021,-
u_stf_autocorr_c0_bw1.corr_p_i,register,u_stf_autocorr_c0_bw1,search,15,0.0074,0.11,0.2500,0.0024,-
u_stf_autocorr_c1_bw1.corr_p_q,register,u_stf_autocorr_c1_bw1,search,15,0.0074,0.11,0.2500,0.0024,-
u_stf_autocorr_c0_bw1.corr_p_q,register,u_stf_autocorr_c0_bw1,search,15,0.0073,0.11,0.2500,0.0018,-
u_stf_autocorr_c1_bw1.corr_p_i,register,u_stf_autocorr_c1_bw1,search,15,0.0073,0.11,0.2500,0.0017,-
u_stf_detect.g_sum.h_i,register,u_stf_detect,search,30,0.0073,0.11,0.0500,0.0022,_005131_
u_stf_detect.g_sum.p_q,register,u_stf_detect,search,30,0.0072,0.11,0.0500,0.0022,net1141
u_stf_autocorr_c0_bw1.corr_r,register,u_stf_autocorr_c0_bw1,search,14,0.0069,0.11,0.2500,0.0000,-
u_stf_autocorr_c1_bw1.corr_r,register,u_stf_autocorr_c1_bw1,search,14,0.0068,0.10,0.2500,0.0000,-
u_stf_detect.g_sum.p_i,register,u_stf_detect,search,30,0.0066,0.10,0.0500,0.0023,net1141
u_stf_detect.g_sum.r,register,u_stf_detect,search,28,0.0065,0.10,0.0500,0.0000,net1142
u_stf_detect.plateau_count,register,u_stf_detect,search,20,0.0057,0.09,0.1500,0.0000,-
u_stf_autocorr_c1_bw2.bank0,register,u_stf_autocorr_c1_bw2,search,128,0.0055,0.08,0.0260,0.0004,-
u_stf_autocorr_c0_bw2.bank0,register,u_stf_autocorr_c0_bw2,search,128,0.0055,0.08,0.0260,0.0006,-
u_stf_autocorr_c1_bw2.bank1,register,u_stf_autocorr_c1_bw2,search,128,0.0055,0.08,0.0260,0.0004,-
u_stf_autocorr_c0_bw2.bank1,register,u_stf_autocorr_c0_bw2,search,128,0.0055,0.08,0.0260,0.0004,-
u_stf_autocorr_c0_bw2.bank3,register,u_stf_autocorr_c0_bw2,search,128,0.0050,0.08,0.0240,0.0004,-
u_stf_autocorr_c0_bw2.bank2,register,u_stf_autocorr_c0_bw2,search,128,0.0050,0.08,0.0240,0.0003,-
u_stf_autocorr_c1_bw2.bank2,register,u_stf_autocorr_c1_bw2,search,128,0.0050,0.08,0.0240,0.0004,-
u_stf_autocorr_c1_bw2.bank3,register,u_stf_autocorr_c1_bw2,search,128,0.0050,0.08,0.0240,0.0002,-
u_stf_detect.reference_index_bw2,register,u_stf_detect,search,16,0.0050,0.08,0.1500,0.0001,-
u_history_ctrl.stored_index_bw2,register,u_history_ctrl,search,16,0.0050,0.08,0.1500,0.0001,-
u_history_ctrl.stored_index_bw1,register,u_history_ctrl,search,16,0.0048,0.07,0.1500,0.0000,-
u_stf_detect.reference_index_bw1,register,u_stf_detect,search,16,0.0048,0.07,0.1500,0.0001,-
u_stf_autocorr_c1_bw2.product_valid,register,u_stf_autocorr_c1_bw2,search,1,0.0044,0.07,2.0000,0.1000,-
u_stf_autocorr_c0_bw2.product_valid,register,u_stf_autocorr_c0_bw2,search,1,0.0043,0.07,2.0000,0.1000,-
u_stf_autocorr_c0_bw1.product_valid,register,u_stf_autocorr_c0_bw1,search,1,0.0042,0.06,2.0000,0.0500,-
u_stf_autocorr_c1_bw2.corr_valid,register,u_stf_autocorr_c1_bw2,search,1,0.0041,0.06,2.0000,0.1000,-
u_stf_autocorr_c0_bw2.corr_valid,register,u_stf_autocorr_c0_bw2,search,1,0.0041,0.06,2.0000,0.1000,-
u_stf_autocorr_c1_bw1.product_valid,register,u_stf_autocorr_c1_bw1,search,1,0.0040,0.06,2.0000,0.0500,-
u_stf_autocorr_c0_bw1.corr_valid,register,u_stf_autocorr_c0_bw1,search,1,0.0039,0.06,2.0000,0.0500,-
u_cfg_regs.acknowledge,register,u_cfg_regs,root,1,0.0039,0.06,2.0000,0.0417,-
u_stf_autocorr_c1_bw1.corr_valid,register,u_stf_autocorr_c1_bw1,search,1,0.0039,0.06,2.0000,0.0500,-
u_cfg_regs.u_sync_request.q,register,u_cfg_regs,root,1,0.0039,0.06,2.0000,0.0417,-
u_cfg_regs.request_seen,register,u_cfg_regs,root,1,0.0039,0.06,2.0000,0.0417,-
u_cfg_regs.u_sync_request.stage1,register,u_cfg_regs,root,1,0.0039,0.06,2.0000,0.0417,-
u_sync_fsm.second_armed,register,u_sync_fsm,root,1,0.0038,0.06,2.0000,0.0000,-
u_sync_fsm.deadline_expired,register,u_sync_fsm,root,1,0.0038,0.06,2.0000,0.0000,-
u_sync_fsm.first_confirmed,register,u_sync_fsm,root,1,0.0038,0.06,2.0000,0.0000,-
u_core_reset.stage1,register,u_core_reset,root,1,0.0038,0.06,2.0000,0.0000,-
u_core_reset.stage2,register,u_core_reset,root,1,0.0038,0.06,2.0000,0.0000,-
u_sync_fsm.packet_confirmed,register,u_sync_fsm,root,1,0.0038,0.06,2.0000,0.0000,-
u_sync_fsm.packet_bandwidth,register,u_sync_fsm,root,1,0.0038,0.06,2.0000,0.0000,-
u_sync_fsm.packet_dual,register,u_sync_fsm,root,1,0.0038,0.06,2.0000,0.0000,-
u_history_ctrl.read_pending,register,u_history_ctrl,search,1,0.0038,0.06,2.0000,0.0000,-
u_history_ctrl.hist_read_valid,register,u_history_ctrl,search,1,0.0038,0.06,2.0000,0.0000,-
u_cfg_regs.u_sync_register_running.stage1,register,u_cfg_regs,root,1,0.0038,0.06,2.0000,0.0000,-
u_cfg_regs.u_sync_register_running.q,register,u_cfg_regs,root,1,0.0038,0.06,2.0000,0.0000,-
u_cfg_regs.rearm,register,u_cfg_regs,root,1,0.0038,0.06,2.0000,0.0000,-
u_sync_fsm.search_subband,register,u_sync_fsm,root,1,0.0038,0.06,2.0000,0.0000,-
u_sync_fsm.fe_agc_freeze,register,u_sync_fsm,root,1,0.0038,0.06,2.0000,0.0000,-
u_stf_autocorr_c1_bw2.product_h_i,register,u_stf_autocorr_c1_bw2,search,10,0.0036,0.06,0.1000,0.0168,net522
u_stf_autocorr_c0_bw2.product_h_i,register,u_stf_autocorr_c0_bw2,search,10,0.0035,0.05,0.1000,0.0192,net520
u_stf_autocorr_c0_bw2.product_h_q,register,u_stf_autocorr_c0_bw2,search,10,0.0035,0.05,0.1000,0.0192,net519
u_stf_autocorr_c1_bw2.product_h_q,register,u_stf_autocorr_c1_bw2,search,10,0.0035,0.05,0.1000,0.0171,net523
u_stf_autocorr_c0_bw2.product_r,register,u_stf_autocorr_c0_bw2,search,10,0.0034,0.05,0.1000,0.0189,net520
u_stf_autocorr_c1_bw2.product_p_q,register,u_stf_autocorr_c1_bw2,search,10,0.0034,0.05,0.1000,0.0178,net4069
u_stf_autocorr_c0_bw2.product_p_i,register,u_stf_autocorr_c0_bw2,search,10,0.0034,0.05,0.1000,0.0187,net521
u_stf_autocorr_c0_bw2.product_p_q,register,u_stf_autocorr_c0_bw2,search,10,0.0034,0.05,0.1000,0.0186,net521
u_stf_autocorr_c1_bw2.product_p_i,register,u_stf_autocorr_c1_bw2,search,10,0.0034,0.05,0.1000,0.0183,net4069
u_fe_capture.latest_index_bw2,register,u_fe_capture,search,16,0.0033,0.05,0.1000,0.0001,-
u_stf_autocorr_c1_bw2.product_r,register,u_stf_autocorr_c1_bw2,search,10,0.0033,0.05,0.1000,0.0163,net524
u_stf_autocorr_c0_bw2.fetch_bank,register,u_stf_autocorr_c0_bw2,search,2,0.0027,0.04,0.5000,0.1000,-
u_stf_autocorr_c0_bw1.fetch_bank,register,u_stf_autocorr_c0_bw1,search,2,0.0026,0.04,0.2500,0.0500,-
u_stf_autocorr_c1_bw2.fetch_bank,register,u_stf_autocorr_c1_bw2,search,2,0.0026,0.04,0.5000,0.1000,-
u_stf_autocorr_c1_bw1.fetch_bank,register,u_stf_autocorr_c1_bw1,search,2,0.0021,0.03,0.2500,0.0500,-
u_stf_autocorr_c1_bw1.product_h_q,register,u_stf_autocorr_c1_bw1,search,10,0.0019,0.03,0.0500,0.0093,net530
u_stf_autocorr_c0_bw1.product_h_q,register,u_stf_autocorr_c0_bw1,search,10,0.0018,0.03,0.0500,0.0098,net527
u_stf_autocorr_c1_bw1.product_h_i,register,u_stf_autocorr_c1_bw1,search,10,0.0018,0.03,0.0500,0.0090,net530
u_fe_capture.latest_index_bw1,register,u_fe_capture,search,16,0.0018,0.03,0.0500,0.0001,-
u_stf_autocorr_c0_bw1.product_h_i,register,u_stf_autocorr_c0_bw1,search,10,0.0018,0.03,0.0500,0.0083,net527
u_fe_capture.quant_q_c1_bw2,register,u_fe_capture,search,4,0.0017,0.03,0.1000,0.0132,-
u_fe_capture.quant_i_c1_bw2,register,u_fe_capture,search,4,0.0017,0.03,0.1000,0.0128,-
u_stf_autocorr_c0_bw1.product_p_q,register,u_stf_autocorr_c0_bw1,search,10,0.0017,0.03,0.0500,0.0097,net3884
u_stf_autocorr_c0_bw1.product_r,register,u_stf_autocorr_c0_bw1,search,10,0.0017,0.03,0.0500,0.0094,net3886
u_stf_autocorr_c0_bw1.product_p_i,register,u_stf_autocorr_c0_bw1,search,10,0.0017,0.03,0.0500,0.0091,net3884
u_stf_autocorr_c1_bw1.product_r,register,u_stf_autocorr_c1_bw1,search,10,0.0017,0.03,0.0500,0.0084,net3889
u_stf_autocorr_c1_bw1.product_p_q,register,u_stf_autocorr_c1_bw1,search,10,0.0016,0.03,0.0500,0.0084,net3887
u_stf_autocorr_c0_bw2.write_pointer,register,u_stf_autocorr_c0_bw2,search,6,0.0016,0.03,0.1000,0.0016,-
u_stf_autocorr_c1_bw1.product_p_i,register,u_stf_autocorr_c1_bw1,search,10,0.0016,0.02,0.0500,0.0086,net3887
u_stf_autocorr_c1_bw2.write_pointer,register,u_stf_autocorr_c1_bw2,search,6,0.0016,0.02,0.1000,0.0016,-
u_fe_capture.quant_q_c0_bw2,register,u_fe_capture,search,4,0.0015,0.02,0.1000,0.0131,-
u_stf_autocorr_c0_bw1.bank0,register,u_stf_autocorr_c0_bw1,search,64,0.0014,0.02,0.0130,0.0003,-
u_stf_autocorr_c1_bw1.bank0,register,u_stf_autocorr_c1_bw1,search,64,0.0014,0.02,0.0130,0.0004,-
u_stf_autocorr_c1_bw1.bank1,register,u_stf_autocorr_c1_bw1,search,64,0.0014,0.02,0.0130,0.0004,-
u_stf_autocorr_c0_bw1.bank1,register,u_stf_autocorr_c0_bw1,search,64,0.0014,0.02,0.0130,0.0003,-
u_stf_autocorr_c0_bw2.fetch_active,register,u_stf_autocorr_c0_bw2,search,1,0.0014,0.02,0.5000,0.1000,-
u_fe_capture.quant_i_c0_bw2,register,u_fe_capture,search,4,0.0014,0.02,0.1000,0.0128,-
u_stf_autocorr_c0_bw1.bank3,register,u_stf_autocorr_c0_bw1,search,64,0.0013,0.02,0.0120,0.0003,-
u_stf_autocorr_c1_bw1.bank3,register,u_stf_autocorr_c1_bw1,search,64,0.0013,0.02,0.0120,0.0003,-
u_stf_autocorr_c1_bw1.bank2,register,u_stf_autocorr_c1_bw1,search,64,0.0013,0.02,0.0120,0.0001,-
u_stf_autocorr_c0_bw1.bank2,register,u_stf_autocorr_c0_bw1,search,64,0.0013,0.02,0.0120,0.0003,-
u_cfg_regs.scratch,register,u_cfg_regs,root,16,0.0013,0.02,0.0418,0.0000,-
u_cfg_regs.config_xcorr_threshold,register,u_cfg_regs,root,16,0.0012,0.02,0.0418,0.0000,-
u_cfg_regs.config_search_offset,register,u_cfg_regs,root,16,0.0012,0.02,0.0418,0.0000,-
u_stf_autocorr_c1_bw2.fetch_active,register,u_stf_autocorr_c1_bw2,search,1,0.0012,0.02,0.5000,0.1000,-
u_cfg_port.cfg_ack,register,u_cfg_port,reg_clk,1,0.0012,0.02,0.5000,0.0417,-
u_cfg_port.request,register,u_cfg_port,reg_clk,1,0.0012,0.02,0.5000,0.0417,-
u_cfg_port.u_sync_acknowledge.q,register,u_cfg_port,reg_clk,1,0.0011,0.02,0.5000,0.0417,-
u_cfg_port.request_pin,register,u_cfg_port,reg_clk,1,0.0011,0.02,0.5000,0.0416,-
u_cfg_regs.read_data,register,u_cfg_regs,root,16,0.0011,0.02,0.0418,0.0000,-
u_cfg_port.u_sync_acknowledge.stage1,register,u_cfg_port,reg_clk,1,0.0011,0.02,0.5000,0.0417,-
u_cfg_port.access_write,register,u_cfg_port,reg_clk,1,0.0010,0.02,0.5000,0.0000,_008868_
u_reg_reset.stage1,register,u_reg_reset,reg_clk,1,0.0009,0.01,0.5000,0.0000,-
u_reg_reset.stage2,register,u_reg_reset,reg_clk,1,0.0009,0.01,0.5000,0.0000,-
u_cfg_port.u_sync_core_running.stage1,register,u_cfg_port,reg_clk,1,0.0009,0.01,0.5000,0.0000,-
u_cfg_port.u_sync_core_running.q,register,u_cfg_port,reg_clk,1,0.0009,0.01,0.5000,0.0000,-
u_fe_capture.quant_i_c1_bw1,register,u_fe_capture,search,4,0.0008,0.01,0.0500,0.0067,-
u_fe_capture.quant_q_c1_bw1,register,u_fe_capture,search,4,0.0008,0.01,0.0500,0.0064,-
u_cfg_regs.plateau_bw2,register,u_cfg_regs,root,10,0.0008,0.01,0.0418,0.0000,-
u_cfg_regs.config_search_length,register,u_cfg_regs,root,10,0.0008,0.01,0.0418,0.0000,-
u_cfg_regs.plateau_bw1,register,u_cfg_regs,root,10,0.0008,0.01,0.0418,0.0000,-
u_fe_capture.quant_i_c0_bw1,register,u_fe_capture,search,4,0.0007,0.01,0.0500,0.0059,-
u_stf_autocorr_c0_bw1.write_pointer,register,u_stf_autocorr_c0_bw1,search,5,0.0007,0.01,0.0500,0.0016,-
u_stf_autocorr_c1_bw1.write_pointer,register,u_stf_autocorr_c1_bw1,search,5,0.0007,0.01,0.0500,0.0016,-
u_stf_autocorr_c0_bw1.fetch_active,register,u_stf_autocorr_c0_bw1,search,1,0.0007,0.01,0.2500,0.0500,-
u_stf_autocorr_c1_bw1.fetch_active,register,u_stf_autocorr_c1_bw1,search,1,0.0006,0.01,0.2500,0.0500,-
u_fe_capture.quant_q_c0_bw1,register,u_fe_capture,search,4,0.0006,0.01,0.0500,0.0051,-
u_stf_detect.pass_flag,register,u_stf_detect,search,2,0.0006,0.01,0.1500,0.0000,-
u_cfg_regs.half_shift,register,u_cfg_regs,root,4,0.0003,0.00,0.0418,0.0000,-
u_cfg_regs.full_shift,register,u_cfg_regs,root,4,0.0003,0.00,0.0418,0.0000,-
u_stf_detect.strong_flag,register,u_stf_detect,search,1,0.0003,0.00,0.1500,0.0000,-
u_cfg_regs.config_loop_periods,register,u_cfg_regs,root,3,0.0002,0.00,0.0418,0.0000,-
u_stf_autocorr_c0_bw2.buffer_full,register,u_stf_autocorr_c0_bw2,search,1,0.0002,0.00,0.1000,0.0001,-
u_stf_autocorr_c1_bw2.buffer_full,register,u_stf_autocorr_c1_bw2,search,1,0.0002,0.00,0.1000,0.0001,-
u_stf_autocorr_c0_bw1.buffer_full,register,u_stf_autocorr_c0_bw1,search,1,0.0001,0.00,0.0500,0.0001,-
u_stf_autocorr_c1_bw1.buffer_full,register,u_stf_autocorr_c1_bw1,search,1,0.0001,0.00,0.0500,0.0001,-
u_cfg_regs.auto_rearm,register,u_cfg_regs,root,1,0.0001,0.00,0.0418,0.0000,-
u_cfg_regs.control_enable,register,u_cfg_regs,root,1,0.0001,0.00,0.0418,0.0000,-
u_cfg_regs.reject_enable,register,u_cfg_regs,root,1,0.0001,0.00,0.0418,0.0000,-
u_xcorr_array.stored_index,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.stored_index,register,u_ltf_average,avg,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.other_i,register,u_xcorr_array,xcorr,528,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.other_q,register,u_xcorr_array,xcorr,528,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.result_i,register,u_xcorr_array,xcorr,528,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.result_q,register,u_xcorr_array,xcorr,528,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.g_segment.entry_i,register,u_xcorr_array,xcorr,488,0.0000,0.00,0.0000,0.0000,net879
u_xcorr_array.u_reference.g_segment.entry_q,register,u_xcorr_array,xcorr,488,0.0000,0.00,0.0000,0.0000,net4041
clock tree xcorr,tree,tree,xcorr,0,0.0000,0.00,,,
u_xcorr_array.g_lane.u_lane.product_q,register,u_xcorr_array,xcorr,360,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.product_i,register,u_xcorr_array,xcorr,360,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.queue_data,register,u_cfo_loop,cfo,256,0.0000,0.00,0.0000,0.0000,net1709
u_xcorr_array.leaf,register,u_xcorr_array,xcorr,144,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.g_segment.entry_first,register,u_xcorr_array,xcorr,122,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.g_segment.entry_last,register,u_xcorr_array,xcorr,122,0.0000,0.00,0.0000,0.0000,-
u_rotator.iter_x,register,u_rotator,cfo,216,0.0000,0.00,0.0000,0.0000,-
u_rotator.iter_y,register,u_rotator,cfo,216,0.0000,0.00,0.0000,0.0000,-
u_history_ctrl.g_capture.read_word,register,u_history_ctrl,search,128,0.0000,0.00,0.0000,0.0000,net1540
clock tree cfo,tree,tree,cfo,0,0.0000,0.00,,,
u_rotator.iter_z,register,u_rotator,cfo,144,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.branch,register,u_xcorr_array,xcorr,48,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.magnitude_bw2_five,register,u_cfo_autocorr,cfo,36,0.0000,0.00,0.0000,0.0000,net1683
u_dm_port.dm_data,register,u_dm_port,avg,64,0.0000,0.00,0.0000,0.0000,-
u_dm_port.next_data,register,u_dm_port,avg,64,0.0000,0.00,0.0000,0.0000,net1224
u_xcorr_array.group_i,register,u_xcorr_array,xcorr,66,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.group_q,register,u_xcorr_array,xcorr,66,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.sum_bw2_i,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net5279
u_cfo_autocorr.product_first,register,u_cfo_autocorr,cfo,24,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.next_bw2,register,u_cfo_autocorr,cfo,16,0.0000,0.00,0.0000,0.0000,-
clock tree avg,tree,tree,avg,0,0.0000,0.00,,,
u_sync_fsm.packet_reference_index_bw2,register,u_sync_fsm,root,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.absolute_i,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net4828
u_xcorr_array.g_lane.u_lane.product_valid,register,u_xcorr_array,xcorr,24,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.root,register,u_xcorr_array,xcorr,24,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.confirm_metric,register,u_xcorr_peak,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.peak_metric,register,u_xcorr_peak,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.product_second,register,u_cfo_autocorr,cfo,24,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.best_metric,register,u_xcorr_peak,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.result_valid,register,u_xcorr_array,xcorr,24,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.g_segment.live,register,u_xcorr_array,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.partial,register,u_cfo_loop,cfo,20,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.coarse_frequency,register,u_cfo_loop,cfo,20,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.frequency,register,u_cfo_loop,cfo,20,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.integral,register,u_cfo_loop,cfo,20,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.absolute_q,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net4828
u_sync_fsm.packet_reference_index_bw1,register,u_sync_fsm,root,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.magnitude_bw2,register,u_cfo_autocorr,cfo,33,0.0000,0.00,0.0000,0.0000,net1682
u_cfo_autocorr.sum_bw2_q,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net1916
u_cfo_autocorr.magnitude_bw1,register,u_cfo_autocorr,cfo,33,0.0000,0.00,0.0000,0.0000,net1673
u_ltf_average.avg_wdata_c1,register,u_ltf_average,avg,32,0.0000,0.00,0.0000,0.0000,net585
u_ltf_average.avg_wdata_c0,register,u_ltf_average,avg,32,0.0000,0.00,0.0000,0.0000,net583
u_ltf_average.capture_c1,register,u_ltf_average,avg,32,0.0000,0.00,0.0000,0.0000,net579
u_ltf_average.capture_c0,register,u_ltf_average,avg,32,0.0000,0.00,0.0000,0.0000,net580
u_sync_fsm.search_start_bw1,register,u_sync_fsm,root,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.sum_bw1_i,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net1865
u_cfo_autocorr.sum_bw1_q,register,u_cfo_autocorr,cfo,32,0.0000,0.00,0.0000,0.0000,net5281
u_cfo_loop.takeover_index_bw2,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.backlog,register,u_xcorr_array,xcorr,17,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.capture_c1_bw2,register,u_xcorr_array,xcorr,30,0.0000,0.00,0.0000,0.0000,net4631
u_xcorr_array.capture_c0_bw2,register,u_xcorr_array,xcorr,30,0.0000,0.00,0.0000,0.0000,net1510
u_cfg_regs.detect_count,register,u_cfg_regs,root,16,0.0000,0.00,0.0000,0.0000,-
u_sync_fsm.search_start_bw2,register,u_sync_fsm,root,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.capture_c0_bw1,register,u_xcorr_array,xcorr,30,0.0000,0.00,0.0000,0.0000,net1587
u_xcorr_peak.timing_index,register,u_xcorr_peak,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_cfg_regs.abort_count,register,u_cfg_regs,root,16,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.repetition_base,register,u_ltf_average,avg,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.catchup_cycles,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.last_span,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.result_count,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.since_first,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.capture_c1_bw1,register,u_xcorr_array,xcorr,30,0.0000,0.00,0.0000,0.0000,net1590
u_cfo_loop.takeover_index_bw1,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.multiplier,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.write_index,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.sample_index,register,u_ltf_average,avg,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.live_need,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.start_stored,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.confirm_distance,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.multiplicand,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.catchup_results,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.confirm_first,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.read_index,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.next_bw1,register,u_cfo_autocorr,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.cfo_word,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.error,register,u_cfo_loop,cfo,15,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.data_angle,register,u_cfo_loop,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.first_position,register,u_xcorr_array,xcorr,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.abs_tag,register,u_xcorr_peak,xcorr,14,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.mag_tag,register,u_xcorr_peak,xcorr,14,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.order_tag,register,u_xcorr_peak,xcorr,14,0.0000,0.00,0.0000,0.0000,-
u_sync_fsm.xcorr_threshold,register,u_sync_fsm,root,16,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.metric_tag,register,u_xcorr_peak,xcorr,13,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.sum,register,u_cfo_autocorr,cfo,25,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.product_first,register,u_xcorr_array,xcorr,24,0.0000,0.00,0.0000,0.0000,-
u_rotator.norm_y,register,u_rotator,cfo,24,0.0000,0.00,0.0000,0.0000,-
u_rotator.norm_x,register,u_rotator,cfo,24,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.g_lane.u_lane.product_last,register,u_xcorr_array,xcorr,24,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.metric,register,u_xcorr_peak,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.chain0_magnitude,register,u_xcorr_peak,xcorr,22,0.0000,0.00,0.0000,0.0000,net1226
u_xcorr_peak.confirm_level,register,u_xcorr_peak,xcorr,23,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.abs_i,register,u_xcorr_peak,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.larger,register,u_xcorr_peak,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.abs_q,register,u_xcorr_peak,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.magnitude,register,u_xcorr_peak,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.collect_i,register,u_xcorr_array,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.collect_q,register,u_xcorr_array,xcorr,22,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.delay_last,register,u_xcorr_array,xcorr,11,0.0000,0.00,0.0000,0.0000,-
u_rotator.scaled_x,register,u_rotator,cfo,21,0.0000,0.00,0.0000,0.0000,-
u_rotator.scaled_y,register,u_rotator,cfo,21,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.smaller,register,u_xcorr_peak,xcorr,21,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.element_data,register,u_ltf_average,avg,10,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.element_read,register,u_ltf_average,avg,10,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.issued,register,u_ltf_average,avg,10,0.0000,0.00,0.0000,0.0000,-
u_sync_fsm.search_length,register,u_sync_fsm,root,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.delay_pair,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.live_left,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.element_wait,register,u_ltf_average,avg,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.pass_offset,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.catchup_count,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.live_count,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.position_count,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.lagged_q,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net1369
u_rotator.iter_valid,register,u_rotator,cfo,9,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.average_read_addr,register,u_ltf_average,avg,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.collect_position,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.hist_port1_addr,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.pass_pair,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.delay_first,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.pass_length,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.live_next,register,u_xcorr_array,xcorr,10,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.pass_address,register,u_xcorr_array,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.best_offset,register,u_xcorr_peak,xcorr,9,0.0000,0.00,0.0000,0.0000,-
u_rotator.sample_i,register,u_rotator,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_rotator.sample_q,register,u_rotator,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_rotator.norm_angle,register,u_rotator,cfo,16,0.0000,0.00,0.0000,0.0000,-
u_dm_port.request_index,register,u_dm_port,avg,8,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.index,register,u_ltf_average,avg,8,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.held_q,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net1371
u_ltf_average.avg_addr,register,u_ltf_average,avg,8,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.stored_bw2,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.next_tap,register,u_xcorr_array,xcorr,7,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.held_i,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net1370
u_cfo_autocorr.sample_q,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net3892
u_cfo_autocorr.lagged_i,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net3892
u_cfo_autocorr.sample_i,register,u_cfo_autocorr,cfo,12,0.0000,0.00,0.0000,0.0000,net3892
u_cfo_autocorr.remaining_bw1,register,u_cfo_autocorr,cfo,6,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.remaining_bw2,register,u_cfo_autocorr,cfo,6,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.catchup_pass,register,u_xcorr_array,xcorr,6,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.period,register,u_cfo_autocorr,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.flush_count,register,u_xcorr_array,xcorr,5,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.state,register,u_xcorr_array,xcorr,5,0.0000,0.00,0.0000,0.0000,-
u_rotator.iter_scale,register,u_rotator,cfo,9,0.0000,0.00,0.0000,0.0000,-
u_rotator.iter_rotate,register,u_rotator,cfo,8,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.queue_count,register,u_cfo_loop,cfo,4,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.outstanding,register,u_cfo_autocorr,cfo,4,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.in_flight,register,u_cfo_loop,cfo,4,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.state,register,u_cfo_loop,cfo,4,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.queue_head,register,u_cfo_loop,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.queue_tail,register,u_cfo_loop,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.period,register,u_cfo_loop,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.takeover_count,register,u_cfo_loop,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.decide_step,register,u_cfo_autocorr,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_sync_fsm.loop_periods,register,u_sync_fsm,root,3,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.phase,register,u_cfo_autocorr,cfo,3,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.group_valid,register,u_xcorr_array,xcorr,3,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.stored_bw1,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.read_stored,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.head_q,register,u_xcorr_array,xcorr,4,0.0000,0.00,0.0000,0.0000,net851
u_xcorr_array.u_reference.head_i,register,u_xcorr_array,xcorr,4,0.0000,0.00,0.0000,0.0000,net851
u_cfo_autocorr.read_step,register,u_cfo_autocorr,cfo,2,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.repetition,register,u_ltf_average,avg,2,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.collect_kind,register,u_xcorr_array,xcorr,2,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.pass_kind,register,u_xcorr_array,xcorr,2,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.passes_open,register,u_xcorr_array,xcorr,2,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.seam_count,register,u_xcorr_array,xcorr,2,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.issuing,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.pair_subband,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.pair_valid,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.active,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.dm_last,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.dm_valid,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.read_pending,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.capture_readout,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_rotator.sample_valid,register,u_rotator,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_sync_fsm.packet_strong_bw2,register,u_sync_fsm,root,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.catchup_closed,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.hist_port1_en_bw1,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.live_ready,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.bandwidth_known,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.product_subband,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.product_valid,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.settled,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.sum_valid,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.word_odd,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.data_chain,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.read_chain,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.settled,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.handover_done,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.requests_done,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.active,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.average_done,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.average_read_en,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.avg_en,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.issue_phase,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.issued_all,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_rotator.norm_valid,register,u_rotator,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_rotator.scaled_valid,register,u_rotator,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.catchup_seen,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.chain1_pending,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.confirm_end,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.decided_bandwidth,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.hist_port1_en_bw2,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.issue_average,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.issue_phase,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.issued_first,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.read_average,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.read_first,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.read_pending,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.search_end,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.confirm_closed,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.confirm_earlier,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.decided,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.found,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.cfo_subband,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.imaginary_turn,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.sum_imaginary,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.packet_dual,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.dm_first,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.next_last,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.collect_valid,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.sum_subband,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.correct_subband,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.word_ready,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_loop.write_chain,register,u_cfo_loop,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.avg_we,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_ltf_average.capture_pending,register,u_ltf_average,avg,1,0.0000,0.00,0.0000,0.0000,-
u_sync_fsm.detect_subband,register,u_sync_fsm,root,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.head_first,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.u_reference.head_last,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.search_closed,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.product_imaginary,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_dm_port.next_valid,register,u_dm_port,avg,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.group_subband,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_array.capture_valid,register,u_xcorr_array,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.xcorr_beats_rival,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.xcorr_done,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_xcorr_peak.xcorr_found,register,u_xcorr_peak,xcorr,1,0.0000,0.00,0.0000,0.0000,-
u_cfo_autocorr.i_larger,register,u_cfo_autocorr,cfo,1,0.0000,0.00,0.0000,0.0000,_038216_
u_rotator.norm_rotate,register,u_rotator,cfo,1,0.0000,0.00,0.0000,0.0000,-
u_rotator.norm_scale,register,u_rotator,cfo,1,0.0000,0.00,0.0000,0.0000,-
