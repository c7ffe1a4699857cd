// Styrax-SYNC preamble synchronizer
module styrax_sync
  import styrax_pkg::*;
(
  // front end, west
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [11:0] fe_c0_bw2_i,
  input  logic [11:0] fe_c0_bw2_q,
  input  logic fe_c0_bw2_valid,
  input  logic [11:0] fe_c1_bw2_i,
  input  logic [11:0] fe_c1_bw2_q,
  input  logic fe_c1_bw2_valid,
  input  logic [11:0] fe_c0_bw1_i,
  input  logic [11:0] fe_c0_bw1_q,
  input  logic fe_c0_bw1_valid,
  input  logic [11:0] fe_c1_bw1_i,
  input  logic [11:0] fe_c1_bw1_q,
  input  logic fe_c1_bw1_valid,
  output logic [15:0] fe_cfo_word,
  output logic fe_agc_freeze,

  // demodulator, east
  output logic dm_valid,
  output logic dm_first,
  output logic dm_last,
  output logic [63:0] dm_data,
  input  logic dm_ready,

  // register port, north
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic cfg_ack,
  output logic [15:0] cfg_rdata,

  // test, south
  input  logic scan_en,
  input  logic test_mode,
  // The scan inputs are connected when the flow stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // resets and clocks
  // Each synchronized reset also crosses to the other domain as a plain level through sync_2ff.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_n;
  logic register_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic search_clk;
  logic cfo_clk;
  logic xcorr_clk;
  logic avg_clk;
  logic gate_enable_search;
  logic gate_enable_cfo;
  logic gate_enable_xcorr;
  logic gate_enable_avg;

  // detection front
  logic [15:0] capture_index_bw2;
  logic [15:0] capture_index_bw1;
  logic [3:0] quant_valid;
  logic [3:0] quant_i_c0_bw2;
  logic [3:0] quant_q_c0_bw2;
  logic [3:0] quant_i_c1_bw2;
  logic [3:0] quant_q_c1_bw2;
  logic [3:0] quant_i_c0_bw1;
  logic [3:0] quant_q_c0_bw1;
  logic [3:0] quant_i_c1_bw1;
  logic [3:0] quant_q_c1_bw1;
  logic write_valid_bw2;
  logic write_valid_bw1;
  logic [15:0] write_index_bw2;
  logic [15:0] write_index_bw1;
  logic [31:0] write_data_c0_bw2;
  logic [31:0] write_data_c1_bw2;
  logic [31:0] write_data_c0_bw1;
  logic [31:0] write_data_c1_bw1;
  logic [14:0] corr_p_i [4];
  logic [14:0] corr_p_q [4];
  logic [14:0] corr_h_i [4];
  logic [14:0] corr_h_q [4];
  logic [13:0] corr_r [4];
  logic [3:0] corr_valid;
  logic detect_bw2;
  logic detect_bw1;
  logic pass_valid_bw2;
  logic pass_bw2;
  logic pass_valid_bw1;
  logic pass_bw1;
  logic strong_bw2;
  logic [15:0] detect_reference_index_bw2;
  logic [15:0] detect_reference_index_bw1;

  // configuration
  logic control_enable;
  logic auto_rearm;
  logic rearm;
  logic [3:0] full_shift;
  logic [3:0] half_shift;
  logic reject_enable;
  logic [9:0] plateau_bw2;
  logic [9:0] plateau_bw1;
  logic [2:0] config_loop_periods;
  logic [15:0] config_search_offset;
  logic [9:0] config_search_length;
  logic [15:0] config_xcorr_threshold;

  // register handshake
  logic cfg_request;
  logic access_write;
  logic [7:0] access_address;
  logic [15:0] access_wdata;
  logic cfg_acknowledge;
  logic [15:0] cfg_read_data;

  // packet control
  state_t state;
  logic detect_event;
  logic abort_event;
  logic cfo_start;
  logic correct_start;
  logic xcorr_start;
  logic average_start;
  logic handover_start;
  logic detect_subband;
  logic [15:0] reference_index_bw2;
  logic [15:0] reference_index_bw1;
  logic packet_strong_bw2;
  logic [2:0] loop_periods;
  logic [15:0] search_start_bw2;
  logic [15:0] search_start_bw1;
  logic [15:0] search_start;
  logic [9:0] search_length;
  logic [15:0] xcorr_threshold;
  logic search_subband;
  logic [22:0] rival_metric;
  logic packet_dual;
  logic packet_bandwidth;
  logic [15:0] packet_cfo_word;
  logic [15:0] packet_timing_index;
  logic [15:0] detect_index;
  logic [15:0] packet_peak_metric;
  logic packet_confirmed;

  // CFO unit
  logic bandwidth_valid;
  logic dual;
  logic cfo_done;
  logic [15:0] cfo_word;
  logic correct_done;
  logic estimate_valid;
  logic [31:0] estimate_i;
  logic [31:0] estimate_q;
  logic correct_read_req;
  logic [1:0] correct_read_stream;
  logic [8:0] correct_read_addr;
  logic rotator_flush;
  logic rotator_in_valid;
  logic rotator_in_rotate;
  logic rotator_in_normalize;
  logic rotator_in_scale;
  logic [31:0] rotator_in_x;
  logic [31:0] rotator_in_y;
  logic [15:0] rotator_in_angle;
  logic rotator_out_valid;
  logic [23:0] rotator_out_x;
  logic [23:0] rotator_out_y;
  logic [15:0] rotator_out_angle;
  logic rotator_sample_valid;
  logic [15:0] rotator_sample_i;
  logic [15:0] rotator_sample_q;

  // history port 0
  logic hist_read_req;
  logic [1:0] hist_read_stream;
  logic [8:0] hist_read_addr;
  logic hist_read_ready;
  logic hist_read_valid;
  logic [31:0] hist_read_data;
  logic hist_write_req;
  logic [1:0] hist_write_stream;
  logic [8:0] hist_write_addr;
  logic [31:0] hist_write_data;
  logic hist_write_ready;
  logic [15:0] stored_index_bw2;
  logic [15:0] stored_index_bw1;
  logic [3:0] port0_enable;
  logic [3:0] port0_write_enable;
  logic [3:0][HIST_ADDR_WIDTH-1:0] port0_address;
  logic [3:0][31:0] port0_wdata;
  logic [3:0][31:0] port0_rdata;
  logic history_clk_c0_bw2;
  logic history_clk_c1_bw2;
  logic history_clk_c0_bw1;
  logic history_clk_c1_bw1;

  // correlator and history port 1
  logic xcorr_done;
  logic xcorr_found;
  logic xcorr_beats_rival;
  logic [15:0] timing_index;
  logic [22:0] peak_metric;
  logic [15:0] catchup_cycles;
  logic [15:0] catchup_results;
  logic hist_port1_en_bw2;
  logic hist_port1_en_bw1;
  logic [HIST_ADDR_WIDTH-1:0] hist_port1_addr;
  logic [31:0] hist_port1_data_c0_bw2;
  logic [31:0] hist_port1_data_c1_bw2;
  logic [31:0] hist_port1_data_c0_bw1;
  logic [31:0] hist_port1_data_c1_bw1;

  // correlator results
  logic result_valid;
  logic result_chain;
  logic signed [XCORR_ACC_WIDTH-1:0] result_i;
  logic signed [XCORR_ACC_WIDTH-1:0] result_q;
  logic signed [XCORR_OFFSET_WIDTH-1:0] result_offset;
  logic result_confirm;
  logic search_end;
  logic confirm_end;
  logic peak_valid;
  logic [8:0] peak_offset;
  logic average_read_en;
  logic [8:0] average_read_addr;
  logic [31:0] average_read_data_c0;
  logic [31:0] average_read_data_c1;

  // averaging and hand-over
  logic average_done;
  logic handover_done;
  logic avg_en;
  logic avg_we;
  logic [AVG_ADDR_WIDTH-1:0] avg_addr;
  logic [31:0] avg_wdata_c0;
  logic [31:0] avg_wdata_c1;
  logic [31:0] avg_rdata_c0;
  logic [31:0] avg_rdata_c1;
  logic readout_en;
  logic [7:0] readout_addr;
  logic readout_valid;
  logic [31:0] readout_data_c0;
  logic [31:0] readout_data_c1;

  // tie scan outputs until the chains are stitched
  assign scan_out = '0;

  // synchronize the resets
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(register_rst_n)
  );

  // gate the regional clocks
  clock_gate u_gate_search (
    .clk(core_clk),
    .enable(gate_enable_search),
    .test_enable(scan_en),
    .gated_clk(search_clk)
  );

  clock_gate u_gate_cfo (
    .clk(core_clk),
    .enable(gate_enable_cfo),
    .test_enable(scan_en),
    .gated_clk(cfo_clk)
  );

  clock_gate u_gate_xcorr (
    .clk(core_clk),
    .enable(gate_enable_xcorr),
    .test_enable(scan_en),
    .gated_clk(xcorr_clk)
  );

  clock_gate u_gate_avg (
    .clk(core_clk),
    .enable(gate_enable_avg),
    .test_enable(scan_en),
    .gated_clk(avg_clk)
  );

  // packet control
  sync_fsm u_sync_fsm (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .detect_bw2(detect_bw2),
    .detect_bw1(detect_bw1),
    .pass_valid_bw2(pass_valid_bw2),
    .pass_bw2(pass_bw2),
    .pass_valid_bw1(pass_valid_bw1),
    .pass_bw1(pass_bw1),
    .strong_bw2(strong_bw2),
    .reference_index_bw2(detect_reference_index_bw2),
    .reference_index_bw1(detect_reference_index_bw1),
    .control_enable(control_enable),
    .auto_rearm(auto_rearm),
    .rearm(rearm),
    .config_loop_periods(config_loop_periods),
    .config_search_offset(config_search_offset),
    .config_search_length(config_search_length),
    .config_xcorr_threshold(config_xcorr_threshold),
    .bandwidth_valid(bandwidth_valid),
    .dual(dual),
    .cfo_done(cfo_done),
    .cfo_word(cfo_word),
    .correct_done(correct_done),
    .xcorr_done(xcorr_done),
    .xcorr_found(xcorr_found),
    .xcorr_beats_rival(xcorr_beats_rival),
    .timing_index(timing_index),
    .peak_metric(peak_metric),
    .average_done(average_done),
    .handover_done(handover_done),
    .gate_enable_search(gate_enable_search),
    .gate_enable_cfo(gate_enable_cfo),
    .gate_enable_xcorr(gate_enable_xcorr),
    .gate_enable_avg(gate_enable_avg),
    .cfo_start(cfo_start),
    .correct_start(correct_start),
    .xcorr_start(xcorr_start),
    .average_start(average_start),
    .handover_start(handover_start),
    .detect_subband(detect_subband),
    .packet_reference_index_bw2(reference_index_bw2),
    .packet_reference_index_bw1(reference_index_bw1),
    .packet_strong_bw2(packet_strong_bw2),
    .loop_periods(loop_periods),
    .search_start_bw2(search_start_bw2),
    .search_start_bw1(search_start_bw1),
    .search_start(search_start),
    .search_length(search_length),
    .xcorr_threshold(xcorr_threshold),
    .search_subband(search_subband),
    .rival_metric(rival_metric),
    .packet_dual(packet_dual),
    .packet_bandwidth(packet_bandwidth),
    .packet_cfo_word(packet_cfo_word),
    .packet_timing_index(packet_timing_index),
    .detect_index(detect_index),
    .packet_peak_metric(packet_peak_metric),
    .packet_confirmed(packet_confirmed),
    .state(state),
    .detect_event(detect_event),
    .abort_event(abort_event),
    .fe_agc_freeze(fe_agc_freeze),
    .fe_cfo_word(fe_cfo_word)
  );

  // register port and file
  cfg_port u_cfg_port (
    .reg_clk(reg_clk),
    .rst_n(register_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .request(cfg_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .acknowledge(cfg_acknowledge),
    .read_data(cfg_read_data),
    .core_rst_n(rst_n)
  );

  cfg_regs u_cfg_regs (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(cfg_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .acknowledge(cfg_acknowledge),
    .read_data(cfg_read_data),
    .register_rst_n(register_rst_n),
    .state(state),
    .packet_dual(packet_dual),
    .packet_bandwidth(packet_bandwidth),
    .detect_subband(detect_subband),
    .fe_agc_freeze(fe_agc_freeze),
    .packet_confirmed(packet_confirmed),
    .packet_cfo_word(packet_cfo_word),
    .packet_timing_index(packet_timing_index),
    .detect_index(detect_index),
    .packet_peak_metric(packet_peak_metric),
    .catchup_cycles(catchup_cycles),
    .catchup_results(catchup_results),
    .detect_event(detect_event),
    .abort_event(abort_event),
    .control_enable(control_enable),
    .auto_rearm(auto_rearm),
    .rearm(rearm),
    .full_shift(full_shift),
    .half_shift(half_shift),
    .reject_enable(reject_enable),
    .plateau_bw2(plateau_bw2),
    .plateau_bw1(plateau_bw1),
    .config_loop_periods(config_loop_periods),
    .config_search_offset(config_search_offset),
    .config_search_length(config_search_length),
    .config_xcorr_threshold(config_xcorr_threshold)
  );

  // detection front
  fe_capture u_fe_capture (
    .clk(search_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fe_c0_bw2_i(fe_c0_bw2_i),
    .fe_c0_bw2_q(fe_c0_bw2_q),
    .fe_c0_bw2_valid(fe_c0_bw2_valid),
    .fe_c1_bw2_i(fe_c1_bw2_i),
    .fe_c1_bw2_q(fe_c1_bw2_q),
    .fe_c1_bw2_valid(fe_c1_bw2_valid),
    .fe_c0_bw1_i(fe_c0_bw1_i),
    .fe_c0_bw1_q(fe_c0_bw1_q),
    .fe_c0_bw1_valid(fe_c0_bw1_valid),
    .fe_c1_bw1_i(fe_c1_bw1_i),
    .fe_c1_bw1_q(fe_c1_bw1_q),
    .fe_c1_bw1_valid(fe_c1_bw1_valid),
    .capture_index_bw2(capture_index_bw2),
    .capture_index_bw1(capture_index_bw1),
    .quant_valid(quant_valid),
    .quant_i_c0_bw2(quant_i_c0_bw2),
    .quant_q_c0_bw2(quant_q_c0_bw2),
    .quant_i_c1_bw2(quant_i_c1_bw2),
    .quant_q_c1_bw2(quant_q_c1_bw2),
    .quant_i_c0_bw1(quant_i_c0_bw1),
    .quant_q_c0_bw1(quant_q_c0_bw1),
    .quant_i_c1_bw1(quant_i_c1_bw1),
    .quant_q_c1_bw1(quant_q_c1_bw1),
    .write_valid_bw2(write_valid_bw2),
    .write_valid_bw1(write_valid_bw1),
    .write_index_bw2(write_index_bw2),
    .write_index_bw1(write_index_bw1),
    .write_data_c0_bw2(write_data_c0_bw2),
    .write_data_c1_bw2(write_data_c1_bw2),
    .write_data_c0_bw1(write_data_c0_bw1),
    .write_data_c1_bw1(write_data_c1_bw1)
  );

  stf_autocorr #(
    .PERIOD(STF_PERIOD_BW2)
  ) u_stf_autocorr_c0_bw2 (
    .clk(search_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quant_valid(quant_valid[STREAM_C0_BW2]),
    .quant_i(quant_i_c0_bw2),
    .quant_q(quant_q_c0_bw2),
    .corr_p_i(corr_p_i[STREAM_C0_BW2]),
    .corr_p_q(corr_p_q[STREAM_C0_BW2]),
    .corr_h_i(corr_h_i[STREAM_C0_BW2]),
    .corr_h_q(corr_h_q[STREAM_C0_BW2]),
    .corr_r(corr_r[STREAM_C0_BW2]),
    .corr_valid(corr_valid[STREAM_C0_BW2])
  );

  stf_autocorr #(
    .PERIOD(STF_PERIOD_BW2)
  ) u_stf_autocorr_c1_bw2 (
    .clk(search_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quant_valid(quant_valid[STREAM_C1_BW2]),
    .quant_i(quant_i_c1_bw2),
    .quant_q(quant_q_c1_bw2),
    .corr_p_i(corr_p_i[STREAM_C1_BW2]),
    .corr_p_q(corr_p_q[STREAM_C1_BW2]),
    .corr_h_i(corr_h_i[STREAM_C1_BW2]),
    .corr_h_q(corr_h_q[STREAM_C1_BW2]),
    .corr_r(corr_r[STREAM_C1_BW2]),
    .corr_valid(corr_valid[STREAM_C1_BW2])
  );

  stf_autocorr #(
    .PERIOD(STF_PERIOD_BW1)
  ) u_stf_autocorr_c0_bw1 (
    .clk(search_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quant_valid(quant_valid[STREAM_C0_BW1]),
    .quant_i(quant_i_c0_bw1),
    .quant_q(quant_q_c0_bw1),
    .corr_p_i(corr_p_i[STREAM_C0_BW1]),
    .corr_p_q(corr_p_q[STREAM_C0_BW1]),
    .corr_h_i(corr_h_i[STREAM_C0_BW1]),
    .corr_h_q(corr_h_q[STREAM_C0_BW1]),
    .corr_r(corr_r[STREAM_C0_BW1]),
    .corr_valid(corr_valid[STREAM_C0_BW1])
  );

  stf_autocorr #(
    .PERIOD(STF_PERIOD_BW1)
  ) u_stf_autocorr_c1_bw1 (
    .clk(search_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quant_valid(quant_valid[STREAM_C1_BW1]),
    .quant_i(quant_i_c1_bw1),
    .quant_q(quant_q_c1_bw1),
    .corr_p_i(corr_p_i[STREAM_C1_BW1]),
    .corr_p_q(corr_p_q[STREAM_C1_BW1]),
    .corr_h_i(corr_h_i[STREAM_C1_BW1]),
    .corr_h_q(corr_h_q[STREAM_C1_BW1]),
    .corr_r(corr_r[STREAM_C1_BW1]),
    .corr_valid(corr_valid[STREAM_C1_BW1])
  );

  stf_detect u_stf_detect (
    .clk(search_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .corr_p_i(corr_p_i),
    .corr_p_q(corr_p_q),
    .corr_h_i(corr_h_i),
    .corr_h_q(corr_h_q),
    .corr_r(corr_r),
    .corr_valid(corr_valid),
    .capture_index_bw2(capture_index_bw2),
    .capture_index_bw1(capture_index_bw1),
    .full_shift(full_shift),
    .half_shift(half_shift),
    .reject_enable(reject_enable),
    .plateau_bw2(plateau_bw2),
    .plateau_bw1(plateau_bw1),
    .detect_bw2(detect_bw2),
    .detect_bw1(detect_bw1),
    .pass_valid_bw2(pass_valid_bw2),
    .pass_bw2(pass_bw2),
    .pass_valid_bw1(pass_valid_bw1),
    .pass_bw1(pass_bw1),
    .strong_bw2(strong_bw2),
    .reference_index_bw2(detect_reference_index_bw2),
    .reference_index_bw1(detect_reference_index_bw1)
  );

  // history port 0
  history_ctrl u_history_ctrl (
    .clk(search_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid_bw2(write_valid_bw2),
    .write_valid_bw1(write_valid_bw1),
    .write_index_bw2(write_index_bw2),
    .write_index_bw1(write_index_bw1),
    .write_data_c0_bw2(write_data_c0_bw2),
    .write_data_c1_bw2(write_data_c1_bw2),
    .write_data_c0_bw1(write_data_c0_bw1),
    .write_data_c1_bw1(write_data_c1_bw1),
    .hist_read_req(hist_read_req),
    .hist_read_stream(hist_read_stream),
    .hist_read_addr(hist_read_addr),
    .hist_read_ready(hist_read_ready),
    .hist_read_valid(hist_read_valid),
    .hist_read_data(hist_read_data),
    .hist_write_req(hist_write_req),
    .hist_write_stream(hist_write_stream),
    .hist_write_addr(hist_write_addr),
    .hist_write_data(hist_write_data),
    .hist_write_ready(hist_write_ready),
    .stored_index_bw2(stored_index_bw2),
    .stored_index_bw1(stored_index_bw1),
    .port0_enable(port0_enable),
    .port0_write_enable(port0_write_enable),
    .port0_address(port0_address),
    .port0_wdata(port0_wdata),
    .port0_rdata(port0_rdata)
  );

  // CFO estimate, loop and correction
  cfo_autocorr u_cfo_autocorr (
    .clk(cfo_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfo_start(cfo_start),
    .reference_index_bw2(reference_index_bw2),
    .reference_index_bw1(reference_index_bw1),
    .strong_bw2(packet_strong_bw2),
    .loop_periods(loop_periods),
    .stored_index_bw2(stored_index_bw2),
    .stored_index_bw1(stored_index_bw1),
    .hist_read_req(hist_read_req),
    .hist_read_stream(hist_read_stream),
    .hist_read_addr(hist_read_addr),
    .hist_read_ready(hist_read_ready),
    .hist_read_valid(hist_read_valid),
    .hist_read_data(hist_read_data),
    .correct_read_req(correct_read_req),
    .correct_read_stream(correct_read_stream),
    .correct_read_addr(correct_read_addr),
    .bandwidth_valid(bandwidth_valid),
    .dual(dual),
    .estimate_valid(estimate_valid),
    .estimate_i(estimate_i),
    .estimate_q(estimate_q)
  );

  rotator u_rotator (
    .clk(cfo_clk),
    .rst_n(rst_n),
    .flush(rotator_flush),
    .in_valid(rotator_in_valid),
    .in_rotate(rotator_in_rotate),
    .in_normalize(rotator_in_normalize),
    .in_scale(rotator_in_scale),
    .in_x(rotator_in_x),
    .in_y(rotator_in_y),
    .in_angle(rotator_in_angle),
    .out_valid(rotator_out_valid),
    .out_x(rotator_out_x),
    .out_y(rotator_out_y),
    .out_angle(rotator_out_angle),
    .sample_valid(rotator_sample_valid),
    .sample_i(rotator_sample_i),
    .sample_q(rotator_sample_q)
  );

  cfo_loop u_cfo_loop (
    .clk(cfo_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfo_start(cfo_start),
    .correct_start(correct_start),
    .loop_periods(loop_periods),
    .search_start_bw2(search_start_bw2),
    .search_start_bw1(search_start_bw1),
    .capture_index_bw2(capture_index_bw2),
    .capture_index_bw1(capture_index_bw1),
    .stored_index_bw2(stored_index_bw2),
    .stored_index_bw1(stored_index_bw1),
    .bandwidth_valid(bandwidth_valid),
    .dual(dual),
    .estimate_valid(estimate_valid),
    .estimate_i(estimate_i),
    .estimate_q(estimate_q),
    .cfo_done(cfo_done),
    .cfo_word(cfo_word),
    .correct_done(correct_done),
    .correct_read_req(correct_read_req),
    .correct_read_stream(correct_read_stream),
    .correct_read_addr(correct_read_addr),
    .hist_read_ready(hist_read_ready),
    .hist_read_valid(hist_read_valid),
    .hist_read_data(hist_read_data),
    .hist_write_req(hist_write_req),
    .hist_write_stream(hist_write_stream),
    .hist_write_addr(hist_write_addr),
    .hist_write_data(hist_write_data),
    .hist_write_ready(hist_write_ready),
    .rotator_flush(rotator_flush),
    .rotator_in_valid(rotator_in_valid),
    .rotator_in_rotate(rotator_in_rotate),
    .rotator_in_normalize(rotator_in_normalize),
    .rotator_in_scale(rotator_in_scale),
    .rotator_in_x(rotator_in_x),
    .rotator_in_y(rotator_in_y),
    .rotator_in_angle(rotator_in_angle),
    .rotator_out_valid(rotator_out_valid),
    .rotator_out_x(rotator_out_x),
    .rotator_out_y(rotator_out_y),
    .rotator_out_angle(rotator_out_angle),
    .rotator_sample_valid(rotator_sample_valid),
    .rotator_sample_i(rotator_sample_i),
    .rotator_sample_q(rotator_sample_q)
  );

  // timing search
  xcorr_array u_xcorr_array (
    .clk(xcorr_clk),
    .rst_n(rst_n),
    .xcorr_start(xcorr_start),
    .bandwidth(search_subband),
    .search_start(search_start),
    .search_length(search_length),
    .stored_index_bw2(stored_index_bw2),
    .stored_index_bw1(stored_index_bw1),
    .hist_port1_en_bw2(hist_port1_en_bw2),
    .hist_port1_en_bw1(hist_port1_en_bw1),
    .hist_port1_addr(hist_port1_addr),
    .hist_port1_data_c0_bw2(hist_port1_data_c0_bw2),
    .hist_port1_data_c1_bw2(hist_port1_data_c1_bw2),
    .hist_port1_data_c0_bw1(hist_port1_data_c0_bw1),
    .hist_port1_data_c1_bw1(hist_port1_data_c1_bw1),
    .average_read_en(average_read_en),
    .average_read_addr(average_read_addr),
    .average_read_data_c0(average_read_data_c0),
    .average_read_data_c1(average_read_data_c1),
    .result_valid(result_valid),
    .result_chain(result_chain),
    .result_i(result_i),
    .result_q(result_q),
    .result_offset(result_offset),
    .result_confirm(result_confirm),
    .search_end(search_end),
    .confirm_end(confirm_end),
    .peak_valid(peak_valid),
    .peak_offset(peak_offset),
    .catchup_cycles(catchup_cycles),
    .catchup_results(catchup_results)
  );

  xcorr_peak u_xcorr_peak (
    .clk(xcorr_clk),
    .rst_n(rst_n),
    .xcorr_start(xcorr_start),
    .bandwidth(search_subband),
    .search_start(search_start),
    .xcorr_threshold(xcorr_threshold),
    .rival_metric(rival_metric),
    .result_valid(result_valid),
    .result_chain(result_chain),
    .result_i(result_i),
    .result_q(result_q),
    .result_offset(result_offset),
    .result_confirm(result_confirm),
    .search_end(search_end),
    .confirm_end(confirm_end),
    .peak_valid(peak_valid),
    .peak_offset(peak_offset),
    .xcorr_done(xcorr_done),
    .xcorr_found(xcorr_found),
    .xcorr_beats_rival(xcorr_beats_rival),
    .timing_index(timing_index),
    .peak_metric(peak_metric)
  );

  // averaging and hand-over
  ltf_average u_ltf_average (
    .clk(avg_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .average_start(average_start),
    .bandwidth(search_subband),
    .timing_index(packet_timing_index),
    .stored_index_bw2(stored_index_bw2),
    .stored_index_bw1(stored_index_bw1),
    .average_done(average_done),
    .average_read_en(average_read_en),
    .average_read_addr(average_read_addr),
    .average_read_data_c0(average_read_data_c0),
    .average_read_data_c1(average_read_data_c1),
    .avg_en(avg_en),
    .avg_we(avg_we),
    .avg_addr(avg_addr),
    .avg_wdata_c0(avg_wdata_c0),
    .avg_wdata_c1(avg_wdata_c1),
    .avg_rdata_c0(avg_rdata_c0),
    .avg_rdata_c1(avg_rdata_c1),
    .readout_en(readout_en),
    .readout_addr(readout_addr),
    .readout_valid(readout_valid),
    .readout_data_c0(readout_data_c0),
    .readout_data_c1(readout_data_c1)
  );

  dm_port u_dm_port (
    .clk(avg_clk),
    .rst_n(rst_n),
    .handover_start(handover_start),
    .bandwidth(packet_bandwidth),
    .timing_index(packet_timing_index),
    .cfo_word(packet_cfo_word),
    .detect_index(detect_index),
    .handover_done(handover_done),
    .readout_en(readout_en),
    .readout_addr(readout_addr),
    .readout_valid(readout_valid),
    .readout_data_c0(readout_data_c0),
    .readout_data_c1(readout_data_c1),
    .dm_valid(dm_valid),
    .dm_first(dm_first),
    .dm_last(dm_last),
    .dm_data(dm_data),
    .dm_ready(dm_ready)
  );

  // gate each history memory's port 0 on its own access
  local_clock_gate u_hist_gate_c0_bw2 (
    .clk(search_clk),
    .enable(port0_enable[STREAM_C0_BW2]),
    .test_enable(scan_en),
    .gated_clk(history_clk_c0_bw2)
  );

  local_clock_gate u_hist_gate_c1_bw2 (
    .clk(search_clk),
    .enable(port0_enable[STREAM_C1_BW2]),
    .test_enable(scan_en),
    .gated_clk(history_clk_c1_bw2)
  );

  local_clock_gate u_hist_gate_c0_bw1 (
    .clk(search_clk),
    .enable(port0_enable[STREAM_C0_BW1]),
    .test_enable(scan_en),
    .gated_clk(history_clk_c0_bw1)
  );

  local_clock_gate u_hist_gate_c1_bw1 (
    .clk(search_clk),
    .enable(port0_enable[STREAM_C1_BW1]),
    .test_enable(scan_en),
    .gated_clk(history_clk_c1_bw1)
  );

  // history memories
  sram_512x32 u_hist_c0_bw2 (
    .clk0(history_clk_c0_bw2),
    .en0(port0_enable[STREAM_C0_BW2]),
    .we0(port0_write_enable[STREAM_C0_BW2]),
    .addr0(port0_address[STREAM_C0_BW2]),
    .wdata0(port0_wdata[STREAM_C0_BW2]),
    .rdata0(port0_rdata[STREAM_C0_BW2]),
    .clk1(xcorr_clk),
    .en1(hist_port1_en_bw2),
    .addr1(hist_port1_addr),
    .rdata1(hist_port1_data_c0_bw2)
  );

  sram_512x32 u_hist_c1_bw2 (
    .clk0(history_clk_c1_bw2),
    .en0(port0_enable[STREAM_C1_BW2]),
    .we0(port0_write_enable[STREAM_C1_BW2]),
    .addr0(port0_address[STREAM_C1_BW2]),
    .wdata0(port0_wdata[STREAM_C1_BW2]),
    .rdata0(port0_rdata[STREAM_C1_BW2]),
    .clk1(xcorr_clk),
    .en1(hist_port1_en_bw2),
    .addr1(hist_port1_addr),
    .rdata1(hist_port1_data_c1_bw2)
  );

  sram_512x32 u_hist_c0_bw1 (
    .clk0(history_clk_c0_bw1),
    .en0(port0_enable[STREAM_C0_BW1]),
    .we0(port0_write_enable[STREAM_C0_BW1]),
    .addr0(port0_address[STREAM_C0_BW1]),
    .wdata0(port0_wdata[STREAM_C0_BW1]),
    .rdata0(port0_rdata[STREAM_C0_BW1]),
    .clk1(xcorr_clk),
    .en1(hist_port1_en_bw1),
    .addr1(hist_port1_addr),
    .rdata1(hist_port1_data_c0_bw1)
  );

  sram_512x32 u_hist_c1_bw1 (
    .clk0(history_clk_c1_bw1),
    .en0(port0_enable[STREAM_C1_BW1]),
    .we0(port0_write_enable[STREAM_C1_BW1]),
    .addr0(port0_address[STREAM_C1_BW1]),
    .wdata0(port0_wdata[STREAM_C1_BW1]),
    .rdata0(port0_rdata[STREAM_C1_BW1]),
    .clk1(xcorr_clk),
    .en1(hist_port1_en_bw1),
    .addr1(hist_port1_addr),
    .rdata1(hist_port1_data_c1_bw1)
  );

  // averaging memories
  sram_256x32 u_avg_c0 (
    .clk0(avg_clk),
    .en0(avg_en),
    .we0(avg_we),
    .addr0(avg_addr),
    .wdata0(avg_wdata_c0),
    .rdata0(avg_rdata_c0)
  );

  sram_256x32 u_avg_c1 (
    .clk0(avg_clk),
    .en0(avg_en),
    .we0(avg_we),
    .addr0(avg_addr),
    .wdata0(avg_wdata_c1),
    .rdata0(avg_rdata_c1)
  );

endmodule
