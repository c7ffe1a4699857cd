// ECO testbench: correlator confirmation floor

`timescale 1ns/1ps

module eco_xcorr_floor_tb;

  // Inputs are driven and outputs sampled at the falling edge of their clock, as in the top-level testbench, so
  // that nothing races the rising edge in RTL or gate simulation.

  // Register addresses
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_XCORR_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_CFO_WORD = 8'h0A;
  localparam logic [7:0] ADDR_TIMING_INDEX = 8'h0B;
  localparam logic [7:0] ADDR_DETECT_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_ABORT_COUNT = 8'h0E;
  localparam logic [7:0] ADDR_PEAK_METRIC = 8'h10;

  // STATUS values
  localparam logic [15:0] STATE_SEARCH = 16'h0001;
  localparam logic [15:0] STATE_DONE = 16'h0007;
  localparam logic [15:0] STATUS_FREEZE = 16'h0040;
  localparam logic [15:0] STATUS_CONFIRMED = 16'h0080;
  localparam int BANDWIDTH_BIT = 4;
  localparam int SUBBAND_BIT = 5;
  localparam int DUAL_BIT = 8;

  // Cases: a search of exact zeros, which release 2.0 confirms at XCORR_THRESHOLD 0, and a plain 2 MHz packet
  localparam string ZERO_CASE = "zero_search";
  localparam string PACKET_CASE = "bw2_cfo";

  // Case files, as the reference model writes them
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_WRITES = 16;
  localparam int MAX_CANDIDATES = 16;
  localparam int PARAM_WORDS = 256;
  localparam logic [31:0] CASE_FORMAT = 32'h5359_0001;
  localparam int P_FORMAT = 0;
  localparam int P_SAMPLES_BW2 = 1;
  localparam int P_SAMPLES_BW1 = 2;
  localparam int P_OFFSET_BW1 = 3;
  localparam int P_WRITE_COUNT = 4;
  localparam int P_PACKET_COUNT = 5;
  localparam int P_CANDIDATE_COUNT = 6;
  localparam int P_WRITE_BASE = 16;
  localparam int P_PACKET_BASE = 32;
  localparam int P_DUAL_BASE = 224;
  localparam int K_OUTCOME = 0;
  localparam int K_DETECT_SUBBAND = 1;
  localparam int K_BANDWIDTH = 6;
  localparam int K_WORD = 7;
  localparam int OUTCOME_DELIVERED = 0;
  localparam int E_N1_BW2 = 1;
  localparam int E_N1_BW1 = 2;
  localparam int E_LINES_BW2 = 3;
  localparam int E_LINES_BW1 = 4;
  localparam int E_CONFIRMED = 5;
  localparam int E_TIMING = 6;
  localparam int E_PEAK_METRIC = 7;
  localparam int E_BEATS = 8;
  localparam int EXPECTED_HEADER = 16;
  localparam int EXPECTED_LINES = EXPECTED_HEADER + 129;

  // Clocks, handshake and limits
  localparam real CORE_PERIOD_NS = 12.5;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int RESET_HOLD_CORE = 20;
  localparam int RESET_HOLD_REG = 4;
  localparam int DEADLINE_CYCLES = 12800;
  localparam int DETECT_TIMEOUT = 60000;
  localparam int WATCHDOG_CYCLES = 200000;

  // Clocks and resets
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  // Front-end ports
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

  // Demodulator ports
  logic dm_valid;
  logic dm_first;
  logic dm_last;
  logic [63:0] dm_data;
  logic dm_ready;

  // Register ports
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [15:0] cfg_wdata;
  logic cfg_ack;
  logic [15:0] cfg_rdata;

  // Scan ports, idle in functional use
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

  // ---------------------------------------------------------------------------------------------------------------
  // Errors and the closing line

  int error_count = 0;
  int cycle = 0;
  bit reset_applied = 1'b0;

  function automatic void report_error(string message);
    error_count++;
    $error("ECO ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("ECO PASS");
      $finish;
    end else begin
      $display("ECO FAIL: %0d errors", error_count);
      $fatal(1, "eco_xcorr_floor_tb: %0d errors", error_count);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Clocks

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

  // ---------------------------------------------------------------------------------------------------------------
  // Case data, written by the reference model

  logic [47:0] samples_bw2 [0:MAX_SAMPLES-1];
  logic [47:0] samples_bw1 [0:MAX_SAMPLES-1];
  logic [47:0] corrected_bw2 [0:MAX_SAMPLES-1];
  logic [47:0] corrected_bw1 [0:MAX_SAMPLES-1];
  logic [31:0] params [0:PARAM_WORDS-1];
  logic [63:0] expected [0:MAX_CANDIDATES-1][0:EXPECTED_LINES-1];
  logic [63:0] expected_file [0:EXPECTED_LINES-1];
  string case_folder = "";
  int count_bw2 = 0;
  int count_bw1 = 0;
  int offset_bw1 = 0;
  int write_count = 0;
  int candidate_count = 0;
  logic [7:0] write_addr [0:MAX_WRITES-1];
  logic [15:0] write_data [0:MAX_WRITES-1];
  logic [15:0] case_word = 16'h0000;
  bit case_subband = 1'b0;
  bit case_bandwidth = 1'b0;
  bit case_dual = 1'b0;

  function automatic int expected_line(int candidate, int line);
    return int'(expected[candidate][line]);
  endfunction

  // Read a case of one packet with its take-over candidates
  task automatic load_case(string name);
    case_folder = {"tests/cases/", name, "/"};
    $readmemh({case_folder, "params.hex"}, params);
    if (params[P_FORMAT] !== CASE_FORMAT) begin
      $fatal(1, "case %s: params.hex missing or of format 0x%08h", name, params[P_FORMAT]);
    end
    count_bw2 = int'(params[P_SAMPLES_BW2]);
    count_bw1 = int'(params[P_SAMPLES_BW1]);
    offset_bw1 = int'(params[P_OFFSET_BW1]);
    write_count = int'(params[P_WRITE_COUNT]);
    candidate_count = int'(params[P_CANDIDATE_COUNT]);
    if (count_bw2 > MAX_SAMPLES || count_bw1 > MAX_SAMPLES || write_count > MAX_WRITES
        || candidate_count > MAX_CANDIDATES || candidate_count < 1 || params[P_PACKET_COUNT] != 32'd1
        || params[P_PACKET_BASE + K_OUTCOME] != OUTCOME_DELIVERED) begin
      $fatal(1, "case %s: the bench needs one packet that release 2.0 delivers, with at most %0d candidates", name,
        MAX_CANDIDATES);
    end
    case_word = 16'(params[P_PACKET_BASE + K_WORD]);
    case_subband = params[P_PACKET_BASE + K_DETECT_SUBBAND][0];
    case_bandwidth = params[P_PACKET_BASE + K_BANDWIDTH][0];
    case_dual = params[P_DUAL_BASE][0];
    for (int w = 0; w < write_count; w++) begin
      write_addr[w] = 8'(params[P_WRITE_BASE + w] >> 16);
      write_data[w] = 16'(params[P_WRITE_BASE + w]);
    end
    for (int k = 0; k < candidate_count; k++) begin
      $readmemh($sformatf("%sexpected_%0d.hex", case_folder, k), expected_file);
      for (int line = 0; line < EXPECTED_LINES; line++) begin
        expected[k][line] = expected_file[line];
      end
    end
    $readmemh({case_folder, "samples_bw2.hex"}, samples_bw2);
    $readmemh({case_folder, "samples_bw1.hex"}, samples_bw1);
    $display("case %s: %0d + %0d samples, %0d register writes, word 0x%04h, %0d take-over candidates", name,
      count_bw2, count_bw1, write_count, case_word, candidate_count);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Front end

  bit streams_on = 1'b0;
  int launch_bw2 = 0;
  int launch_bw1 = 0;
  int index_bw2 = 0;
  int index_bw1 = 0;

  // Take-over of the CFO word: from the first sample captured 8 edges after the word changes, each subband
  // delivers the model's corrected samples of the candidate with that n1
  logic [15:0] word_seen = 16'h0000;
  int take_over_cycle = -1;
  int release_cycle = -1;
  int n1_bw2 = -1;
  int n1_bw1 = -1;
  int lines_bw2 = 0;
  int lines_bw1 = 0;
  bit correcting_bw2 = 1'b0;
  bit correcting_bw1 = 1'b0;
  int candidate = -1;

  function automatic int candidate_for(int n1_slot, int lines_slot, int n1);
    int found;
    found = -1;
    for (int k = 0; k < candidate_count; k++) begin
      if (expected_line(k, n1_slot) == n1 && (found < 0 || expected_line(k, lines_slot) > expected_line(found,
          lines_slot))) begin
        found = k;
      end
    end
    return found;
  endfunction

  // Start both subbands from sample 0, as the block counts them after a core reset
  task automatic start_streams();
    @(negedge core_clk);
    launch_bw2 = cycle + 8;
    launch_bw1 = launch_bw2 + offset_bw1;
    index_bw2 = 0;
    index_bw1 = 0;
    take_over_cycle = -1;
    release_cycle = -1;
    n1_bw2 = -1;
    n1_bw1 = -1;
    correcting_bw2 = 1'b0;
    correcting_bw1 = 1'b0;
    candidate = -1;
    streams_on = 1'b1;
    $display("[%0d] front end: streams start", cycle);
  endtask

  function automatic logic [47:0] sample_bw2(int index);
    if (correcting_bw2 && index - n1_bw2 < lines_bw2) begin
      return corrected_bw2[index - n1_bw2];
    end
    if (correcting_bw2) begin
      report_error($sformatf("2 MHz sample %0d: the CFO word is in force past the model's corrected samples",
        index));
      correcting_bw2 = 1'b0;
    end
    return samples_bw2[index];
  endfunction

  function automatic logic [47:0] sample_bw1(int index);
    if (correcting_bw1 && index - n1_bw1 < lines_bw1) begin
      return corrected_bw1[index - n1_bw1];
    end
    if (correcting_bw1) begin
      report_error($sformatf("1 MHz sample %0d: the CFO word is in force past the model's corrected samples",
        index));
      correcting_bw1 = 1'b0;
    end
    return samples_bw1[index];
  endfunction

  always @(negedge core_clk) begin : front_end
    int source;

    // follow the CFO word; a change at edge E is seen here with cycle equal to E
    if (core_rst_n !== 1'b1 || !reset_applied) begin
      word_seen = 16'h0000;
    end else if (!$isunknown(fe_cfo_word) && fe_cfo_word !== word_seen) begin
      if (word_seen == 16'h0000) begin
        take_over_cycle = cycle + 7;
        release_cycle = -1;
        $display("[%0d] front end: CFO word 0x%04h", cycle, fe_cfo_word);
      end else if (fe_cfo_word == 16'h0000) begin
        release_cycle = cycle + 7;
        take_over_cycle = -1;
        $display("[%0d] front end: CFO word back to zero", cycle);
      end else begin
        report_error($sformatf("CFO word changed from 0x%04h to 0x%04h without returning to zero", word_seen,
          fe_cfo_word));
      end
      word_seen = fe_cfo_word;
    end

    {fe_c0_bw2_i, fe_c0_bw2_q, fe_c1_bw2_i, fe_c1_bw2_q} = 48'h0;
    fe_c0_bw2_valid = 1'b0;
    fe_c1_bw2_valid = 1'b0;
    {fe_c0_bw1_i, fe_c0_bw1_q, fe_c1_bw1_i, fe_c1_bw1_q} = 48'h0;
    fe_c0_bw1_valid = 1'b0;
    fe_c1_bw1_valid = 1'b0;

    // 2 MHz subband, both chains
    if (streams_on && cycle == launch_bw2 && index_bw2 < count_bw2) begin
      if (take_over_cycle >= 0 && cycle >= take_over_cycle && n1_bw2 < 0) begin
        n1_bw2 = index_bw2;
        source = candidate_for(E_N1_BW2, E_LINES_BW2, n1_bw2);
        if (source < 0) begin
          report_error($sformatf("2 MHz take-over at n1 %0d matches no candidate of the model", n1_bw2));
        end else begin
          $readmemh($sformatf("%scorrected_bw2_%0d.hex", case_folder, source), corrected_bw2);
          lines_bw2 = expected_line(source, E_LINES_BW2);
          correcting_bw2 = 1'b1;
        end
      end
      if (release_cycle >= 0 && cycle >= release_cycle) begin
        correcting_bw2 = 1'b0;
      end
      {fe_c0_bw2_i, fe_c0_bw2_q, fe_c1_bw2_i, fe_c1_bw2_q} = sample_bw2(index_bw2);
      fe_c0_bw2_valid = 1'b1;
      fe_c1_bw2_valid = 1'b1;
      index_bw2++;
      launch_bw2 += 20;
    end

    // 1 MHz subband, both chains
    if (streams_on && cycle == launch_bw1 && index_bw1 < count_bw1) begin
      if (take_over_cycle >= 0 && cycle >= take_over_cycle && n1_bw1 < 0) begin
        n1_bw1 = index_bw1;
        source = candidate_for(E_N1_BW1, E_LINES_BW1, n1_bw1);
        if (source < 0) begin
          report_error($sformatf("1 MHz take-over at n1 %0d matches no candidate of the model", n1_bw1));
        end else begin
          $readmemh($sformatf("%scorrected_bw1_%0d.hex", case_folder, source), corrected_bw1);
          lines_bw1 = expected_line(source, E_LINES_BW1);
          correcting_bw1 = 1'b1;
        end
      end
      if (release_cycle >= 0 && cycle >= release_cycle) begin
        correcting_bw1 = 1'b0;
      end
      {fe_c0_bw1_i, fe_c0_bw1_q, fe_c1_bw1_i, fe_c1_bw1_q} = sample_bw1(index_bw1);
      fe_c0_bw1_valid = 1'b1;
      fe_c1_bw1_valid = 1'b1;
      index_bw1++;
      launch_bw1 += 40;
    end

    // settle the candidate once both take-over indices are known
    if (candidate < 0 && n1_bw2 >= 0 && n1_bw1 >= 0) begin
      for (int k = 0; k < candidate_count; k++) begin
        if (expected_line(k, E_N1_BW2) == n1_bw2 && expected_line(k, E_N1_BW1) == n1_bw1) begin
          candidate = k;
        end
      end
      if (candidate < 0) begin
        report_error($sformatf("take-over at n1 %0d (2 MHz) and %0d (1 MHz) matches no candidate", n1_bw2,
          n1_bw1));
        candidate = candidate_count;
      end else begin
        $display("[%0d] front end: take-over at n1 %0d (2 MHz) and %0d (1 MHz), candidate %0d", cycle, n1_bw2,
          n1_bw1, candidate);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // West and east ports

  // Freeze edges, the CFO word they come with, and the beats handed over, per run
  bit handover_expected = 1'b0;
  bit freeze_seen = 1'b0;
  int rise_cycle = -1;
  int fall_cycle = -1;
  int detections_seen = 0;
  int aborts_seen = 0;
  int beats_seen = 0;
  int beat_errors = 0;
  bit stream_reported = 1'b0;

  function automatic void clear_ports();
    freeze_seen = 1'b0;
    rise_cycle = -1;
    fall_cycle = -1;
    detections_seen = 0;
    aborts_seen = 0;
    beats_seen = 0;
    beat_errors = 0;
    stream_reported = 1'b0;
  endfunction

  always @(negedge core_clk) begin : west_monitor
    if (core_rst_n !== 1'b1 || !reset_applied) begin
      freeze_seen = 1'b0;
    end else begin
      if ($isunknown(fe_agc_freeze) || $isunknown(fe_cfo_word)) begin
        report_error("fe_agc_freeze or fe_cfo_word unknown");
      end
      if (fe_agc_freeze === 1'b1 && !freeze_seen) begin
        detections_seen++;
        rise_cycle = cycle;
        $display("[%0d] detection %0d: fe_agc_freeze rises", cycle, detections_seen);
      end
      if (fe_agc_freeze === 1'b0 && freeze_seen) begin
        aborts_seen++;
        fall_cycle = cycle;
        $display("[%0d] abort %0d: fe_agc_freeze falls after %0d cycles high", cycle, aborts_seen,
          fall_cycle - rise_cycle);
        if (fe_cfo_word !== 16'h0000) begin
          report_error($sformatf("fe_cfo_word reads 0x%04h in the cycle fe_agc_freeze falls", fe_cfo_word));
        end
      end
      if (fe_cfo_word !== 16'h0000 && fe_cfo_word !== case_word) begin
        report_error($sformatf("fe_cfo_word 0x%04h, the model's word is 0x%04h", fe_cfo_word, case_word));
      end
      freeze_seen = (fe_agc_freeze === 1'b1);
    end
  end

  // dm_ready stays high, so every cycle with dm_valid high at the falling edge transfers a beat
  always @(negedge core_clk) begin : east_monitor
    logic [63:0] beat;
    if (core_rst_n === 1'b1 && reset_applied) begin
      if ($isunknown(dm_valid)) begin
        report_error("dm_valid unknown");
      end else if (dm_valid === 1'b1 && !handover_expected) begin
        if (!stream_reported) begin
          report_error($sformatf("dm_valid high with dm_data 0x%016h: the packet was to abort after its search",
            dm_data));
          stream_reported = 1'b1;
        end
      end else if (dm_valid === 1'b1) begin
        if (candidate < 0 || candidate >= candidate_count) begin
          report_error("a beat is handed over before the take-over candidate is known");
        end else begin
          beat = expected[candidate][EXPECTED_HEADER + beats_seen];
          if (dm_data !== beat || dm_first !== (beats_seen == 0)
              || dm_last !== (beats_seen == expected_line(candidate, E_BEATS) - 1)) begin
            beat_errors++;
            if (beat_errors <= 4) begin
              report_error($sformatf("beat %0d: dm_data 0x%016h, first %b, last %b; the model's 0x%016h",
                beats_seen, dm_data, dm_first, dm_last, beat));
            end
          end
          if (beats_seen == 0) begin
            $display("[%0d] header: timing %0d, word 0x%04h, bandwidth %0d", cycle, dm_data[63:48],
              dm_data[47:32], dm_data[0]);
          end
        end
        beats_seen++;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Register master

  task automatic request(bit write, logic [7:0] addr, logic [15:0] wdata);
    @(negedge reg_clk);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
  endtask

  task automatic wait_ack(bit level, string what);
    int waited;
    waited = 0;
    while (cfg_ack !== level) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        report_error($sformatf("%s: cfg_ack not %0b after %0d reg_clk cycles", what, level, ACCESS_TIMEOUT));
        return;
      end
    end
  endtask

  task automatic reg_access(bit write, logic [7:0] addr, logic [15:0] wdata, output logic [15:0] rdata);
    request(write, addr, wdata);
    wait_ack(1'b1, $sformatf("access to 0x%02h", addr));
    rdata = cfg_rdata;
    @(negedge reg_clk);
    cfg_req = 1'b0;
    wait_ack(1'b0, $sformatf("access to 0x%02h, release", addr));
  endtask

  task automatic reg_write(logic [7:0] addr, logic [15:0] data);
    logic [15:0] previous;
    reg_access(1'b1, addr, data, previous);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [15:0] value, string name, string what);
    logic [15:0] data;
    reg_access(1'b0, addr, 16'h0000, data);
    if (data !== value) begin
      report_error($sformatf("%s: %s reads 0x%04h, expected 0x%04h", what, name, data, value));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Resets

  // Reset both domains with a falling edge, as flops behind a closed clock gate clear only on that edge
  task automatic reset_both();
    streams_on = 1'b0;
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (RESET_HOLD_REG) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_applied = 1'b1;
    repeat (RESET_HOLD_REG) @(negedge reg_clk);
    $display("[%0d] both resets released", cycle);
  endtask

  task automatic reset_core();
    @(negedge core_clk);
    streams_on = 1'b0;
    core_rst_n = 1'b0;
    repeat (RESET_HOLD_CORE) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (RESET_HOLD_REG) @(negedge reg_clk);
    $display("[%0d] core reset released", cycle);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Runs

  // Program the case's registers and XCORR_THRESHOLD, start the streams and wait for the detection
  task automatic start_run(string name, logic [15:0] threshold, bit handover);
    int start;
    $display("[%0d] run %s: XCORR_THRESHOLD 0x%04h, %s", cycle, name, threshold,
      handover ? "hand-over expected" : "abort after the search expected");
    clear_ports();
    handover_expected = handover;
    for (int w = 0; w < write_count; w++) begin
      reg_write(write_addr[w], write_data[w]);
    end
    reg_write(ADDR_XCORR_THRESHOLD, threshold);
    expect_register(ADDR_XCORR_THRESHOLD, threshold, "XCORR_THRESHOLD", name);
    start_streams();
    start = cycle;
    while (detections_seen == 0) begin
      @(negedge core_clk);
      if (cycle - start > DETECT_TIMEOUT) begin
        report_error($sformatf("%s: no detection after %0d cycles", name, DETECT_TIMEOUT));
        finish_run();
      end
    end
  endtask

  // A search of zeros must end in an abort before the deadline, with every result register as an abort leaves it
  task automatic run_zero(string name, logic [15:0] threshold, output int high_cycles);
    int start;
    start_run(name, threshold, 1'b0);
    start = cycle;
    while (aborts_seen == 0) begin
      @(negedge core_clk);
      if (cycle - start > DEADLINE_CYCLES + 100) begin
        report_error($sformatf("%s: fe_agc_freeze still high %0d cycles after the detection", name,
          cycle - start));
        finish_run();
      end
    end
    high_cycles = fall_cycle - rise_cycle;
    if (high_cycles >= DEADLINE_CYCLES) begin
      report_error($sformatf("%s: the abort came with the deadline, %0d cycles after detection", name, high_cycles));
    end

    // results of the unconfirmed search
    expect_register(ADDR_STATUS, STATE_SEARCH | (16'(case_subband) << SUBBAND_BIT) | (16'(case_dual) << DUAL_BIT),
      "STATUS", name);
    expect_register(ADDR_DETECT_COUNT, 16'd1, "DETECT_COUNT", name);
    expect_register(ADDR_ABORT_COUNT, 16'd1, "ABORT_COUNT", name);
    expect_register(ADDR_TIMING_INDEX, 16'd0, "TIMING_INDEX", name);
    expect_register(ADDR_PEAK_METRIC, 16'd0, "PEAK_METRIC", name);
    expect_register(ADDR_CFO_WORD, case_word, "CFO_WORD", name);

    // no further detection or hand-over to the end of the case
    wait (index_bw2 >= count_bw2 && index_bw1 >= count_bw1);
    repeat (200) @(negedge core_clk);
    if (detections_seen != 1 || beats_seen != 0) begin
      report_error($sformatf("%s: %0d detections and %0d beats by the end of the case, expected 1 and 0", name,
        detections_seen, beats_seen));
    end
    streams_on = 1'b0;
    $display("[%0d] run %s: abort %0d cycles after detection, %0d errors so far", cycle, name, high_cycles,
      error_count);
  endtask

  // A real packet must still be confirmed and handed over as the model gives it
  task automatic run_packet(string name, logic [15:0] threshold);
    int start;
    logic [15:0] status;
    start_run(name, threshold, 1'b1);
    start = cycle;
    while (candidate < 0 || beats_seen < expected_line(candidate, E_BEATS)) begin
      @(negedge core_clk);
      if (aborts_seen != 0 || cycle - start > DEADLINE_CYCLES + 2000) begin
        report_error($sformatf("%s: %0d of the packet's beats, %0d aborts, %0d cycles after detection", name,
          beats_seen, aborts_seen, cycle - start));
        finish_run();
      end
    end
    repeat (10) @(negedge core_clk);

    // results of the confirmed search, the block waiting in DONE
    status = STATE_DONE | STATUS_FREEZE | STATUS_CONFIRMED | (16'(case_bandwidth) << BANDWIDTH_BIT)
      | (16'(case_subband) << SUBBAND_BIT) | (16'(case_dual) << DUAL_BIT);
    if (expected_line(candidate, E_CONFIRMED) != 1) begin
      report_error($sformatf("%s: the model's candidate %0d is not confirmed", name, candidate));
    end
    expect_register(ADDR_STATUS, status, "STATUS", name);
    expect_register(ADDR_DETECT_COUNT, 16'd1, "DETECT_COUNT", name);
    expect_register(ADDR_ABORT_COUNT, 16'd0, "ABORT_COUNT", name);
    expect_register(ADDR_TIMING_INDEX, 16'(expected_line(candidate, E_TIMING)), "TIMING_INDEX", name);
    expect_register(ADDR_PEAK_METRIC, 16'(expected_line(candidate, E_PEAK_METRIC) >> 7), "PEAK_METRIC", name);
    expect_register(ADDR_CFO_WORD, case_word, "CFO_WORD", name);
    streams_on = 1'b0;
    $display("[%0d] run %s: %0d beats handed over, %0d errors so far", cycle, name, beats_seen, error_count);
  endtask

  initial begin : watchdog
    wait (cycle >= WATCHDOG_CYCLES);
    report_error($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  initial begin : main
    int high_at_zero;
    int high_at_one;

    // quiet ports
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 16'h0000;
    dm_ready = 1'b1;
    reset_both();

    // The case's own XCORR_THRESHOLD of 0 must no longer confirm a peak of metric 0
    load_case(ZERO_CASE);
    run_zero("zero", 16'h0000, high_at_zero);
    reset_core();

    // A threshold of 1 gives the same abort at the same cycle, so 0 acts as 1
    run_zero("zero at 1", 16'h0001, high_at_one);
    if (high_at_one != high_at_zero) begin
      report_error($sformatf("the abort came %0d cycles after detection at XCORR_THRESHOLD 1, %0d at 0",
        high_at_one, high_at_zero));
    end
    reset_core();

    // A packet with a real peak is still confirmed at XCORR_THRESHOLD 0
    load_case(PACKET_CASE);
    run_packet("packet", 16'h0000);

    $display("[%0d] %0d errors", cycle, error_count);
    finish_run();
  end

endmodule
