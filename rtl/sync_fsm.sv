// Packet state machine
module sync_fsm
  import styrax_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // detection
  input  logic detect_bw2,
  input  logic detect_bw1,
  input  logic pass_valid_bw2,
  input  logic pass_bw2,
  input  logic pass_valid_bw1,
  input  logic pass_bw1,
  input  logic strong_bw2,
  input  logic [15:0] reference_index_bw2,
  input  logic [15:0] reference_index_bw1,

  // configuration
  input  logic control_enable,
  input  logic auto_rearm,
  input  logic rearm,
  input  logic [2:0] config_loop_periods,
  input  logic [15:0] config_search_offset,
  input  logic [9:0] config_search_length,
  input  logic [15:0] config_xcorr_threshold,

  // CFO unit
  input  logic bandwidth_valid,
  input  logic dual,
  input  logic cfo_done,
  input  logic [15:0] cfo_word,
  input  logic correct_done,

  // correlator
  input  logic xcorr_done,
  input  logic xcorr_found,
  input  logic xcorr_beats_rival,
  input  logic [15:0] timing_index,
  input  logic [22:0] peak_metric,

  // averaging and hand-over
  input  logic average_done,
  input  logic handover_done,

  // regional clock gates
  output logic gate_enable_search,
  output logic gate_enable_cfo,
  output logic gate_enable_xcorr,
  output logic gate_enable_avg,

  // unit starts
  output logic cfo_start,
  output logic correct_start,
  output logic xcorr_start,
  output logic average_start,
  output logic handover_start,

  // packet values
  output logic detect_subband,
  output logic [15:0] packet_reference_index_bw2,
  output logic [15:0] packet_reference_index_bw1,
  output logic packet_strong_bw2,
  output logic [2:0] loop_periods,
  output logic [15:0] search_start_bw2,
  output logic [15:0] search_start_bw1,
  output logic [15:0] search_start,
  output logic [9:0] search_length,
  output logic [15:0] xcorr_threshold,
  output logic search_subband,
  output logic [22:0] rival_metric,
  output logic packet_dual,
  output logic packet_bandwidth,
  output logic [15:0] packet_cfo_word,
  output logic [15:0] packet_timing_index,
  output logic [15:0] detect_index,
  output logic [15:0] packet_peak_metric,
  output logic packet_confirmed,

  // status and events
  output state_t state,
  output logic detect_event,
  output logic abort_event,

  // front end
  output logic fe_agc_freeze,
  output logic [15:0] fe_cfo_word
);

  state_t next_state;
  state_t leave_state;
  logic detect_any;
  logic fail_now;
  logic pass_now;
  logic [2:0] fail_count;
  logic plateau_lost;
  logic [14:0] deadline_count;
  logic [14:0] deadline_last;
  logic deadline_expired;
  logic in_deadline;
  logic xcorr_result;
  logic first_result;
  logic second_result;
  logic second_wins;
  logic first_confirmed;
  logic average_between;
  logic second_armed;
  logic cfo_taken;
  logic [9:0] clamped_length;
  logic detect_clk;
  logic [2:0] resume_count;

  // decode region membership
  function automatic logic in_cfo_region(state_t value);
    return (value == STATE_CFO) || (value == STATE_CORRECT);
  endfunction

  function automatic logic in_xcorr_region(state_t value);
    return (value == STATE_XCORR) || (value == STATE_AVERAGE) || (value == STATE_XCORR_BW1);
  endfunction

  function automatic logic in_avg_region(state_t value);
    return (value == STATE_AVERAGE) || (value == STATE_HANDOVER);
  endfunction

  function automatic logic in_packet(state_t value);
    return (value != STATE_IDLE) && (value != STATE_SEARCH);
  endfunction

  // detection and plateau loss
  // The search region's clock stops in IDLE with a sample part way along the detection pipeline, and that sample
  // completes within the first RESUME_EDGES edges after the return. It still counts, but its completion was
  // dropped with the enable and must not start a packet.
  assign detect_any = (detect_bw2 | detect_bw1) & (resume_count == 3'd0);
  assign fail_now = detect_subband ? (pass_valid_bw1 & ~pass_bw1) : (pass_valid_bw2 & ~pass_bw2);
  assign pass_now = detect_subband ? (pass_valid_bw1 & pass_bw1) : (pass_valid_bw2 & pass_bw2);
  assign plateau_lost = (fail_count == 3'(PLATEAU_LOSS_SAMPLES - 1)) & fail_now;

  // leave a packet for search, or IDLE when disabled
  assign leave_state = control_enable ? STATE_SEARCH : STATE_IDLE;

  // dual packet: the 1 MHz result wins if confirmed and not beaten by a confirmed 2 MHz peak
  assign average_between = packet_dual & ~search_subband;
  assign second_wins = xcorr_found & (~first_confirmed | xcorr_beats_rival);

  // next state
  // Keep these conditions on registered inputs only: the gate enables below decode the next
  // state and must reach the gates, which see the clock about 3 ns early, within the cycle.
  always_comb begin
    next_state = state;
    abort_event = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (control_enable) begin
          next_state = STATE_SEARCH;
        end
      end
      STATE_SEARCH: begin
        if (!control_enable) begin
          next_state = STATE_IDLE;
        end else if (detect_any) begin
          next_state = STATE_CFO;
        end
      end
      STATE_CFO: begin
        if (deadline_expired || plateau_lost) begin
          next_state = leave_state;
          abort_event = 1'b1;
        end else if (cfo_done) begin
          next_state = STATE_CORRECT;
        end
      end
      STATE_CORRECT: begin
        if (deadline_expired) begin
          next_state = leave_state;
          abort_event = 1'b1;
        end else if (correct_done) begin
          next_state = STATE_XCORR;
        end
      end
      STATE_XCORR: begin
        if (deadline_expired || (xcorr_done && !xcorr_found && !packet_dual)) begin
          next_state = leave_state;
          abort_event = 1'b1;
        end else if (xcorr_done && xcorr_found) begin
          next_state = STATE_AVERAGE;
        end else if (xcorr_done) begin
          next_state = STATE_XCORR_BW1;
        end
      end
      STATE_AVERAGE: begin
        if (deadline_expired && average_between) begin
          next_state = leave_state;
          abort_event = 1'b1;
        end else if (average_done && average_between) begin
          next_state = STATE_XCORR_BW1;
        end else if (average_done) begin
          next_state = STATE_HANDOVER;
        end
      end
      STATE_XCORR_BW1: begin
        if (deadline_expired || (second_armed && xcorr_done && !second_wins && !first_confirmed)) begin
          next_state = leave_state;
          abort_event = 1'b1;
        end else if (second_armed && xcorr_done && second_wins) begin
          next_state = STATE_AVERAGE;
        end else if (second_armed && xcorr_done) begin
          next_state = STATE_HANDOVER;
        end
      end
      STATE_HANDOVER: begin
        if (handover_done) begin
          next_state = STATE_DONE;
        end
      end
      default: begin
        if (rearm || auto_rearm) begin
          next_state = leave_state;
        end
      end
    endcase
  end

  assign detect_event = (state == STATE_SEARCH) & control_enable & detect_any;
  assign cfo_taken = (state == STATE_CFO) & ~deadline_expired & ~plateau_lost & cfo_done;
  assign first_result = (state == STATE_XCORR) & ~deadline_expired & xcorr_done;
  assign second_result = (state == STATE_XCORR_BW1) & second_armed & ~deadline_expired & xcorr_done;
  assign xcorr_result = first_result | second_result;

  // open each gate for the state and the next state
  assign gate_enable_search = (state != STATE_IDLE) | (next_state != STATE_IDLE);
  assign gate_enable_cfo = in_cfo_region(state) | in_cfo_region(next_state);
  assign gate_enable_xcorr = in_xcorr_region(state) | in_xcorr_region(next_state);
  assign gate_enable_avg = in_avg_region(state) | in_avg_region(next_state);

  // decode unit starts
  assign cfo_start = (state == STATE_CFO);
  assign correct_start = (state == STATE_CORRECT);
  assign xcorr_start = (state == STATE_XCORR) | ((state == STATE_XCORR_BW1) & second_armed);
  assign average_start = (state == STATE_AVERAGE);
  assign handover_start = (state == STATE_HANDOVER);

  // register state, freeze and front-end word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      fe_agc_freeze <= 1'b0;
      fe_cfo_word <= '0;
    end else begin
      state <= next_state;
      fe_agc_freeze <= in_packet(next_state);
      if (!in_packet(next_state)) begin
        fe_cfo_word <= '0;
      end else if (cfo_taken) begin
        fe_cfo_word <= cfo_word;
      end
    end
  end

  // count the edges after a return from IDLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_count <= '0;
    end else if (state == STATE_IDLE && next_state == STATE_SEARCH) begin
      resume_count <= 3'(RESUME_EDGES);
    end else if (resume_count != 3'd0) begin
      resume_count <= resume_count - 3'd1;
    end
  end

  // count failing samples in CFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= '0;
    end else if (state != STATE_CFO) begin
      fail_count <= '0;
    end else if (fail_now) begin
      fail_count <= fail_count + 3'd1;
    end else if (pass_now) begin
      fail_count <= '0;
    end
  end

  // Hold the correlator start low in the first cycle of the second search, so that the correlator
  // and the peak search see a low start between the two searches and return to idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_armed <= 1'b0;
    end else begin
      second_armed <= (state == STATE_XCORR_BW1);
    end
  end

  // count the deadline from the freeze edge
  assign in_deadline = (state == STATE_CFO) | (state == STATE_CORRECT) | (state == STATE_XCORR) |
                       (state == STATE_XCORR_BW1) | ((state == STATE_AVERAGE) & average_between);

  // Set the flag one cycle ahead, so that the state leaves a counted state exactly at the edge that
  // ends the deadline, with the next-state logic reading a register.
  assign deadline_last = packet_dual ? 15'(DEADLINE_BW1 - 2) : 15'(DEADLINE_BW2 - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline_count <= '0;
      deadline_expired <= 1'b0;
    end else if (detect_event) begin
      deadline_count <= '0;
      deadline_expired <= 1'b0;
    end else if (in_deadline) begin
      deadline_count <= deadline_count + 15'd1;
      deadline_expired <= (deadline_count >= deadline_last);
    end
  end

  // clamp the search length to 1..320
  always_comb begin
    clamped_length = config_search_length;
    if (config_search_length == 10'd0) begin
      clamped_length = 10'd1;
    end else if (config_search_length > 10'(SEARCH_LENGTH_MAX)) begin
      clamped_length = 10'(SEARCH_LENGTH_MAX);
    end
  end

  // gate the packet values on a detection
  // A reset held from power-up has no falling edge, so the gate also opens during reset and the registers
  // behind it clear on a clock edge.
  local_clock_gate u_clock_gate_detect (
    .clk(clk),
    .enable(detect_event | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(detect_clk)
  );

  // take packet values at detection
  // Outside reset the gate opens only on a detection.
  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_subband <= 1'b0;
      packet_reference_index_bw2 <= '0;
      packet_reference_index_bw1 <= '0;
      packet_strong_bw2 <= 1'b0;
      search_start_bw2 <= '0;
      search_start_bw1 <= '0;
      loop_periods <= '0;
      search_length <= '0;
      xcorr_threshold <= '0;
    end else begin
      detect_subband <= ~detect_bw2;
      packet_reference_index_bw2 <= reference_index_bw2;
      packet_reference_index_bw1 <= reference_index_bw1;
      packet_strong_bw2 <= strong_bw2;
      search_start_bw2 <= reference_index_bw2 + config_search_offset;
      search_start_bw1 <= reference_index_bw1 + config_search_offset;
      loop_periods <= config_loop_periods;
      search_length <= clamped_length;
      xcorr_threshold <= config_xcorr_threshold;
    end
  end

  // keep the band decision, the decided bandwidth and its index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_dual <= 1'b0;
      packet_bandwidth <= 1'b0;
      detect_index <= '0;
    end else if (detect_event) begin
      packet_dual <= 1'b0;
      packet_bandwidth <= 1'b0;
      detect_index <= detect_bw2 ? reference_index_bw2 : reference_index_bw1;
    end else if ((state == STATE_CFO) && bandwidth_valid) begin
      packet_dual <= dual;
      if (!dual) begin
        detect_index <= packet_reference_index_bw2;
      end
    end else if (second_result && (second_wins || first_confirmed)) begin
      packet_bandwidth <= second_wins;
      detect_index <= second_wins ? packet_reference_index_bw1 : packet_reference_index_bw2;
    end
  end

  // select the subband of the current search or average
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_subband <= 1'b0;
    end else if (detect_event) begin
      search_subband <= 1'b0;
    end else if (next_state == STATE_XCORR_BW1) begin
      search_subband <= 1'b1;
    end
  end

  assign search_start = search_subband ? search_start_bw1 : search_start_bw2;

  // keep the first search's result for the outcome of a dual packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_confirmed <= 1'b0;
      rival_metric <= '0;
    end else if (detect_event) begin
      first_confirmed <= 1'b0;
      rival_metric <= '0;
    end else if (first_result) begin
      first_confirmed <= xcorr_found;
      rival_metric <= peak_metric;
    end
  end

  // keep the final word for the header and CFO_WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_cfo_word <= '0;
    end else if (cfo_taken) begin
      packet_cfo_word <= cfo_word;
    end
  end

  // keep the search result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_timing_index <= '0;
      packet_peak_metric <= '0;
      packet_confirmed <= 1'b0;
    end else begin
      if (xcorr_result) begin
        packet_peak_metric <= peak_metric[22:7];
      end
      if ((first_result && xcorr_found) || (second_result && second_wins)) begin
        packet_timing_index <= timing_index;
      end
      if (abort_event) begin
        packet_confirmed <= 1'b0;
      end else if (first_result) begin
        packet_confirmed <= xcorr_found;
      end else if (second_result) begin
        packet_confirmed <= second_wins | first_confirmed;
      end
    end
  end

endmodule
