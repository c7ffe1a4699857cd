// Dual packet end testbench

`timescale 1ns/1ps

module dual_end_tb;

  import styrax_pkg::LANES;

  // Inputs are driven and outputs sampled at the falling edge of core_clk. A strobe driven after rising edge c is
  // captured at edge c + 1, and an output seen high after edge c was loaded at edge c.

  // register addresses
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PLATEAU_BW2 = 8'h04;
  localparam logic [7:0] ADDR_LOOP_PERIODS = 8'h06;
  localparam logic [7:0] ADDR_SEARCH_OFFSET = 8'h07;
  localparam logic [7:0] ADDR_SEARCH_LENGTH = 8'h08;
  localparam logic [7:0] ADDR_XCORR_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_DETECT_INDEX = 8'h0C;
  localparam logic [7:0] ADDR_DETECT_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_ABORT_COUNT = 8'h0E;

  // states, as STATUS[3:0] reads them
  localparam int STATE_SEARCH = 1;
  localparam int STATE_CORRECT = 3;
  localparam int STATE_XCORR = 4;
  localparam int STATE_AVERAGE = 5;
  localparam int STATE_XCORR_BW1 = 8;

  // packet settings
  localparam int SEARCH_LENGTH = 320;
  localparam int PLATEAU_BW2 = 64;
  localparam int PLATEAU_BW2_LONGEST = 1023;
  localparam int FREEZE_EDGE = 7;
  localparam int DEADLINE = 25600;

  // STF of both subbands: a Zadoff-Chu sequence of one period, chain 1 carrying chain 0 times j. Both subbands
  // have the same power, so the band ratio is 1 and the band decision leaves every packet dual.
  localparam int PERIOD_BW2 = 32;
  localparam int PERIOD_BW1 = 16;
  localparam real AMPLITUDE = 1000.0;

  // The STF runs on past the last loop period at LOOP_PERIODS 7, so that the plateau holds through CFO.
  localparam int TAIL_BW2 = 300;
  localparam int TAIL_BW1 = 150;

  // zeros between packets, more than the 2W samples that the sliding sums hold
  localparam int GAP_SAMPLES = 96;

  // The late-peak stimulus places the 2 MHz LTS, as the correlator's reference holds it, on the last searched
  // position, so that the peak lies there and the confirmation pass runs. The metric stays far below the
  // threshold of 0xFFFF.
  localparam int REFERENCE_SCALE = 256;
  localparam int TAPS = 128;

  // correlator pass kinds and the sequencer state that holds the catch-up count, as xcorr_array numbers them
  localparam logic [1:0] PASS_LIVE = 2'd1;
  localparam logic [1:0] PASS_CONFIRM = 2'd2;
  localparam logic [4:0] SEQUENCE_SETUP_CATCHUP = 5'd4;

  // timing and limits
  localparam real CORE_PERIOD_NS = 12.5;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam int STREAM_START = 200;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int DETECT_TIMEOUT = 20 * 600;
  localparam int END_TIMEOUT = DEADLINE + 1000;
  localparam int MAX_ERRORS = 20;

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic [11:0] fe_c0_bw2_i;
  logic [11:0] fe_c0_bw2_q;
  logic fe_c0_bw2_valid;
  logic [11:0] fe_c1_bw2_i;
  logic [11:0] fe_c1_bw2_q;
  logic fe_c1_bw2_valid;
  logic [11:0] fe_c0_bw1_i;
  logic [11:0] fe_c0_bw1_q;
  logic fe_c0_bw1_valid;
  logic [11:0] fe_c1_bw1_i;
  logic [11:0] fe_c1_bw1_q;
  logic fe_c1_bw1_valid;
  logic [15:0] fe_cfo_word;
  logic fe_agc_freeze;
  logic dm_valid;
  logic dm_first;
  logic dm_last;
  logic [63:0] dm_data;
  logic dm_ready;
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [15:0] cfg_wdata;
  logic cfg_ack;
  logic [15:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  styrax_sync dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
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
    .fe_cfo_word(fe_cfo_word),
    .fe_agc_freeze(fe_agc_freeze),
    .dm_valid(dm_valid),
    .dm_first(dm_first),
    .dm_last(dm_last),
    .dm_data(dm_data),
    .dm_ready(dm_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  int bw1_delay = 0;
  int detect_bw1 = 0;
  int parities = 2;
  int loops_low = 2;
  int loops_high = 6;
  int offset_low = 154;
  int offset_high = 157;
  int peaks = 2;
  int xcorr_threshold = 16'hFFFF;
  bit trace = 1'b0;

  int error_count = 0;
  int packet_count = 0;
  int cycle = 0;

  function automatic void report_error(string message);
    error_count++;
    $display("DUAL END ERROR at cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("DUAL END FAIL: stopping after %0d errors", error_count);
      $fatal(1, "dual_end_tb: %0d errors", error_count);
    end
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    #(CORE_PERIOD_NS / 2.0);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // STF patterns, rounded to 12 bits with halves up
  logic [11:0] pattern_i_bw2 [PERIOD_BW2];
  logic [11:0] pattern_q_bw2 [PERIOD_BW2];
  logic [11:0] pattern_i_bw1 [PERIOD_BW1];
  logic [11:0] pattern_q_bw1 [PERIOD_BW1];

  initial begin
    real phase;
    for (int n = 0; n < PERIOD_BW2; n++) begin
      phase = -3.14159265358979323846 * real'(n * n) / real'(PERIOD_BW2);
      pattern_i_bw2[n] = 12'($rtoi($floor(AMPLITUDE * $cos(phase) + 0.5)));
      pattern_q_bw2[n] = 12'($rtoi($floor(AMPLITUDE * $sin(phase) + 0.5)));
    end
    for (int n = 0; n < PERIOD_BW1; n++) begin
      phase = -3.14159265358979323846 * real'(n * n) / real'(PERIOD_BW1);
      pattern_i_bw1[n] = 12'($rtoi($floor(AMPLITUDE * $cos(phase) + 0.5)));
      pattern_q_bw1[n] = 12'($rtoi($floor(AMPLITUDE * $sin(phase) + 0.5)));
    end
  end

  // 2 MHz reference, read from the design's own ROM
  logic [6:0] rom_tap;
  logic [7:0] rom_word;
  logic signed [3:0] reference_i [TAPS];
  logic signed [3:0] reference_q [TAPS];

  xcorr_reference_rom u_reference_rom (
    .bandwidth(1'b0),
    .tap(rom_tap),
    .word(rom_word)
  );

  initial begin
    for (int k = 0; k < TAPS; k++) begin
      rom_tap = 7'(k);
      #0.01;
      reference_i[k] = rom_word[7:4];
      reference_q[k] = rom_word[3:0];
    end
  end

  // Front end. Sample n of the 2 MHz subband is launched in cycle launch_first_bw2 + 20 n, sample j of the 1 MHz
  // subband bw1_delay cycles after launch_first_bw2 + 40 j.
  bit streams_on = 1'b0;
  int launch_first_bw2 = 0;
  int launch_first_bw1 = 0;
  int index_bw2 = 0;
  int index_bw1 = 0;
  int stf_first_bw2 = 0;
  int stf_end_bw2 = 0;
  int stf_first_bw1 = 0;
  int stf_end_bw1 = 0;
  int copy_first_bw2 = -1;

  function automatic int capture_bw2(int index);
    return launch_first_bw2 + 1 + 20 * index;
  endfunction

  function automatic int capture_bw1(int index);
    return launch_first_bw1 + 1 + 40 * index;
  endfunction

  always @(negedge core_clk) begin : front_end
    int phase;
    int tap;
    {fe_c0_bw2_i, fe_c0_bw2_q, fe_c1_bw2_i, fe_c1_bw2_q} = 48'h0;
    {fe_c0_bw1_i, fe_c0_bw1_q, fe_c1_bw1_i, fe_c1_bw1_q} = 48'h0;
    fe_c0_bw2_valid = 1'b0;
    fe_c1_bw2_valid = 1'b0;
    fe_c0_bw1_valid = 1'b0;
    fe_c1_bw1_valid = 1'b0;

    // 2 MHz subband: STF, zeros, and the LTS on the last position for a late peak
    if (streams_on && cycle == launch_first_bw2 + 20 * index_bw2) begin
      if (index_bw2 >= stf_first_bw2 && index_bw2 < stf_end_bw2) begin
        phase = (index_bw2 - stf_first_bw2) % PERIOD_BW2;
        fe_c0_bw2_i = pattern_i_bw2[phase];
        fe_c0_bw2_q = pattern_q_bw2[phase];
        fe_c1_bw2_i = -pattern_q_bw2[phase];
        fe_c1_bw2_q = pattern_i_bw2[phase];
      end else if (copy_first_bw2 >= 0 && index_bw2 >= copy_first_bw2 && index_bw2 < copy_first_bw2 + TAPS) begin
        tap = index_bw2 - copy_first_bw2;
        fe_c0_bw2_i = 12'(REFERENCE_SCALE * int'(reference_i[tap]));
        fe_c0_bw2_q = 12'(REFERENCE_SCALE * int'(reference_q[tap]));
        fe_c1_bw2_i = fe_c0_bw2_i;
        fe_c1_bw2_q = fe_c0_bw2_q;
      end
      fe_c0_bw2_valid = 1'b1;
      fe_c1_bw2_valid = 1'b1;
      index_bw2++;
    end

    // 1 MHz subband: STF, then zeros
    if (streams_on && cycle == launch_first_bw1 + 40 * index_bw1) begin
      if (index_bw1 >= stf_first_bw1 && index_bw1 < stf_end_bw1) begin
        phase = (index_bw1 - stf_first_bw1) % PERIOD_BW1;
        fe_c0_bw1_i = pattern_i_bw1[phase];
        fe_c0_bw1_q = pattern_q_bw1[phase];
        fe_c1_bw1_i = -pattern_q_bw1[phase];
        fe_c1_bw1_q = pattern_i_bw1[phase];
      end
      fe_c0_bw1_valid = 1'b1;
      fe_c1_bw1_valid = 1'b1;
      index_bw1++;
    end
  end

  // Packet watch. The state, the word load, the search ends and the confirmation pass are read inside the
  // design only to place the steps. The figure itself comes from fe_agc_freeze.
  int freeze_rise = -1;
  int freeze_fall = -1;
  int word_edge = -1;
  int correct_edge = -1;
  int xcorr_edge = -1;
  int average_edge = -1;
  int second_edge = -1;
  int search_end_bw2 = -1;
  int search_end_bw1 = -1;
  int leave_state = -1;
  int catchup_count_bw1 = -1;
  int word = 0;
  bit confirm_ran = 1'b0;
  bit deadline_seen = 1'b0;
  bit freeze_seen = 1'b0;
  int state_seen = STATE_SEARCH;

  function automatic void clear_watch();
    freeze_rise = -1;
    freeze_fall = -1;
    word_edge = -1;
    correct_edge = -1;
    xcorr_edge = -1;
    average_edge = -1;
    second_edge = -1;
    search_end_bw2 = -1;
    search_end_bw1 = -1;
    leave_state = -1;
    catchup_count_bw1 = -1;
    word = 0;
    confirm_ran = 1'b0;
    deadline_seen = 1'b0;
  endfunction

  always @(negedge core_clk) begin : watch
    int state;
    state = int'(dut.state);
    if (core_rst_n === 1'b1) begin
      if (fe_agc_freeze === 1'b1 && !freeze_seen) begin
        freeze_rise = cycle;
      end
      if (fe_agc_freeze !== 1'b1 && freeze_seen) begin
        freeze_fall = cycle;
      end
      freeze_seen = (fe_agc_freeze === 1'b1);
      if (state != state_seen) begin
        case (state)
          STATE_CORRECT: correct_edge = cycle;
          STATE_XCORR: xcorr_edge = cycle;
          STATE_AVERAGE: average_edge = cycle;
          STATE_XCORR_BW1: second_edge = cycle;
          default: ;
        endcase
        if (state == STATE_SEARCH) begin
          leave_state = state_seen;
        end
        state_seen = state;
      end
      if (dut.u_sync_fsm.cfo_taken) begin
        word_edge = cycle + 1;
        word = int'($signed(dut.u_sync_fsm.cfo_word));
      end
      if (dut.u_sync_fsm.deadline_expired) begin
        deadline_seen = 1'b1;
      end
      if (dut.u_xcorr_array.search_end) begin
        if (state == STATE_XCORR) begin
          search_end_bw2 = cycle;
        end else begin
          search_end_bw1 = cycle;
        end
      end
      if (dut.u_xcorr_array.issue_first && 2'(dut.u_xcorr_array.pass_kind) == PASS_CONFIRM) begin
        confirm_ran = 1'b1;
      end
      if (state == STATE_XCORR_BW1 && 5'(dut.u_xcorr_array.state) == SEQUENCE_SETUP_CATCHUP) begin
        catchup_count_bw1 = int'(dut.u_xcorr_array.catchup_count);
      end
      if (trace && state == STATE_XCORR_BW1 && dut.u_xcorr_array.issue_first) begin
        $display("[%0d] 1 MHz %s pass at +%0d, offset %0d, %0d pairs", cycle,
                 2'(dut.u_xcorr_array.pass_kind) == PASS_LIVE ? "live" : "catch-up", cycle + 1 - freeze_rise,
                 int'(dut.u_xcorr_array.pass_offset), int'(dut.u_xcorr_array.pass_length));
      end
    end
  end

  // register master
  task automatic wait_ack(logic level);
    int waited;
    waited = 0;
    while (cfg_ack !== level) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        report_error($sformatf("cfg_ack not %0b after %0d reg_clk cycles", level, ACCESS_TIMEOUT));
        return;
      end
    end
  endtask

  task automatic reg_access(bit write, logic [7:0] addr, logic [15:0] wdata, output logic [15:0] rdata);
    @(negedge reg_clk);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    wait_ack(1'b1);
    rdata = cfg_rdata;
    @(negedge reg_clk);
    cfg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [15:0] data);
    logic [15:0] previous;
    reg_access(1'b1, addr, data, previous);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [15:0] data);
    reg_access(1'b0, addr, 16'h0000, data);
  endtask

  task automatic wait_cycles_until(int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // One dual packet with both searches unconfirmed
  task automatic run_packet(int loops, int offset, bit late_peak, int parity);
    logic [15:0] status;
    logic [15:0] detect_index;
    logic [15:0] detects_before;
    logic [15:0] aborts_before;
    logic [15:0] detects_after;
    logic [15:0] aborts_after;
    int first;
    int edge0;
    int m2;
    int m1;
    int start;
    int length;
    string name;
    string peak_name;
    string detect_name;

    peak_name = late_peak ? "late" : "early";
    detect_name = detect_bw1 ? "bw1" : "bw2";
    name = $sformatf("LANES %0d, LOOP_PERIODS %0d, SEARCH_OFFSET %0d, %s peak, %s detection, 1 MHz delay %0d, parity %0d",
                     LANES, loops, offset, peak_name, detect_name, bw1_delay, parity);

    // set the packet's registers during the gap
    reg_write(ADDR_LOOP_PERIODS, 16'(loops));
    reg_write(ADDR_SEARCH_OFFSET, 16'(offset));
    reg_write(ADDR_PLATEAU_BW2, detect_bw1 ? 16'(PLATEAU_BW2_LONGEST) : 16'(PLATEAU_BW2));
    reg_read(ADDR_DETECT_COUNT, detects_before);
    reg_read(ADDR_ABORT_COUNT, aborts_before);

    // start both STFs on a 2 MHz sample of the chosen parity, after the gap
    first = index_bw2 + GAP_SAMPLES;
    if ((first & 1) != parity) begin
      first++;
    end
    stf_first_bw2 = first;
    stf_end_bw2 = 1 << 30;
    stf_first_bw1 = (20 * first - bw1_delay + 39) / 40;
    stf_end_bw1 = 1 << 30;
    copy_first_bw2 = -1;
    clear_watch();

    // find the detection and the reference indices
    start = cycle;
    while (freeze_rise < 0 && cycle - start < DETECT_TIMEOUT + 20 * GAP_SAMPLES) begin
      @(negedge core_clk);
    end
    if (freeze_rise < 0) begin
      report_error($sformatf("%s: no detection", name));
      return;
    end
    edge0 = freeze_rise - FREEZE_EDGE;
    m2 = (edge0 - capture_bw2(0)) / 20;
    m1 = (edge0 - capture_bw1(0)) / 40;
    if (!detect_bw1 && capture_bw2(m2) != edge0) begin
      report_error($sformatf("%s: edge 0 at %0d is no 2 MHz capture", name, edge0));
    end
    if (detect_bw1 && capture_bw1(m1) != edge0) begin
      report_error($sformatf("%s: edge 0 at %0d is no 1 MHz capture", name, edge0));
    end

    // end the STFs past the loop, and place the late peak
    stf_end_bw2 = m2 + TAIL_BW2 + 1;
    stf_end_bw1 = m1 + TAIL_BW1 + 1;
    if (late_peak) begin
      copy_first_bw2 = m2 + offset + SEARCH_LENGTH - 1;
    end

    // wait for the packet to end
    while (freeze_fall < 0 && cycle - freeze_rise < END_TIMEOUT) begin
      @(negedge core_clk);
    end
    if (freeze_fall < 0) begin
      report_error($sformatf("%s: fe_agc_freeze still high %0d cycles after it rose", name, END_TIMEOUT));
      return;
    end
    length = freeze_fall - freeze_rise;

    // check the path: dual, no average, both searches ended, abort at the end of the 1 MHz search
    if (deadline_seen || length >= DEADLINE) begin
      report_error($sformatf("%s: deadline reached", name));
    end
    if (average_edge >= 0) begin
      report_error($sformatf("%s: AVERAGE entered, so the 2 MHz search was confirmed", name));
    end
    if (correct_edge < 0 || xcorr_edge < 0 || second_edge < 0 || search_end_bw2 < 0 || search_end_bw1 < 0) begin
      report_error($sformatf("%s: a step is missing (CORRECT %0d, XCORR %0d, XCORR_BW1 %0d, search ends %0d, %0d)",
                             name, correct_edge, xcorr_edge, second_edge, search_end_bw2, search_end_bw1));
    end
    if (leave_state != STATE_XCORR_BW1) begin
      report_error($sformatf("%s: the packet ended from state %0d", name, leave_state));
    end
    if (late_peak && !confirm_ran) begin
      report_error($sformatf("%s: no confirmation pass after a late peak", name));
    end
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_DETECT_INDEX, detect_index);
    reg_read(ADDR_DETECT_COUNT, detects_after);
    reg_read(ADDR_ABORT_COUNT, aborts_after);
    if (status[3:0] != 4'(STATE_SEARCH) || status[8] != 1'b1 || status[7] != 1'b0) begin
      report_error($sformatf("%s: STATUS 0x%04h after the packet, expected SEARCH and dual, unconfirmed", name,
                             status));
    end
    if (detect_index != 16'(detect_bw1 ? m1 : m2)) begin
      report_error($sformatf("%s: DETECT_INDEX %0d, expected %0d", name, detect_index, detect_bw1 ? m1 : m2));
    end
    if (detects_after != detects_before + 16'd1 || aborts_after != aborts_before + 16'd1) begin
      report_error($sformatf("%s: DETECT_COUNT %0d to %0d, ABORT_COUNT %0d to %0d", name, detects_before,
                             detects_after, aborts_before, aborts_after));
    end

    packet_count++;
    $display("RESULT lanes=%0d loops=%0d offset=%0d peak=%s detect=%s bw1_delay=%0d parity=%0d bw1_lead=%0d bw2_lead=%0d cfo_word=%0d word=%0d correct=%0d xcorr=%0d search_bw2=%0d confirm=%0d second=%0d catchup_bw1=%0d search_bw1=%0d end=%0d",
             LANES, loops, offset, peak_name, detect_name, bw1_delay, parity,
             edge0 - capture_bw1(m1), edge0 - capture_bw2(m2), word, word_edge - freeze_rise,
             correct_edge - freeze_rise, xcorr_edge - freeze_rise, search_end_bw2 - freeze_rise, confirm_ran,
             second_edge - freeze_rise, catchup_count_bw1, search_end_bw1 - freeze_rise, length);
  endtask

  // sweep
  initial begin
    logic [15:0] data;
    void'($value$plusargs("bw1_delay=%d", bw1_delay));
    void'($value$plusargs("detect_bw1=%d", detect_bw1));
    void'($value$plusargs("parities=%d", parities));
    void'($value$plusargs("loops_low=%d", loops_low));
    void'($value$plusargs("loops_high=%d", loops_high));
    void'($value$plusargs("offset_low=%d", offset_low));
    void'($value$plusargs("offset_high=%d", offset_high));
    void'($value$plusargs("peaks=%d", peaks));
    void'($value$plusargs("xcorr_threshold=%d", xcorr_threshold));
    trace = $test$plusargs("trace");

    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    dm_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    // both searches unconfirmed, at the longest search
    reg_write(ADDR_XCORR_THRESHOLD, 16'(xcorr_threshold));
    reg_write(ADDR_SEARCH_LENGTH, 16'(SEARCH_LENGTH));
    reg_read(ADDR_STATUS, data);
    if (data != 16'(STATE_SEARCH)) begin
      report_error($sformatf("STATUS 0x%04h after set-up", data));
    end

    // start the streams with zeros
    stf_first_bw2 = 1 << 30;
    stf_first_bw1 = 1 << 30;
    wait_cycles_until(STREAM_START);
    launch_first_bw2 = STREAM_START + 1;
    launch_first_bw1 = launch_first_bw2 + bw1_delay;
    streams_on = 1'b1;
    $display("[%0d] LANES %0d, 1 MHz strobes %0d cycles after 2 MHz strobes, %s detection", cycle, LANES,
             bw1_delay, detect_bw1 ? "1 MHz" : "2 MHz");

    for (int parity = 0; parity < parities; parity++) begin
      for (int loops = loops_low; loops <= loops_high; loops++) begin
        for (int offset = offset_low; offset <= offset_high; offset++) begin
          for (int peak = 0; peak < peaks; peak++) begin
            run_packet(loops, offset, peak == 1, parity);
          end
        end
        $display("[%0d] parity %0d, LOOP_PERIODS %0d done, %0d packets", cycle, parity, loops, packet_count);
      end
    end

    if (error_count == 0) begin
      $display("DUAL END PASS: %0d packets", packet_count);
      $finish;
    end else begin
      $display("DUAL END FAIL: %0d errors in %0d packets", error_count, packet_count);
      $fatal(1, "dual_end_tb: %0d errors", error_count);
    end
  end

endmodule
