// Styrax-SYNC top-level testbench

`timescale 1ns/1ps

module styrax_sync_tb;

  import styrax_pkg::LANES;

  // Bench-side conventions. Every input is driven and every output sampled at the falling edge of its clock, so
  // nothing races the rising edge in RTL or gate simulation. Inputs set at the falling edge after rising edge c
  // are launched by edge c and captured at edge c + 1; outputs sampled there are what the front end, the
  // demodulator or the MAC capture at edge c + 1.

  // Limits
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_CANDIDATES = 64;
  localparam int MAX_PACKETS = 12;
  localparam int MAX_REGISTER_WRITES = 16;
  localparam int CORRECTED_POOL = 65536;
  localparam int MAX_ERRORS = 20;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int CASE_MARGIN = 40000;
  localparam int TAIL_CYCLES = 4000;
  localparam int WATCHDOG_CYCLES = 600000;

  // The register side sees the core reset through a two-flop synchronizer and an acknowledge flop
  localparam int CORE_RESET_ACK_CYCLES = 4;

  // Each reset is held for at least 4 reg_clk cycles, so that the other domain sees it
  localparam int RESET_HOLD_CORE = 18;
  localparam int RESET_HOLD_REG = 4;

  // A deadline abort may take this many cycles beyond the deadline to reach the freeze register
  localparam int DEADLINE_SLACK = 2;

  // Case files, as model/make_cases.py writes them: params.hex slots
  localparam int PARAM_WORDS = 256;
  localparam logic [31:0] CASE_FORMAT = 32'h5359_0001;
  localparam logic [31:0] UNKNOWN = 32'hFFFF_FFFF;
  localparam int P_FORMAT = 0;
  localparam int P_SAMPLES_BW2 = 1;
  localparam int P_SAMPLES_BW1 = 2;
  localparam int P_OFFSET_BW1 = 3;
  localparam int P_WRITE_COUNT = 4;
  localparam int P_PACKET_COUNT = 5;
  localparam int P_CANDIDATE_COUNT = 6;
  localparam int P_DETECT_COUNT = 7;
  localparam int P_ABORT_COUNT = 8;
  localparam int P_CFO_WORD = 9;
  localparam int P_TIMING_INDEX = 10;
  localparam int P_DETECT_INDEX = 11;
  localparam int P_PEAK_METRIC = 12;
  localparam int P_WRITE_BASE = 16;
  localparam int P_PACKET_BASE = 32;
  localparam int PACKET_WORDS = 16;
  localparam int P_DUAL_BASE = 224;
  localparam int DUAL_WORDS = 2;

  // packet record slots
  localparam int K_OUTCOME = 0;
  localparam int K_DETECT_SUBBAND = 1;
  localparam int K_DETECT_SAMPLE = 2;
  localparam int K_DETECT_EDGE = 3;
  localparam int K_BANDWIDTH = 6;
  localparam int K_WORD = 7;
  localparam int K_FIRST_CANDIDATE = 8;
  localparam int K_CANDIDATES = 9;
  localparam int K_READY_MIN = 13;
  localparam int K_READY_MAX = 14;
  localparam int K_DETECT_INDEX_REGISTER = 15;

  // expected_K.hex: header lines, then the beats
  localparam int E_N1_BW2 = 1;
  localparam int E_N1_BW1 = 2;
  localparam int E_LINES_BW2 = 3;
  localparam int E_LINES_BW1 = 4;
  localparam int E_CONFIRMED = 5;
  localparam int E_TIMING = 6;
  localparam int E_PEAK_METRIC = 7;
  localparam int E_BEATS = 8;
  localparam int E_CONFIRMED_BW2 = 9;
  localparam int E_TIMING_BW2 = 10;
  localparam int E_PEAK_METRIC_BW2 = 11;
  localparam int E_CONFIRMED_BW1 = 12;
  localparam int E_TIMING_BW1 = 13;
  localparam int E_PEAK_METRIC_BW1 = 14;
  localparam int E_CONFIRM_SKIPPED = 15;
  localparam int EXPECTED_HEADER = 16;
  localparam int EXPECTED_LINES = EXPECTED_HEADER + 129;

  // Outcome of a detection
  localparam int OUTCOME_DELIVERED = 0;
  localparam int OUTCOME_PLATEAU_LOSS = 1;
  localparam int OUTCOME_UNCONFIRMED = 2;
  localparam int OUTCOME_DEADLINE = 3;

  // Case used by the reset and back-pressure runs
  localparam string TRAFFIC_CASE = "bw2_cfo";

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_PLATEAU_BW2 = 8'h04;
  localparam logic [7:0] ADDR_PLATEAU_BW1 = 8'h05;
  localparam logic [7:0] ADDR_LOOP_PERIODS = 8'h06;
  localparam logic [7:0] ADDR_SEARCH_OFFSET = 8'h07;
  localparam logic [7:0] ADDR_SEARCH_LENGTH = 8'h08;
  localparam logic [7:0] ADDR_XCORR_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_CFO_WORD = 8'h0A;
  localparam logic [7:0] ADDR_TIMING_INDEX = 8'h0B;
  localparam logic [7:0] ADDR_DETECT_INDEX = 8'h0C;
  localparam logic [7:0] ADDR_DETECT_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_ABORT_COUNT = 8'h0E;
  localparam logic [7:0] ADDR_SCRATCH = 8'h0F;
  localparam logic [7:0] ADDR_PEAK_METRIC = 8'h10;
  localparam logic [7:0] ADDR_CATCHUP_CYCLES = 8'h11;
  localparam logic [7:0] ADDR_CATCHUP_RESULTS = 8'h12;
  localparam int REGISTER_COUNT = 19;

  // Packet states as read in STATUS
  localparam int STATE_IDLE = 0;
  localparam int STATE_SEARCH = 1;
  localparam int STATE_CFO = 2;
  localparam int STATE_CORRECT = 3;
  localparam int STATE_XCORR = 4;
  localparam int STATE_AVERAGE = 5;
  localparam int STATE_DONE = 7;
  localparam int STATE_XCORR_BW1 = 8;

  // Deadlines in core_clk cycles
  localparam int DEADLINE_BW2 = 12800;
  localparam int DEADLINE_BW1 = 25600;

  // Run options
  string test_name;
  int seed;
  real core_period_ns;
  real reg_period_ns;
  real reg_phase_ns;
  int unsigned random_state;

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

  // Outputs are judged only once a reset has acted
  bit reset_applied = 1'b0;

  function automatic void report_error(string message);
    error_count++;
    $display("BENCH ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("test %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // Stop early once the errors say enough
  always @(error_count) begin
    if (error_count >= MAX_ERRORS) begin
      $display("test %s: stopping after %0d errors", test_name, error_count);
      $display("BENCH FAIL");
      $finish(0);
    end
  end

  // Draw a number from the run's own generator, so that every simulator gives the same run
  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state ^ (random_state >> 16);
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Clocks

  // Read the run's options; every process that needs them calls this first
  function automatic void read_options();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 12.5;
    end
    reg_period_ns = 50.0;
    reg_phase_ns = 3.1 + real'((seed * 7919) % 4000) / 100.0;
  endfunction

  initial begin
    read_options();
    core_clk = 1'b0;
    #(core_period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    read_options();
    reg_clk = 1'b0;
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  // Count rising edges of core_clk
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Case data, written by the reference model

  // raw samples {c0_i, c0_q, c1_i, c1_q}
  logic [47:0] raw_bw2 [0:MAX_SAMPLES-1];
  logic [47:0] raw_bw1 [0:MAX_SAMPLES-1];
  logic [31:0] params [0:PARAM_WORDS-1];

  // corrected samples of every candidate, line j of a candidate being sample n1 + j
  logic [47:0] corrected_bw2 [0:CORRECTED_POOL-1];
  logic [47:0] corrected_bw1 [0:CORRECTED_POOL-1];
  logic [47:0] corrected_file [0:MAX_SAMPLES-1];

  // expected lines of every candidate
  logic [63:0] expected [0:MAX_CANDIDATES*EXPECTED_LINES-1];
  logic [63:0] expected_file [0:EXPECTED_LINES-1];

  string case_name = "";
  bit case_loaded = 1'b0;
  int raw_count_bw2 = 0;
  int raw_count_bw1 = 0;
  int bw1_strobe_offset = 0;
  int register_write_count = 0;
  logic [7:0] register_write_addr [0:MAX_REGISTER_WRITES-1];
  logic [15:0] register_write_data [0:MAX_REGISTER_WRITES-1];
  bit case_auto_rearm = 1'b0;

  // expected outcome of the case
  int detection_count = 0;
  int handover_total = 0;
  int abort_total = 0;
  int candidate_count = 0;

  // expected per detection, in order
  int detection_outcome [0:MAX_PACKETS-1];
  int detection_subband [0:MAX_PACKETS-1];
  int detection_index [0:MAX_PACKETS-1];
  int detection_edge [0:MAX_PACKETS-1];
  logic [31:0] detection_bandwidth [0:MAX_PACKETS-1];
  logic [31:0] detection_dual [0:MAX_PACKETS-1];
  logic [31:0] detection_word [0:MAX_PACKETS-1];
  int detection_first_candidate [0:MAX_PACKETS-1];
  int detection_candidates [0:MAX_PACKETS-1];
  int detection_ready_min [0:MAX_PACKETS-1];
  int detection_ready_max [0:MAX_PACKETS-1];
  logic [31:0] detection_index_register [0:MAX_PACKETS-1];

  // per candidate: where its corrected lines start in the pools, and how many there are
  int candidate_start_bw2 [0:MAX_CANDIDATES-1];
  int candidate_start_bw1 [0:MAX_CANDIDATES-1];

  function automatic int unsigned candidate_line(int candidate, int line);
    return 32'(expected[candidate * EXPECTED_LINES + line]);
  endfunction

  // Read a case folder; paths are relative to the project root
  task automatic load_case(string name);
    string folder;
    int base;
    int pool_bw2;
    int pool_bw1;
    int lines;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int w = 0; w < PARAM_WORDS; w++) begin
      params[w] = UNKNOWN;
    end
    $readmemh({folder, "params.hex"}, params);
    if (params[P_FORMAT] !== CASE_FORMAT) begin
      report_error($sformatf("case %s: params.hex missing or of format 0x%08h, expected 0x%08h", name,
        params[P_FORMAT], CASE_FORMAT));
      finish_run();
    end

    raw_count_bw2 = int'(params[P_SAMPLES_BW2]);
    raw_count_bw1 = int'(params[P_SAMPLES_BW1]);
    bw1_strobe_offset = int'(params[P_OFFSET_BW1]);
    register_write_count = int'(params[P_WRITE_COUNT]);
    detection_count = int'(params[P_PACKET_COUNT]);
    abort_total = int'(params[P_ABORT_COUNT]);
    candidate_count = int'(params[P_CANDIDATE_COUNT]);
    if (raw_count_bw2 > MAX_SAMPLES || raw_count_bw1 > MAX_SAMPLES || register_write_count > MAX_REGISTER_WRITES
        || detection_count > MAX_PACKETS || candidate_count > MAX_CANDIDATES || bw1_strobe_offset > 39
        || int'(params[P_DETECT_COUNT]) != detection_count) begin
      report_error($sformatf("case %s: params.hex holds counts the bench cannot take", name));
      finish_run();
    end

    // registers to program before the streams start
    case_auto_rearm = 1'b0;
    for (int r = 0; r < register_write_count; r++) begin
      register_write_addr[r] = 8'(params[P_WRITE_BASE + r] >> 16);
      register_write_data[r] = 16'(params[P_WRITE_BASE + r]);
      if (register_write_addr[r] == ADDR_CONTROL) begin
        case_auto_rearm = register_write_data[r][1];
      end
    end

    // detections
    handover_total = 0;
    for (int d = 0; d < detection_count; d++) begin
      base = P_PACKET_BASE + PACKET_WORDS * d;
      detection_outcome[d] = int'(params[base + K_OUTCOME]);
      detection_subband[d] = int'(params[base + K_DETECT_SUBBAND]);
      detection_index[d] = int'(params[base + K_DETECT_SAMPLE]);
      detection_edge[d] = int'(params[base + K_DETECT_EDGE]);
      detection_bandwidth[d] = params[base + K_BANDWIDTH];
      detection_dual[d] = params[P_DUAL_BASE + DUAL_WORDS * d];
      detection_word[d] = params[base + K_WORD];
      detection_first_candidate[d] = int'(params[base + K_FIRST_CANDIDATE]);
      detection_candidates[d] = int'(params[base + K_CANDIDATES]);
      detection_ready_min[d] = int'(params[base + K_READY_MIN]);
      detection_ready_max[d] = int'(params[base + K_READY_MAX]);
      detection_index_register[d] = params[base + K_DETECT_INDEX_REGISTER];
      if (detection_outcome[d] == OUTCOME_DELIVERED) begin
        handover_total++;
      end
    end

    // candidates: expected lines, and their corrected streams packed into the pools
    pool_bw2 = 0;
    pool_bw1 = 0;
    for (int k = 0; k < candidate_count; k++) begin
      for (int line = 0; line < EXPECTED_LINES; line++) begin
        expected_file[line] = 64'h0;
      end
      $readmemh($sformatf("%sexpected_%0d.hex", folder, k), expected_file);
      for (int line = 0; line < EXPECTED_LINES; line++) begin
        expected[k * EXPECTED_LINES + line] = expected_file[line];
      end

      lines = int'(candidate_line(k, E_LINES_BW2));
      candidate_start_bw2[k] = pool_bw2;
      $readmemh($sformatf("%scorrected_bw2_%0d.hex", folder, k), corrected_file);
      for (int line = 0; line < lines; line++) begin
        corrected_bw2[pool_bw2 + line] = corrected_file[line];
      end
      pool_bw2 += lines;

      lines = int'(candidate_line(k, E_LINES_BW1));
      candidate_start_bw1[k] = pool_bw1;
      $readmemh($sformatf("%scorrected_bw1_%0d.hex", folder, k), corrected_file);
      for (int line = 0; line < lines; line++) begin
        corrected_bw1[pool_bw1 + line] = corrected_file[line];
      end
      pool_bw1 += lines;
      if (pool_bw2 > CORRECTED_POOL || pool_bw1 > CORRECTED_POOL) begin
        report_error($sformatf("case %s: corrected streams exceed the bench's pool", name));
        finish_run();
      end
    end

    $readmemh({folder, "samples_bw2.hex"}, raw_bw2);
    $readmemh({folder, "samples_bw1.hex"}, raw_bw1);
    case_loaded = 1'b1;
    $display("case %s: %0d + %0d samples, 1 MHz strobes %0d cycles after 2 MHz, %0d register writes, %0d detections, %0d hand-overs, %0d aborts, %0d candidates",
      name, raw_count_bw2, raw_count_bw1, bw1_strobe_offset, register_write_count, detection_count, handover_total,
      abort_total, candidate_count);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Front-end model

  bit fe_running = 1'b0;
  bit fe_preroll = 1'b0;
  int bw2_launch_cycle = 0;
  int bw1_launch_cycle = 0;
  int bw2_index = 0;
  int bw1_index = 0;
  int stream_origin = 0;

  // take-over of the CFO word; a cycle of -1 means none pending
  logic [15:0] word_seen = 16'h0000;
  int take_over_cycle = -1;
  int release_cycle = -1;
  int n1_bw2 = -1;
  int n1_bw1 = -1;
  bit correcting_bw2 = 1'b0;
  bit correcting_bw1 = 1'b0;
  localparam int NO_CANDIDATE = -1;
  localparam int UNMATCHED = -2;
  int active_candidate = NO_CANDIDATE;
  int takeover_count = 0;

  // Candidate whose corrected lines each subband delivers. Corrected lines depend only on the subband's own n1 and
  // the word, so each subband takes them from its n1 on, before the other subband's n1 settles the candidate.
  int source_bw2 = NO_CANDIDATE;
  int source_bw1 = NO_CANDIDATE;
  bit uncorrected_reported_bw2 = 1'b0;
  bit uncorrected_reported_bw1 = 1'b0;

  // detection in progress and the last hand-over, counted from the start of the streams
  int handover_detection = -1;
  int handover_candidate = -1;
  int detections_seen = 0;
  int active_detection = -1;
  int handovers_seen = 0;
  int aborts_seen = 0;

  // Result registers as they must read after the last detection that ended, UNKNOWN where the model leaves them
  // open. They follow the core reset.
  logic [31:0] expected_peak_metric = 32'h0;
  logic [31:0] expected_timing_index = 32'h0;
  logic [31:0] expected_cfo_word = 32'h0;
  logic [31:0] expected_detect_index = 32'h0;
  bit expected_confirmed = 1'b0;
  int ended_detection = -1;
  int ended_count = 0;

  function automatic void clear_expected_registers();
    expected_peak_metric = 32'h0;
    expected_timing_index = 32'h0;
    expected_cfo_word = 32'h0;
    expected_detect_index = 32'h0;
    expected_confirmed = 1'b0;
    ended_detection = -1;
    ended_count = 0;
  endfunction

  // Record what a detection that ended leaves in the result registers
  int skips_seen = 0;

  function automatic void detection_ended(int d, int candidate, bit delivered);
    if (delivered && candidate >= 0 && candidate_line(candidate, E_CONFIRM_SKIPPED) == 1) begin
      skips_seen++;
      $display("[%0d] detection %0d: hand-over at timing %0d with the 2 MHz confirmation skipped", cycle, d,
        candidate_line(candidate, E_TIMING));
    end
    ended_detection = d;
    ended_count++;
    expected_detect_index = detection_index_register[d];
    if (delivered || detection_outcome[d] == OUTCOME_UNCONFIRMED) begin
      expected_peak_metric = candidate >= 0 ? 32'(peak_register(candidate_line(candidate, E_PEAK_METRIC))) : UNKNOWN;
    end

    // A dual packet that reaches its deadline after the 2 MHz search keeps that search's metric, and its timing
    // index if that search was confirmed, since TIMING_INDEX follows every confirmed search
    if (detection_outcome[d] == OUTCOME_DEADLINE && detection_dual[d] == 32'd1 && candidate >= 0
        && candidate_line(candidate, E_PEAK_METRIC) != 0) begin
      expected_peak_metric = 32'(peak_register(candidate_line(candidate, E_PEAK_METRIC)));
      if (candidate_line(candidate, E_CONFIRMED_BW2) == 1) begin
        expected_timing_index = 32'(16'(candidate_line(candidate, E_TIMING_BW2)));
      end
    end
    if (delivered) begin
      expected_timing_index = candidate >= 0 ? 32'(16'(candidate_line(candidate, E_TIMING))) : UNKNOWN;
    end
    expected_confirmed = delivered;
  endfunction

  // launch history for the freeze latency: index launched at each cycle, or -1
  int launch_bw2 [0:31];
  int launch_bw1 [0:31];

  // A sample as the front end delivers it: corrected from n1 on while the word is in force
  function automatic logic [47:0] sample_bw2(int index);
    int line;
    if (correcting_bw2 && source_bw2 >= 0 && index >= n1_bw2) begin
      line = index - n1_bw2;
      if (line < int'(candidate_line(source_bw2, E_LINES_BW2))) begin
        return corrected_bw2[candidate_start_bw2[source_bw2] + line];
      end
      report_error($sformatf("2 MHz sample %0d: the CFO word is still in force past the model's corrected stream",
        index));
      correcting_bw2 = 1'b0;
    end
    if (correcting_bw2 && source_bw2 != UNMATCHED && index >= n1_bw2 && !uncorrected_reported_bw2) begin
      report_error($sformatf("2 MHz sample %0d delivered uncorrected at or after n1 %0d with the CFO word in force",
        index, n1_bw2));
      uncorrected_reported_bw2 = 1'b1;
    end
    if (case_loaded && index < raw_count_bw2) begin
      return raw_bw2[index];
    end
    return 48'h0;
  endfunction

  function automatic logic [47:0] sample_bw1(int index);
    int line;
    if (correcting_bw1 && source_bw1 >= 0 && index >= n1_bw1) begin
      line = index - n1_bw1;
      if (line < int'(candidate_line(source_bw1, E_LINES_BW1))) begin
        return corrected_bw1[candidate_start_bw1[source_bw1] + line];
      end
      report_error($sformatf("1 MHz sample %0d: the CFO word is still in force past the model's corrected stream",
        index));
      correcting_bw1 = 1'b0;
    end
    if (correcting_bw1 && source_bw1 != UNMATCHED && index >= n1_bw1 && !uncorrected_reported_bw1) begin
      report_error($sformatf("1 MHz sample %0d delivered uncorrected at or after n1 %0d with the CFO word in force",
        index, n1_bw1));
      uncorrected_reported_bw1 = 1'b1;
    end
    if (case_loaded && index < raw_count_bw1) begin
      return raw_bw1[index];
    end
    return 48'h0;
  endfunction

  // Start the streams from sample 0, as the block counts them after a core reset
  task automatic start_streams(int delay_cycles);
    @(negedge core_clk);
    bw2_launch_cycle = cycle + delay_cycles;
    stream_origin = bw2_launch_cycle + 1;
    bw1_launch_cycle = cycle + delay_cycles + bw1_strobe_offset;
    bw2_index = 0;
    bw1_index = 0;
    take_over_cycle = -1;
    release_cycle = -1;
    correcting_bw2 = 1'b0;
    correcting_bw1 = 1'b0;
    n1_bw2 = -1;
    n1_bw1 = -1;
    active_candidate = NO_CANDIDATE;
    clear_sources();
    detections_seen = 0;
    active_detection = -1;
    handover_detection = -1;
    handover_candidate = -1;
    handovers_seen = 0;
    aborts_seen = 0;
    fe_running = 1'b1;
    $display("[%0d] front end: streams of %s start at cycle %0d", cycle,
      case_loaded ? {"case ", case_name} : "zero samples", bw2_launch_cycle);
  endtask

  // Pick the candidate whose take-over indices match what the front end observed
  function automatic void match_candidate();
    int found;
    int first;
    found = -1;
    first = (active_detection >= 0) ? detection_first_candidate[active_detection] : 0;
    if (active_detection >= 0) begin
      for (int k = first; k < first + detection_candidates[active_detection]; k++) begin
        if (k < candidate_count && int'(candidate_line(k, E_N1_BW2)) == n1_bw2
            && int'(candidate_line(k, E_N1_BW1)) == n1_bw1) begin
          found = k;
        end
      end
    end
    if (found < 0) begin
      report_error($sformatf("take-over at n1 %0d (2 MHz) and %0d (1 MHz) matches no candidate of the model",
        n1_bw2, n1_bw1));
      found = UNMATCHED;
    end else begin
      $display("[%0d] front end: take-over at n1 %0d (2 MHz) and %0d (1 MHz), candidate %0d", cycle, n1_bw2,
        n1_bw1, found);
      check_source(found, source_bw2, E_LINES_BW2, 0);
      check_source(found, source_bw1, E_LINES_BW1, 1);
      source_bw2 = found;
      source_bw1 = found;
    end
    active_candidate = found;
  endfunction

  function automatic void clear_sources();
    source_bw2 = NO_CANDIDATE;
    source_bw1 = NO_CANDIDATE;
    uncorrected_reported_bw2 = 1'b0;
    uncorrected_reported_bw1 = 1'b0;
  endfunction

  // Pick the candidate of the detection with this n1 in one subband, the one with the most corrected lines
  function automatic int candidate_for_n1(int n1_slot, int lines_slot, int n1);
    int found;
    int first;
    found = UNMATCHED;
    if (active_detection >= 0) begin
      first = detection_first_candidate[active_detection];
      for (int k = first; k < first + detection_candidates[active_detection] && k < candidate_count; k++) begin
        if (int'(candidate_line(k, n1_slot)) == n1 && (found < 0
            || candidate_line(k, lines_slot) > candidate_line(found, lines_slot))) begin
          found = k;
        end
      end
    end
    return found;
  endfunction

  // The candidate chosen at take-over must agree line by line with the one a subband started delivering from
  function automatic void check_source(int chosen, int source, int lines_slot, bit bw1);
    int lines;
    int start_chosen;
    int start_source;
    logic [47:0] chosen_line;
    logic [47:0] source_line;
    if (source < 0 || source == chosen) begin
      return;
    end
    lines = int'(candidate_line(chosen, lines_slot));
    if (int'(candidate_line(source, lines_slot)) < lines) begin
      lines = int'(candidate_line(source, lines_slot));
    end
    start_chosen = bw1 ? candidate_start_bw1[chosen] : candidate_start_bw2[chosen];
    start_source = bw1 ? candidate_start_bw1[source] : candidate_start_bw2[source];
    for (int line = 0; line < lines; line++) begin
      chosen_line = bw1 ? corrected_bw1[start_chosen + line] : corrected_bw2[start_chosen + line];
      source_line = bw1 ? corrected_bw1[start_source + line] : corrected_bw2[start_source + line];
      if (chosen_line !== source_line) begin
        report_error($sformatf("%s corrected line %0d: candidate %0d, delivered from n1 on, has %012h, the chosen candidate %0d has %012h",
          bw1 ? "1 MHz" : "2 MHz", line, source, source_line, chosen, chosen_line));
        return;
      end
    end
  endfunction

  // Drive the sample ports and follow the CFO word at each falling edge
  always @(negedge core_clk) begin : front_end
    logic [47:0] value;
    int slot;

    slot = cycle % 32;
    launch_bw2[slot] = -1;
    launch_bw1[slot] = -1;

    // follow the CFO word: a change at edge E is seen here with cycle equal to E
    if (core_rst_n !== 1'b1 || !reset_applied) begin
      word_seen = 16'h0000;
      take_over_cycle = -1;
      release_cycle = -1;
      correcting_bw2 = 1'b0;
      correcting_bw1 = 1'b0;
    end else if (!$isunknown(fe_cfo_word) && fe_cfo_word !== word_seen) begin
      if (word_seen == 16'h0000) begin
        take_over_cycle = cycle + 7;
        release_cycle = -1;
        n1_bw2 = -1;
        n1_bw1 = -1;
        active_candidate = NO_CANDIDATE;
        clear_sources();
        takeover_count++;
        $display("[%0d] front end: CFO word 0x%04h", cycle, fe_cfo_word);
        check_cfo_word(fe_cfo_word);
        expected_cfo_word = 32'(fe_cfo_word);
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

    // 2 MHz subband, both chains
    if (fe_running && cycle == bw2_launch_cycle) begin
      if (take_over_cycle >= 0 && cycle >= take_over_cycle && n1_bw2 < 0) begin
        n1_bw2 = bw2_index;
        correcting_bw2 = 1'b1;
        source_bw2 = candidate_for_n1(E_N1_BW2, E_LINES_BW2, n1_bw2);
      end
      if (release_cycle >= 0 && cycle >= release_cycle) begin
        correcting_bw2 = 1'b0;
      end
      value = fe_preroll ? {next_random(), 16'(next_random())} : sample_bw2(bw2_index);
      {fe_c0_bw2_i, fe_c0_bw2_q, fe_c1_bw2_i, fe_c1_bw2_q} = value;
      fe_c0_bw2_valid = 1'b1;
      fe_c1_bw2_valid = 1'b1;
      if (!fe_preroll) begin
        launch_bw2[slot] = bw2_index;
        bw2_index++;
      end
      bw2_launch_cycle += 20;
    end else begin
      {fe_c0_bw2_i, fe_c0_bw2_q, fe_c1_bw2_i, fe_c1_bw2_q} = {next_random(), 16'(next_random())};
      fe_c0_bw2_valid = 1'b0;
      fe_c1_bw2_valid = 1'b0;
    end

    // 1 MHz subband, both chains
    if (fe_running && cycle == bw1_launch_cycle) begin
      if (take_over_cycle >= 0 && cycle >= take_over_cycle && n1_bw1 < 0) begin
        n1_bw1 = bw1_index;
        correcting_bw1 = 1'b1;
        source_bw1 = candidate_for_n1(E_N1_BW1, E_LINES_BW1, n1_bw1);
      end
      if (release_cycle >= 0 && cycle >= release_cycle) begin
        correcting_bw1 = 1'b0;
      end
      value = fe_preroll ? {next_random(), 16'(next_random())} : sample_bw1(bw1_index);
      {fe_c0_bw1_i, fe_c0_bw1_q, fe_c1_bw1_i, fe_c1_bw1_q} = value;
      fe_c0_bw1_valid = 1'b1;
      fe_c1_bw1_valid = 1'b1;
      if (!fe_preroll) begin
        launch_bw1[slot] = bw1_index;
        bw1_index++;
      end
      bw1_launch_cycle += 40;
    end else begin
      {fe_c0_bw1_i, fe_c0_bw1_q, fe_c1_bw1_i, fe_c1_bw1_q} = {next_random(), 16'(next_random())};
      fe_c0_bw1_valid = 1'b0;
      fe_c1_bw1_valid = 1'b0;
    end

    // choose the candidate once both take-over indices are known
    if (take_over_cycle >= 0 && n1_bw2 >= 0 && n1_bw1 >= 0 && active_candidate == NO_CANDIDATE) begin
      match_candidate();
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Freeze and CFO word at the west ports

  bit freeze_seen = 1'b0;
  int freeze_rise_cycle = -1;
  int freeze_fall_cycle = -1;
  int freeze_high_cycles = 0;
  int launch_subband = -1;
  int launch_index = -1;

  function automatic void check_cfo_word(logic [15:0] word);
    if (active_detection < 0) begin
      report_error($sformatf("CFO word 0x%04h driven with no detection in progress", word));
    end else if (detection_word[active_detection] === UNKNOWN) begin
      report_error($sformatf("detection %0d: CFO word 0x%04h, the model expects none", active_detection, word));
    end else if (word !== 16'(detection_word[active_detection])) begin
      report_error($sformatf("detection %0d: CFO word 0x%04h, model 0x%04h", active_detection, word,
        16'(detection_word[active_detection])));
    end
    if (fe_agc_freeze !== 1'b1) begin
      report_error("CFO word driven while fe_agc_freeze is low");
    end
  endfunction

  // Compare a detection, found at the ports, with the model's list
  function automatic void check_detection();
    int d;
    d = detections_seen;
    detections_seen++;
    active_detection = d;
    if (d >= detection_count) begin
      report_error($sformatf("detection %0d at %s index %0d, but the model expects %0d detections", d,
        launch_subband == 1 ? "1 MHz" : "2 MHz", launch_index, detection_count));
      active_detection = -1;
    end else begin
      if (launch_subband != detection_subband[d] || launch_index != detection_index[d]) begin
        report_error($sformatf("detection %0d: sample launched 9 edges before the freeze capture is %s index %0d, model %s index %0d",
          d, launch_subband == 1 ? "1 MHz" : "2 MHz", launch_index, detection_subband[d] == 1 ? "1 MHz" : "2 MHz",
          detection_index[d]));
      end
      if (model_edge(freeze_rise_cycle) != detection_edge[d] + 7) begin
        report_error($sformatf("detection %0d: freeze loads at model edge %0d, 7 after the completing sample's %0d",
          d, model_edge(freeze_rise_cycle), detection_edge[d]));
      end
    end
  endfunction

  // The model counts edges from the capture of the first 2 MHz sample
  function automatic int model_edge(int bench_cycle);
    return bench_cycle - stream_origin;
  endfunction

  always @(negedge core_clk) begin : west_monitor
    int launch_slot;

    if (core_rst_n !== 1'b1 || !reset_applied) begin
      freeze_seen = 1'b0;
    end else begin
      if ($isunknown(fe_agc_freeze) || $isunknown(fe_cfo_word)) begin
        report_error($sformatf("fe_agc_freeze %b or fe_cfo_word %h unknown", fe_agc_freeze, fe_cfo_word));
      end

      // rise: the completing sample was launched 9 edges before this capture at edge cycle + 1
      if (fe_agc_freeze === 1'b1 && !freeze_seen) begin
        freeze_rise_cycle = cycle;
        launch_slot = (cycle - 8) % 32;
        launch_subband = -1;
        launch_index = -1;
        if (launch_bw1[launch_slot] >= 0) begin
          launch_subband = 1;
          launch_index = launch_bw1[launch_slot];
        end
        if (launch_bw2[launch_slot] >= 0 && (launch_subband < 0 || detection_subband_next() == 0)) begin
          launch_subband = 0;
          launch_index = launch_bw2[launch_slot];
        end
        $display("[%0d] fe_agc_freeze rises; launched 9 edges before: %s sample %0d", cycle,
          launch_subband < 0 ? "no" : (launch_subband == 1 ? "1 MHz" : "2 MHz"), launch_index);
        if (launch_subband < 0) begin
          report_error("freeze latency: no sample was launched 9 edges before fe_agc_freeze was captured high");
        end
        check_detection();
      end

      // fall: the block has returned to search
      if (fe_agc_freeze === 1'b0 && freeze_seen) begin
        freeze_fall_cycle = cycle;
        freeze_high_cycles = cycle - freeze_rise_cycle;
        $display("[%0d] fe_agc_freeze falls after %0d cycles", cycle, freeze_high_cycles);
        check_detection_end();
      end
      if (fe_agc_freeze === 1'b0 && fe_cfo_word !== 16'h0000) begin
        report_error($sformatf("CFO word 0x%04h while fe_agc_freeze is low", fe_cfo_word));
      end
      freeze_seen = (fe_agc_freeze === 1'b1);
    end
  end

  // The subband of the detection that comes next, for a sample launched on both subbands at once
  function automatic int detection_subband_next();
    if (detections_seen < detection_count) begin
      return detection_subband[detections_seen];
    end
    return 0;
  endfunction

  // At the freeze's fall, the detection has ended in a hand-over or an abort
  function automatic void check_detection_end();
    int d;
    d = active_detection;
    if (d < 0) begin
      return;
    end
    if (detection_outcome[d] == OUTCOME_DELIVERED) begin
      if (handovers_seen == 0 || handover_detection != d) begin
        report_error($sformatf("detection %0d: freeze fell with no hand-over, the model expects one", d));
      end
    end else begin
      aborts_seen++;
      if (handover_detection == d) begin
        report_error($sformatf("detection %0d: hand-over seen, the model expects an abort", d));
      end
      if (model_edge(freeze_fall_cycle) < detection_ready_min[d]
          || model_edge(freeze_fall_cycle) > detection_ready_max[d]) begin
        report_error($sformatf("detection %0d: abort at model edge %0d, the model allows %0d to %0d", d,
          model_edge(freeze_fall_cycle), detection_ready_min[d], detection_ready_max[d]));
      end
      if (detection_outcome[d] == OUTCOME_DEADLINE) begin
        check_deadline(d);
      end
      if (detection_outcome[d] == OUTCOME_PLATEAU_LOSS) begin
        check_plateau_loss(d);
      end
      detection_ended(d, active_candidate, 1'b0);
    end
    active_detection = -1;
  endfunction

  // A deadline abort drops the freeze a fixed time after it loaded
  function automatic void check_deadline(int d);
    int deadline;
    deadline = (detection_bandwidth[d] == 32'd1 || detection_dual[d] == 32'd1) ? DEADLINE_BW1 : DEADLINE_BW2;
    if (freeze_high_cycles < deadline || freeze_high_cycles > deadline + DEADLINE_SLACK) begin
      report_error($sformatf("detection %0d: deadline abort after %0d cycles of freeze, expected %0d to %0d", d,
        freeze_high_cycles, deadline, deadline + DEADLINE_SLACK));
    end
  endfunction

  // A plateau-loss abort ends the packet in CFO, long before either deadline
  function automatic void check_plateau_loss(int d);
    $display("[%0d] detection %0d: plateau-loss abort at model edge %0d (window %0d to %0d), after %0d cycles of freeze",
      cycle, d, model_edge(freeze_fall_cycle), detection_ready_min[d], detection_ready_max[d], freeze_high_cycles);
    if (freeze_high_cycles >= DEADLINE_BW2) begin
      report_error($sformatf("detection %0d: abort after %0d cycles of freeze, the model expects plateau loss", d,
        freeze_high_cycles));
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Demodulator sink

  // ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int stall_left = 0;

  bit dm_seen_valid = 1'b0;
  bit dm_seen_ready = 1'b0;
  logic [63:0] dm_seen_data;
  logic dm_seen_first;
  logic dm_seen_last;

  int beat_index = 0;
  int beats_expected = 0;
  int stalled_cycles = 0;
  logic [63:0] header_seen;

  always @(negedge core_clk) begin : demodulator
    bit ready_next;

    if (core_rst_n !== 1'b1 || !reset_applied) begin
      dm_seen_valid = 1'b0;
      beat_index = 0;
      dm_ready = 1'b0;
    end else begin
      if ($isunknown(dm_valid)) begin
        report_error("dm_valid unknown");
      end

      // a beat offered but not taken holds
      if (dm_seen_valid && !dm_seen_ready) begin
        if (dm_valid !== 1'b1) begin
          report_error("dm_valid fell before its beat transferred");
        end else if (dm_data !== dm_seen_data || dm_first !== dm_seen_first || dm_last !== dm_seen_last) begin
          report_error($sformatf("dm beat changed while not ready: %016h first %0b last %0b, was %016h %0b %0b",
            dm_data, dm_first, dm_last, dm_seen_data, dm_seen_first, dm_seen_last));
        end
      end

      // choose ready for the coming edge
      case (ready_mode)
        READY_RANDOM: begin
          ready_next = random_below(100) < ready_percent;
        end
        READY_STALL: begin
          if (dm_valid === 1'b1 && beat_index == 0 && stall_left > 0) begin
            stall_left--;
            ready_next = 1'b0;
          end else begin
            ready_next = random_below(100) < ready_percent;
          end
        end
        default: begin
          ready_next = 1'b1;
        end
      endcase
      dm_ready = ready_next;
      if (dm_valid === 1'b1 && !ready_next) begin
        stalled_cycles++;
      end

      // a beat transfers at the coming edge
      if (dm_valid === 1'b1 && ready_next) begin
        take_beat(dm_data, dm_first, dm_last);
      end

      dm_seen_valid = (dm_valid === 1'b1);
      dm_seen_ready = ready_next;
      dm_seen_data = dm_data;
      dm_seen_first = dm_first;
      dm_seen_last = dm_last;
    end
  end

  function automatic void take_beat(logic [63:0] data, logic first, logic last);
    int candidate;
    int d;

    d = active_detection;
    if (beat_index == 0) begin
      header_seen = data;
      $display("[%0d] hand-over: header %016h (timing %0d, word 0x%04h, reference %0d, %0d beats, %s)", cycle,
        data, data[63:48], data[47:32], data[31:16], int'(data[15:8]) + 1, data[0] ? "1 MHz" : "2 MHz");
      if (first !== 1'b1 || last !== 1'b0) begin
        report_error($sformatf("header beat with dm_first %0b and dm_last %0b", first, last));
      end
      beats_expected = data[0] ? 64 : 128;
      if (data[15:8] != 8'(beats_expected - 1) || data[7:1] != 7'd0) begin
        report_error($sformatf("header: beat count field %0d or reserved bits 0x%02h wrong for bandwidth bit %0b",
          data[15:8], data[7:1], data[0]));
      end
      if (data[47:32] !== word_seen) begin
        report_error($sformatf("header CFO word 0x%04h, fe_cfo_word 0x%04h", data[47:32], word_seen));
      end
      if (fe_agc_freeze !== 1'b1) begin
        report_error("hand-over while fe_agc_freeze is low");
      end
      if (d < 0) begin
        report_error("hand-over with no detection in progress");
      end else begin
        if (detection_outcome[d] != OUTCOME_DELIVERED) begin
          report_error($sformatf("detection %0d: hand-over, the model expects an abort", d));
        end
        if (32'(data[0]) != detection_bandwidth[d]) begin
          report_error($sformatf("detection %0d: bandwidth %s, model %s", d, data[0] ? "1 MHz" : "2 MHz",
            detection_bandwidth[d] == 32'd1 ? "1 MHz" : "2 MHz"));
        end
        if (active_candidate < 0) begin
          report_error($sformatf("detection %0d: hand-over with no candidate of the model in force", d));
        end
      end
    end else begin
      if (first !== 1'b0) begin
        report_error($sformatf("dm_first high on LTF beat %0d", beat_index - 1));
      end
      if (last !== (beat_index == beats_expected)) begin
        report_error($sformatf("dm_last %0b on LTF beat %0d of %0d", last, beat_index - 1, beats_expected));
      end
    end

    // against the model
    candidate = active_candidate;
    if (d >= 0 && candidate >= 0) begin
      if (beat_index >= int'(candidate_line(candidate, E_BEATS))) begin
        report_error($sformatf("detection %0d: beat %0d, the model has %0d beats", d, beat_index,
          candidate_line(candidate, E_BEATS)));
      end else if (data !== expected[candidate * EXPECTED_LINES + EXPECTED_HEADER + beat_index]) begin
        report_error($sformatf("detection %0d beat %0d: %016h, model %016h", d, beat_index, data,
          expected[candidate * EXPECTED_LINES + EXPECTED_HEADER + beat_index]));
      end
    end

    if (last === 1'b1 || beat_index >= beats_expected) begin
      handovers_seen++;
      handover_detection = d;
      handover_candidate = candidate;
      if (d >= 0) begin
        detection_ended(d, candidate, 1'b1);
      end
      $display("[%0d] hand-over %0d complete after %0d LTF beats, %0d cycles stalled", cycle, handovers_seen,
        beat_index, stalled_cycles);
      beat_index = 0;
    end else begin
      beat_index++;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Register master

  int access_latency = 0;
  bit core_reset_since_ack = 1'b0;
  bit reg_seen_ack = 1'b0;
  bit reg_seen_req = 1'b0;
  logic [15:0] reg_seen_rdata;
  bit rdata_held = 1'b0;
  int core_reset_reg_cycles = 0;

  // Raise a request at the next falling edge of reg_clk
  task automatic request(bit write, logic [7:0] addr, logic [15:0] wdata);
    @(negedge reg_clk);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
  endtask

  // Wait for cfg_ack to reach a level; cycles with the core in reset do not count
  task automatic wait_ack(bit level, string what);
    int waited;
    waited = 0;
    while (cfg_ack !== level) begin
      @(negedge reg_clk);
      if (core_rst_n === 1'b1) begin
        waited++;
      end
      if (waited > ACCESS_TIMEOUT) begin
        report_error($sformatf("%s: cfg_ack not %0b after %0d reg_clk cycles", what, level, ACCESS_TIMEOUT));
        return;
      end
    end
    access_latency = waited;
  endtask

  // Drop the request and scramble the fields, which the block must no longer use
  task automatic release_request();
    @(negedge reg_clk);
    cfg_req = 1'b0;
    cfg_write = next_random() % 2 == 1;
    cfg_addr = 8'(next_random());
    cfg_wdata = 16'(next_random());
  endtask

  task automatic reg_write(logic [7:0] addr, logic [15:0] data);
    request(1'b1, addr, data);
    wait_ack(1'b1, $sformatf("write 0x%02h", addr));
    release_request();
    wait_ack(1'b0, $sformatf("write 0x%02h, release", addr));
  endtask

  // A write returns the register's previous value on cfg_rdata
  task automatic write_expect_previous(logic [7:0] addr, logic [15:0] data, logic [15:0] previous, string what);
    logic [15:0] returned;
    request(1'b1, addr, data);
    wait_ack(1'b1, $sformatf("write 0x%02h", addr));
    returned = cfg_rdata;
    release_request();
    wait_ack(1'b0, $sformatf("write 0x%02h, release", addr));
    if (returned !== previous) begin
      report_error($sformatf("%s: write to 0x%02h returns 0x%04h, the previous value is 0x%04h", what, addr,
        returned, previous));
    end
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [15:0] data);
    request(1'b0, addr, 16'(next_random()));
    wait_ack(1'b1, $sformatf("read 0x%02h", addr));
    data = cfg_rdata;
    release_request();
    wait_ack(1'b0, $sformatf("read 0x%02h, release", addr));
  endtask

  task automatic expect_read(logic [7:0] addr, logic [15:0] value, string what);
    logic [15:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      report_error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, addr, data, value));
    end
  endtask

  // Handshake rules seen from the MAC
  always @(negedge reg_clk) begin : register_monitor
    if (core_rst_n !== 1'b1 || reg_rst_n !== 1'b1) begin
      rdata_held = 1'b0;
    end
    if (core_rst_n !== 1'b1) begin
      core_reset_since_ack = 1'b1;
      core_reset_reg_cycles++;
    end else begin
      core_reset_reg_cycles = 0;
    end
    if (reg_rst_n === 1'b1 && reset_applied) begin
      if ($isunknown(cfg_ack)) begin
        report_error("cfg_ack unknown");
      end
      // cfg_rdata holds from the rise of cfg_ack until the next request
      if (cfg_req === 1'b1 && !reg_seen_req) begin
        rdata_held = 1'b0;
      end
      if (rdata_held && cfg_rdata !== reg_seen_rdata) begin
        report_error($sformatf("cfg_rdata changed from 0x%04h to 0x%04h before the next access", reg_seen_rdata,
          cfg_rdata));
        rdata_held = 1'b0;
      end
      if (cfg_ack === 1'b1 && !reg_seen_ack) begin
        if (!reg_seen_req) begin
          report_error("cfg_ack rose with no request");
        end
        core_reset_since_ack = 1'b0;
        reg_seen_rdata = cfg_rdata;
        rdata_held = 1'b1;
      end
      if (cfg_ack === 1'b0 && reg_seen_ack && reg_seen_req && !core_reset_since_ack) begin
        report_error("cfg_ack fell while cfg_req was high");
      end
      if (cfg_ack === 1'b1 && core_reset_reg_cycles > CORE_RESET_ACK_CYCLES) begin
        report_error($sformatf("cfg_ack high with the core in reset for %0d reg_clk cycles", core_reset_reg_cycles));
      end
    end
    reg_seen_ack = (cfg_ack === 1'b1);
    reg_seen_req = (cfg_req === 1'b1);
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Resets

  // Assert the core reset now; the west and east outputs clear at once
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    fe_running = 1'b0;
    clear_expected_registers();
    #0.1;
    if (fe_agc_freeze !== 1'b0 || fe_cfo_word !== 16'h0000 || dm_valid !== 1'b0) begin
      report_error($sformatf("core reset: fe_agc_freeze %b, fe_cfo_word %h, dm_valid %b at the asserting edge",
        fe_agc_freeze, fe_cfo_word, dm_valid));
    end
  endtask

  // Hold the core reset, checking the outputs, and release it at a falling edge of core_clk
  task automatic release_core_reset(int hold_cycles);
    repeat (hold_cycles) begin
      @(negedge core_clk);
      if (fe_agc_freeze !== 1'b0 || fe_cfo_word !== 16'h0000 || dm_valid !== 1'b0) begin
        report_error("core reset: fe_agc_freeze, fe_cfo_word or dm_valid not low during the reset");
      end
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("[%0d] core reset released", cycle);
  endtask

  // Assert the register-side reset now; the MAC's own request clears with it
  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    cfg_req = 1'b0;
    #0.1;
    if (cfg_ack !== 1'b0) begin
      report_error("register reset: cfg_ack not low at the asserting edge");
    end
  endtask

  task automatic release_reg_reset(int hold_cycles);
    repeat (hold_cycles) begin
      @(negedge reg_clk);
      if (cfg_ack !== 1'b0) begin
        report_error("register reset: cfg_ack high during the reset");
      end
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("[%0d] register reset released", cycle);
  endtask

  // Reset both domains and leave the streams stopped. The resets assert with a falling edge, because flops behind
  // a closed clock gate only clear on that edge.
  task automatic reset_both();
    fe_running = 1'b0;
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clear_expected_registers();
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 16'h0000;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_applied = 1'b1;
    repeat (4) @(negedge reg_clk);
    $display("[%0d] both resets released", cycle);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Register checks

  // reset values and writable bits by address; STATUS reads SEARCH once the block runs
  function automatic logic [15:0] reset_value(int addr);
    case (addr)
      0: return 16'h5359;
      1: return 16'h0001;
      2: return 16'h0001;
      3: return 16'h0122;
      4: return 16'd64;
      5: return 16'd96;
      6: return 16'd2;
      7: return 16'd16;
      8: return 16'd288;
      9: return 16'h0040;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] writable_bits(int addr);
    case (addr)
      1: return 16'h0003;
      3: return 16'h01FF;
      4: return 16'h03FF;
      5: return 16'h03FF;
      6: return 16'h0007;
      7: return 16'hFFFF;
      8: return 16'h03FF;
      9: return 16'hFFFF;
      15: return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic check_reset_values(string what);
    for (int a = 0; a < REGISTER_COUNT; a++) begin
      expect_read(8'(a), reset_value(a), what);
    end
  endtask

  task automatic wait_state(int state, int timeout_cycles);
    logic [15:0] status;
    int start;
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > timeout_cycles) begin
        report_error($sformatf("STATUS state %0d, not %0d after %0d cycles", status[3:0], state, timeout_cycles));
        return;
      end
    end while (int'(status[3:0]) != state);
  endtask

  task automatic test_registers();
    logic [15:0] mask;
    logic [15:0] pattern;

    reset_both();
    start_streams(4);
    $display("[%0d] registers: reset values", cycle);
    check_reset_values("reset value");

    // writable bits of each RW register
    $display("[%0d] registers: read-write bits", cycle);
    for (int a = 3; a < REGISTER_COUNT; a++) begin
      mask = writable_bits(a);
      if (mask != 16'h0000) begin
        write_expect_previous(8'(a), 16'hFFFF, reset_value(a), "all ones");
        expect_read(8'(a), mask, "all ones");
        write_expect_previous(8'(a), 16'h0000, mask, "all zeros");
        expect_read(8'(a), 16'h0000, "all zeros");
        pattern = 16'(next_random());
        write_expect_previous(8'(a), pattern, 16'h0000, "random pattern");
        expect_read(8'(a), pattern & mask, "random pattern");
        write_expect_previous(8'(a), reset_value(a), pattern & mask, "back to the reset value");
      end
    end

    // read-only registers ignore writes
    $display("[%0d] registers: read-only registers", cycle);
    for (int a = 0; a < REGISTER_COUNT; a++) begin
      if (writable_bits(a) == 16'h0000 && a != int'(ADDR_STATUS)) begin
        write_expect_previous(8'(a), 16'hFFFF, reset_value(a), "read-only");
        expect_read(8'(a), reset_value(a), "read-only after a write");
      end
    end

    // CONTROL: rearm reads zero and is ignored in search, enable stops and starts search
    $display("[%0d] registers: CONTROL", cycle);
    write_expect_previous(ADDR_CONTROL, 16'h0007, 16'h0001, "CONTROL");
    expect_read(ADDR_CONTROL, 16'h0003, "CONTROL after 0x0007");
    expect_read(ADDR_STATUS, 16'h0001, "STATUS after rearm in search");
    write_expect_previous(ADDR_CONTROL, 16'h0000, 16'h0003, "CONTROL");
    expect_read(ADDR_CONTROL, 16'h0000, "CONTROL after 0x0000");
    wait_state(STATE_IDLE, 200);
    expect_read(ADDR_STATUS, 16'h0000, "STATUS with enable clear");
    write_expect_previous(ADDR_CONTROL, 16'h0001, 16'h0000, "CONTROL");
    wait_state(STATE_SEARCH, 200);
    expect_read(ADDR_STATUS, 16'h0001, "STATUS with enable set");

    // addresses outside the map read zero and ignore writes
    $display("[%0d] registers: unlisted addresses", cycle);
    for (int a = REGISTER_COUNT; a < 256; a++) begin
      write_expect_previous(8'(a), 16'hFFFF ^ 16'(a), 16'h0000, "unlisted address");
    end
    for (int a = 0; a < 256; a++) begin
      expect_read(8'(a), reset_value(a), "after writes to unlisted addresses");
    end

    // a SCRATCH pattern in both directions
    write_expect_previous(ADDR_SCRATCH, 16'hA55A, 16'h0000, "SCRATCH");
    expect_read(ADDR_SCRATCH, 16'hA55A, "SCRATCH");
    write_expect_previous(ADDR_SCRATCH, 16'h5AA5, 16'hA55A, "SCRATCH");
    expect_read(ADDR_SCRATCH, 16'h5AA5, "SCRATCH");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Resets during register accesses

  // Measure an ordinary access, for placing a reset late in phase 1
  task automatic measure_access(output int latency);
    request(1'b0, ADDR_ID, 16'h0000);
    wait_ack(1'b1, "latency probe");
    latency = access_latency;
    release_request();
    wait_ack(1'b0, "latency probe, release");
    $display("[%0d] an ordinary access acknowledges after %0d reg_clk cycles", cycle, latency);
  endtask

  // Check the phase of the handshake at the moment a reset asserts
  function automatic void check_phase(int phase, string what);
    bit request_high;
    bit ack_high;
    request_high = (cfg_req === 1'b1);
    ack_high = (cfg_ack === 1'b1);
    if ((phase == 1 && !(request_high && !ack_high)) || (phase == 2 && !(request_high && ack_high))
        || (phase == 3 && !(!request_high && ack_high)) || (phase == 4 && (request_high || ack_high))) begin
      report_error($sformatf("%s: handshake not in phase %0d when the reset asserts (req %0b, ack %0b)", what, phase,
        request_high, ack_high));
    end
  endfunction

  // Wait for cfg_ack to fall after a core reset, through the register side's synchronizer
  task automatic wait_ack_cleared(string what);
    int waited;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > CORE_RESET_ACK_CYCLES) begin
        report_error($sformatf("%s: cfg_ack still high %0d reg_clk cycles after the core reset", what, waited));
        return;
      end
    end
  endtask

  task automatic core_reset_phases();
    int latency;
    logic [15:0] data;

    measure_access(latency);

    // phase 1, early: the access is performed once after the reset
    $display("[%0d] core reset in phase 1, early", cycle);
    reg_write(ADDR_SCRATCH, 16'h1111);
    request(1'b1, ADDR_SCRATCH, 16'h2222);
    @(negedge reg_clk);
    check_phase(1, "core reset, phase 1 early");
    assert_core_reset();
    release_core_reset(RESET_HOLD_CORE);
    wait_ack(1'b1, "write held through a core reset");
    release_request();
    wait_ack(1'b0, "write held through a core reset, release");
    expect_read(ADDR_SCRATCH, 16'h2222, "core reset in phase 1: write performed after the reset");

    // phase 1, late: a read performed before the reset is performed again on the reset values
    $display("[%0d] core reset in phase 1, late", cycle);
    reg_write(ADDR_SCRATCH, 16'h3333);
    request(1'b0, ADDR_SCRATCH, 16'h0000);
    repeat (latency - 1) @(negedge reg_clk);
    #(reg_period_ns / 4.0);
    check_phase(1, "core reset, phase 1 late");
    assert_core_reset();
    release_core_reset(RESET_HOLD_CORE);
    wait_ack(1'b1, "read held through a core reset");
    data = cfg_rdata;
    release_request();
    wait_ack(1'b0, "read held through a core reset, release");
    if (data !== 16'h0000) begin
      report_error($sformatf("core reset in phase 1: SCRATCH read 0x%04h, expected the reset value 0x0000", data));
    end

    // phase 2: cfg_ack falls, and the held write is performed again
    $display("[%0d] core reset in phase 2", cycle);
    reg_write(ADDR_SCRATCH, 16'h4444);
    request(1'b1, ADDR_SCRATCH, 16'h5555);
    wait_ack(1'b1, "write before a core reset in phase 2");
    check_phase(2, "core reset, phase 2");
    assert_core_reset();
    wait_ack_cleared("core reset in phase 2");
    release_core_reset(RESET_HOLD_CORE);
    wait_ack(1'b1, "write repeated after a core reset");
    release_request();
    wait_ack(1'b0, "write repeated after a core reset, release");
    expect_read(ADDR_SCRATCH, 16'h5555, "core reset in phase 2: write repeated on the reset values");

    // phase 2 with a read: performed again, on the reset values
    reg_write(ADDR_SCRATCH, 16'h6666);
    request(1'b0, ADDR_SCRATCH, 16'h0000);
    wait_ack(1'b1, "read before a core reset in phase 2");
    if (cfg_rdata !== 16'h6666) begin
      report_error($sformatf("SCRATCH read 0x%04h before the core reset, expected 0x6666", cfg_rdata));
    end
    check_phase(2, "core reset, phase 2 read");
    assert_core_reset();
    wait_ack_cleared("core reset in phase 2, read");
    release_core_reset(RESET_HOLD_CORE);
    wait_ack(1'b1, "read repeated after a core reset");
    data = cfg_rdata;
    release_request();
    wait_ack(1'b0, "read repeated after a core reset, release");
    if (data !== 16'h0000) begin
      report_error($sformatf("core reset in phase 2: repeated read gives 0x%04h, expected 0x0000", data));
    end

    // phase 3: cfg_ack falls, which completes the handshake
    $display("[%0d] core reset in phase 3", cycle);
    request(1'b1, ADDR_SCRATCH, 16'h7777);
    wait_ack(1'b1, "write before a core reset in phase 3");
    release_request();
    check_phase(3, "core reset, phase 3");
    assert_core_reset();
    wait_ack_cleared("core reset in phase 3");
    release_core_reset(RESET_HOLD_CORE);
    request(1'b0, ADDR_SCRATCH, 16'h0000);
    wait_ack(1'b1, "read in the first cycle after a core reset");
    data = cfg_rdata;
    release_request();
    wait_ack(1'b0, "read in the first cycle after a core reset, release");
    if (data !== 16'h0000) begin
      report_error($sformatf("core reset in phase 3: SCRATCH reads 0x%04h after the reset, expected 0x0000", data));
    end

    // phase 4: no effect on the port; a write in the first cycle after the reset
    $display("[%0d] core reset in phase 4", cycle);
    reg_write(ADDR_THRESHOLD, 16'h0133);
    check_phase(4, "core reset, phase 4");
    assert_core_reset();
    release_core_reset(RESET_HOLD_CORE);
    reg_write(ADDR_SCRATCH, 16'h8888);
    expect_read(ADDR_SCRATCH, 16'h8888, "write in the first cycle after a core reset");
    expect_read(ADDR_THRESHOLD, 16'h0122, "THRESHOLD after a core reset");
    reg_write(ADDR_SCRATCH, 16'h0000);
    check_reset_values("after a core reset");
  endtask

  // Register reset in phase 1: the write is performed completely or not at all, and never acknowledged. The next
  // request follows in the first cycle after the reset, or after a pause in which cfg_ack must stay low.
  task automatic reg_reset_phase1(int wait_cycles, int pause_cycles, string when);
    logic [15:0] data;
    $display("[%0d] register reset in phase 1, %s", cycle, when);
    reg_write(ADDR_SCRATCH, 16'h1111);
    request(1'b1, ADDR_SCRATCH, 16'h2222);
    repeat (wait_cycles) @(negedge reg_clk);
    #(reg_period_ns / 4.0);
    check_phase(1, "register reset, phase 1");
    assert_reg_reset();
    release_reg_reset(RESET_HOLD_REG);
    repeat (pause_cycles) begin
      @(negedge reg_clk);
      if (cfg_ack !== 1'b0) begin
        report_error("register reset in phase 1: the cleared request was acknowledged");
      end
    end
    request(1'b0, ADDR_SCRATCH, 16'h0000);
    wait_ack(1'b1, "read in the first cycle after a register reset");
    data = cfg_rdata;
    release_request();
    wait_ack(1'b0, "read in the first cycle after a register reset, release");
    if (data !== 16'h1111 && data !== 16'h2222) begin
      report_error($sformatf("register reset in phase 1: SCRATCH reads 0x%04h, expected 0x1111 or 0x2222", data));
    end
  endtask

  task automatic reg_reset_phases();
    int latency;
    logic [15:0] data;

    measure_access(latency);
    reg_reset_phase1(1, 0, "early");
    reg_reset_phase1(latency - 1, 12, "late");

    // phase 2: request and cfg_ack clear, and the write was performed once
    $display("[%0d] register reset in phase 2", cycle);
    request(1'b1, ADDR_SCRATCH, 16'h3333);
    wait_ack(1'b1, "write before a register reset in phase 2");
    check_phase(2, "register reset, phase 2");
    assert_reg_reset();
    release_reg_reset(RESET_HOLD_REG);
    request(1'b0, ADDR_SCRATCH, 16'h0000);
    wait_ack(1'b1, "read in the first cycle after a register reset");
    data = cfg_rdata;
    release_request();
    wait_ack(1'b0, "read in the first cycle after a register reset, release");
    if (data !== 16'h3333) begin
      report_error($sformatf("register reset in phase 2: SCRATCH reads 0x%04h, expected 0x3333", data));
    end

    // phase 3: cfg_ack clears, which completes the handshake
    $display("[%0d] register reset in phase 3", cycle);
    request(1'b1, ADDR_SCRATCH, 16'h4444);
    wait_ack(1'b1, "write before a register reset in phase 3");
    release_request();
    check_phase(3, "register reset, phase 3");
    assert_reg_reset();
    release_reg_reset(RESET_HOLD_REG);
    reg_write(ADDR_THRESHOLD, 16'h0155);
    expect_read(ADDR_SCRATCH, 16'h4444, "register reset in phase 3");

    // phase 4: no effect, and the core registers keep their values
    $display("[%0d] register reset in phase 4", cycle);
    check_phase(4, "register reset, phase 4");
    assert_reg_reset();
    release_reg_reset(RESET_HOLD_REG);
    expect_read(ADDR_THRESHOLD, 16'h0155, "THRESHOLD after a register reset");
    expect_read(ADDR_SCRATCH, 16'h4444, "SCRATCH after a register reset");
    reg_write(ADDR_THRESHOLD, 16'h0122);
    reg_write(ADDR_SCRATCH, 16'h0000);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Packets

  // Program the case's registers and start its streams
  task automatic begin_case(string name);
    load_case(name);
    for (int r = 0; r < register_write_count; r++) begin
      reg_write(register_write_addr[r], register_write_data[r]);
    end
    start_streams(8);
  endtask

  // Strobe for a while in IDLE, where samples are not captured and the index holds, then enable search
  task automatic idle_preroll(int strobes);
    logic [15:0] control;
    reg_read(ADDR_CONTROL, control);
    reg_write(ADDR_CONTROL, control & 16'hFFFE);
    wait_state(STATE_IDLE, 400);
    fe_preroll = 1'b1;
    start_streams(4);
    repeat (20 * strobes) @(negedge core_clk);
    fe_running = 1'b0;
    fe_preroll = 1'b0;
    reg_write(ADDR_CONTROL, control);
    wait_state(STATE_SEARCH, 400);
    $display("[%0d] %0d strobes in IDLE, then search", cycle, strobes);
  endtask

  // Options of a packet run
  bit disable_in_packet = 1'b0;
  bit disabled_in_packet = 1'b0;

  // A rearm in a busy state is ignored
  task automatic rearm_when_busy();
    $display("[%0d] rearm written in a busy state, to be ignored", cycle);
    reg_write(ADDR_CONTROL, case_auto_rearm ? 16'h0007 : 16'h0005);
  endtask

  // STATUS as followed through one packet. A packet searched in both bandwidths goes XCORR, AVERAGE (if the
  // 2 MHz peak is confirmed), XCORR_BW1, then AVERAGE again for a 1 MHz outcome.
  int status_detection = -1;
  bit status_dual = 1'b0;
  bit status_single = 1'b0;
  bit status_second_search = 1'b0;
  int status_rank = 0;
  int second_search_checked = -1;
  int dual_packets_seen = 0;
  bit second_search_seen [0:MAX_PACKETS-1];

  // Follow a case until every detection has ended and the streams have run out or run a tail past the last.
  // STATUS is polled meanwhile; without auto_rearm, the registers are checked in DONE and the block rearmed.
  task automatic run_case_to_end();
    int start;
    int checked;
    int limit;
    int quiet_since;
    logic [15:0] status;
    int last_state;
    bit [8:0] states_seen;
    int rearmed_detection;
    int ends_checked;

    start = cycle;
    checked = 0;
    limit = 20 * raw_count_bw2 + CASE_MARGIN;
    quiet_since = cycle;
    last_state = STATE_SEARCH;
    states_seen = '0;
    rearmed_detection = -1;
    ends_checked = 0;
    clear_status_tracking();
    for (int d = 0; d < MAX_PACKETS; d++) begin
      second_search_seen[d] = 1'b0;
    end
    while (detections_seen < detection_count || active_detection >= 0 || (cycle - quiet_since < TAIL_CYCLES
        && (bw2_index < raw_count_bw2 || bw1_index < raw_count_bw1))) begin
      reg_read(ADDR_STATUS, status);
      check_status(status, last_state);
      last_state = int'(status[3:0]);
      if (status[3:0] <= 4'd8) begin
        states_seen[status[3:0]] = 1'b1;
      end
      if (int'(status[3:0]) == STATE_XCORR_BW1 && active_detection >= 0
          && second_search_checked != active_detection) begin
        second_search_checked = active_detection;
        check_second_search_registers();
      end
      if (active_detection >= 0) begin
        quiet_since = cycle;
      end
      if (active_detection > rearmed_detection && status[3:0] >= 4'd2 && status[3:0] <= 4'd4) begin
        rearmed_detection = active_detection;
        if (disable_in_packet) begin
          disable_when_busy();
        end else begin
          rearm_when_busy();
        end
      end
      if (ended_count > ends_checked) begin
        ends_checked = ended_count;
        check_packet_registers();
      end
      if (!case_auto_rearm && handovers_seen > checked) begin
        checked = handovers_seen;
        check_done_registers();
        rearm_and_check();
        last_state = STATE_SEARCH;
      end
      if (cycle - start > limit) begin
        report_error($sformatf("case %s: %0d of %0d detections and %0d of %0d hand-overs after %0d cycles",
          case_name, detections_seen, detection_count, handovers_seen, handover_total, limit));
        return;
      end
    end
    $display("[%0d] case %s: %0d detections, %0d hand-overs, %0d aborts seen; STATUS states seen %09b", cycle,
      case_name, detections_seen, handovers_seen, aborts_seen, states_seen);

    // every dual packet that ended by its searches showed its 1 MHz search in STATUS
    for (int d = 0; d < detection_count; d++) begin
      if (detection_dual[d] == 32'd1 && detection_outcome[d] != OUTCOME_PLATEAU_LOSS
          && detection_outcome[d] != OUTCOME_DEADLINE && !second_search_seen[d]) begin
        report_error($sformatf("case %s, detection %0d: searched in both bandwidths, but STATUS never read XCORR_BW1",
          case_name, d));
      end
    end
  endtask

  function automatic void clear_status_tracking();
    status_detection = -1;
    status_dual = 1'b0;
    status_single = 1'b0;
    status_second_search = 1'b0;
    status_rank = 0;
    second_search_checked = -1;
  endfunction

  // Order of the packet states; the 1 MHz search and its averaging follow the 2 MHz averaging
  function automatic int state_rank(int state, bit second_search);
    if (state == STATE_XCORR_BW1) begin
      return 4 * STATE_AVERAGE + 2;
    end
    if (state == STATE_AVERAGE && second_search) begin
      return 4 * STATE_AVERAGE + 3;
    end
    return 4 * state;
  endfunction

  // STATUS moves forward through the packet states, or back to search, and its freeze bit follows the state.
  // STATUS[8] is set at the band decision of a packet searched in both bandwidths and holds until the next
  // detection; STATUS[4] reads 0 until that packet's second search has ended.
  function automatic void check_status(logic [15:0] status, int previous);
    int state;
    int rank;
    state = int'(status[3:0]);
    if (state == STATE_IDLE && disabled_in_packet) begin
      return;
    end

    // a new packet starts the tracking again
    if (active_detection >= 0 && active_detection != status_detection && state >= STATE_CFO) begin
      status_detection = active_detection;
      status_dual = 1'b0;
      status_single = 1'b0;
      status_second_search = 1'b0;
      status_rank = 0;
    end

    if (state < STATE_SEARCH || (state > STATE_DONE && state != STATE_XCORR_BW1) || status[15:9] != 7'h00) begin
      report_error($sformatf("STATUS 0x%04h: state or reserved bits out of range", status));
    end else begin
      if (state == STATE_XCORR_BW1) begin
        status_second_search = 1'b1;
      end
      rank = state_rank(state, status_second_search);
      if (state != STATE_SEARCH && state >= STATE_CFO && rank < status_rank) begin
        report_error($sformatf("STATUS state %0d after %0d", state, previous));
      end
      if (state >= STATE_CFO) begin
        status_rank = rank;
      end
    end
    if (status[6] !== (state > STATE_SEARCH && state != STATE_IDLE)) begin
      report_error($sformatf("STATUS 0x%04h: freeze bit does not follow state %0d", status, state));
    end

    // the dual flag within a packet
    if (state >= STATE_XCORR && state != STATE_SEARCH) begin
      if (status[8] === 1'b1) begin
        if (status_single) begin
          report_error($sformatf("STATUS 0x%04h: searched-in-both-bandwidths bit rose after the band decision",
            status));
        end
        status_dual = 1'b1;
      end else begin
        if (status_dual) begin
          report_error($sformatf("STATUS 0x%04h: searched-in-both-bandwidths bit fell within the packet", status));
        end
        status_single = 1'b1;
      end
    end
    if (state >= STATE_XCORR && active_detection >= 0 && detection_dual[active_detection] != UNKNOWN
        && status[8] !== detection_dual[active_detection][0]) begin
      report_error($sformatf("STATUS 0x%04h in detection %0d: searched-in-both-bandwidths bit %0b, model %0d", status,
        active_detection, status[8], detection_dual[active_detection]));
    end
    if (state == STATE_XCORR_BW1 && status[8] !== 1'b1) begin
      report_error($sformatf("STATUS 0x%04h: 1 MHz search of a packet not flagged as searched in both bandwidths",
        status));
    end
    if (status[8] === 1'b1 && (state == STATE_XCORR || state == STATE_XCORR_BW1
        || (state == STATE_AVERAGE && !status_second_search)) && status[4] !== 1'b0) begin
      report_error($sformatf("STATUS 0x%04h: bandwidth bit set before the second search of a dual packet ended",
        status));
    end
    if (status[8] === 1'b1 && state == STATE_AVERAGE && status_second_search && status[4] !== 1'b1) begin
      report_error($sformatf("STATUS 0x%04h: averaging after the 1 MHz search with the bandwidth bit clear",
        status));
    end
    if (state == STATE_SEARCH && status_detection >= 0 && active_detection < 0 && status[8] !== status_dual
        && (status_dual || status_single)) begin
      report_error($sformatf("STATUS 0x%04h in search: searched-in-both-bandwidths bit %0b, the packet showed %0b",
        status, status[8], status_dual));
    end
  endfunction

  // During the 1 MHz search of a dual packet, DETECT_INDEX still holds the detecting subband's completing
  // index and PEAK_METRIC the 2 MHz search's metric. Each is compared only if STATUS still reads XCORR_BW1
  // after it, so that the read fell inside the state.
  task automatic check_second_search_registers();
    logic [15:0] detect_value;
    logic [15:0] peak_value;
    logic [15:0] status;
    int d;
    int k;
    d = active_detection;
    dual_packets_seen++;
    second_search_seen[d] = 1'b1;
    reg_read(ADDR_DETECT_INDEX, detect_value);
    reg_read(ADDR_PEAK_METRIC, peak_value);
    reg_read(ADDR_STATUS, status);
    if (int'(status[3:0]) != STATE_XCORR_BW1 || d != active_detection) begin
      $display("[%0d] detection %0d: second search ended during the register reads, not compared", cycle, d);
      return;
    end
    $display("[%0d] detection %0d: 1 MHz search, DETECT_INDEX %0d, PEAK_METRIC %0d", cycle, d, detect_value,
      peak_value);
    if (detect_value !== 16'(detection_index[d])) begin
      report_error($sformatf("detection %0d: DETECT_INDEX 0x%04h during the 1 MHz search, the completing index is 0x%04h",
        d, detect_value, 16'(detection_index[d])));
    end
    if (detection_dual[d] != 32'd1) begin
      report_error($sformatf("detection %0d: 1 MHz search seen, the model does not search this packet in both bandwidths",
        d));
    end
    k = active_candidate;
    if (k >= 0 && candidate_line(k, E_PEAK_METRIC_BW2) != UNKNOWN) begin
      if (peak_value !== peak_register(candidate_line(k, E_PEAK_METRIC_BW2))) begin
        report_error($sformatf("detection %0d: PEAK_METRIC 0x%04h during the 1 MHz search, the 2 MHz search's is 0x%04h",
          d, peak_value, peak_register(candidate_line(k, E_PEAK_METRIC_BW2))));
      end
    end
  endtask

  // Result registers after a hand-over, against its header and the model's candidate
  task automatic check_result_registers();
    int k;
    expect_read(ADDR_CFO_WORD, header_seen[47:32], "CFO_WORD against the header");
    expect_read(ADDR_TIMING_INDEX, header_seen[63:48], "TIMING_INDEX against the header");
    expect_read(ADDR_DETECT_INDEX, header_seen[31:16], "DETECT_INDEX against the header");
    k = handover_candidate;
    if (k >= 0) begin
      expect_read(ADDR_PEAK_METRIC, peak_register(candidate_line(k, E_PEAK_METRIC)), "PEAK_METRIC");
    end
  endtask

  function automatic logic [15:0] peak_register(int unsigned metric);
    return (metric >> 7) > 32'hFFFF ? 16'hFFFF : 16'(metric >> 7);
  endfunction

  // Read a register and compare it, unless the value is open or a detection starts or ends during the read
  task automatic expect_between_packets(logic [7:0] addr, logic [31:0] value, string what);
    logic [15:0] data;
    int detections_before;
    int ends_before;
    if (value === UNKNOWN) begin
      return;
    end
    detections_before = detections_seen;
    ends_before = ended_count;
    reg_read(addr, data);
    if (detections_seen != detections_before || ended_count != ends_before) begin
      $display("[%0d] %s not compared: a detection started or ended during the read", cycle, what);
    end else if (data !== 16'(value)) begin
      report_error($sformatf("%s after detection %0d: register 0x%02h reads 0x%04h, expected 0x%04h", what,
        ended_detection, addr, data, 16'(value)));
    end
  endtask

  // Counters and result registers after each detection has ended in a hand-over or an abort
  task automatic check_packet_registers();
    logic [15:0] status;
    int detections_before;
    $display("[%0d] result registers after detection %0d: %0d detections, %0d aborts", cycle, ended_detection,
      detections_seen, aborts_seen);
    expect_between_packets(ADDR_DETECT_COUNT, 32'(detections_seen), "DETECT_COUNT");
    expect_between_packets(ADDR_ABORT_COUNT, 32'(aborts_seen), "ABORT_COUNT");
    expect_between_packets(ADDR_PEAK_METRIC, expected_peak_metric, "PEAK_METRIC");
    expect_between_packets(ADDR_TIMING_INDEX, expected_timing_index, "TIMING_INDEX");
    expect_between_packets(ADDR_CFO_WORD, expected_cfo_word, "CFO_WORD");
    expect_between_packets(ADDR_DETECT_INDEX, expected_detect_index, "DETECT_INDEX");
    detections_before = detections_seen;
    reg_read(ADDR_STATUS, status);
    if (detections_seen == detections_before && status[7] !== expected_confirmed) begin
      report_error($sformatf("STATUS 0x%04h after detection %0d: confirmed bit %0b, expected %0b", status,
        ended_detection, status[7], expected_confirmed));
    end
  endtask

  // In DONE after a hand-over
  task automatic check_done_registers();
    logic [15:0] expected_status;
    int d;
    d = handover_detection;
    check_result_registers();
    if (d >= 0) begin
      expected_status = {7'h00, 1'(detection_dual[d]), 1'b1, 1'b1, 1'(detection_subband[d]),
        1'(detection_bandwidth[d]), 4'(STATE_DONE)};
      expect_read(ADDR_STATUS, expected_status, "STATUS in DONE");
      expect_read(ADDR_DETECT_COUNT, 16'(d + 1), "DETECT_COUNT in DONE");
    end
  endtask

  // Counters and result registers at the end of a case
  task automatic check_case_registers();
    logic [15:0] status;
    if (aborts_seen != abort_total) begin
      report_error($sformatf("case %s: %0d aborts seen at the ports, model %0d", case_name, aborts_seen,
        abort_total));
    end
    if (handovers_seen != handover_total || detections_seen != detection_count) begin
      report_error($sformatf("case %s: %0d detections and %0d hand-overs seen, model %0d and %0d", case_name,
        detections_seen, handovers_seen, detection_count, handover_total));
    end
    expect_read(ADDR_DETECT_COUNT, 16'(detection_count), "DETECT_COUNT");
    expect_read(ADDR_ABORT_COUNT, 16'(abort_total), "ABORT_COUNT");
    if (params[P_CFO_WORD] !== UNKNOWN) begin
      expect_read(ADDR_CFO_WORD, 16'(params[P_CFO_WORD]), "CFO_WORD against the model");
    end
    if (params[P_TIMING_INDEX] !== UNKNOWN) begin
      expect_read(ADDR_TIMING_INDEX, 16'(params[P_TIMING_INDEX]), "TIMING_INDEX against the model");
    end else if (handover_total == 0 && expected_timing_index !== UNKNOWN) begin
      expect_read(ADDR_TIMING_INDEX, 16'(expected_timing_index), "TIMING_INDEX with no hand-over");
    end
    if (params[P_DETECT_INDEX] !== UNKNOWN) begin
      expect_read(ADDR_DETECT_INDEX, 16'(params[P_DETECT_INDEX]), "DETECT_INDEX against the model");
    end
    if (params[P_PEAK_METRIC] !== UNKNOWN) begin
      expect_read(ADDR_PEAK_METRIC, 16'(params[P_PEAK_METRIC]), "PEAK_METRIC against the model");
    end
    if (handovers_seen > 0 && detection_outcome[detection_count - 1] == OUTCOME_DELIVERED) begin
      check_result_registers();
    end
    if (detection_count > 0 && detection_outcome[detection_count - 1] != OUTCOME_DELIVERED) begin
      reg_read(ADDR_STATUS, status);
      if (status[3:0] !== 4'(STATE_SEARCH) || status[7:6] !== 2'b00) begin
        report_error($sformatf("STATUS 0x%04h after an abort, expected search with the confirmed bit clear", status));
      end
    end
  endtask

  // Rearm from DONE and see the block return to search
  // Rearm from DONE and see the block return to search, or to IDLE once enable has been cleared
  task automatic rearm_and_check();
    logic [15:0] status;
    reg_write(ADDR_CONTROL, disabled_in_packet ? 16'h0004 : 16'h0005);
    wait_state(disabled_in_packet ? STATE_IDLE : STATE_SEARCH, 400);
    if (fe_agc_freeze !== 1'b0 || fe_cfo_word !== 16'h0000) begin
      report_error("after rearm: fe_agc_freeze or fe_cfo_word not cleared");
    end
    reg_read(ADDR_STATUS, status);
    if (status[6] !== 1'b0 || status[7] !== 1'b1) begin
      report_error($sformatf("STATUS 0x%04h after rearm: freeze bit set or confirmed bit lost", status));
    end
    expect_read(ADDR_CONTROL, disabled_in_packet ? 16'h0000 : 16'h0001, "CONTROL after rearm");
  endtask

  // Clear enable during a packet: the packet completes and DONE still waits for a rearm
  task automatic disable_when_busy();
    $display("[%0d] enable cleared during the packet", cycle);
    reg_write(ADDR_CONTROL, 16'h0000);
    disabled_in_packet = 1'b1;
  endtask

  task automatic test_packet(string name);
    reset_both();
    begin_case(name);
    run_case_to_end();
    check_case_registers();
  endtask

  // A one-packet case that must be handed over in the given bandwidth, after a search in both bandwidths if asked
  task automatic test_decided(string name, int bandwidth, bit dual);
    int duals_before;
    duals_before = dual_packets_seen;
    test_packet(name);
    $display("[%0d] case %s: %0d hand-overs, last header bandwidth bit %0b, %0d searched in both bandwidths", cycle,
      name, handovers_seen, header_seen[0], dual_packets_seen - duals_before);
    if (handovers_seen != 1 || int'(header_seen[0]) != bandwidth) begin
      report_error($sformatf("case %s: expected one hand-over decided %s", name, bandwidth == 1 ? "1 MHz" : "2 MHz"));
    end
    if (dual && dual_packets_seen == duals_before) begin
      report_error($sformatf("case %s: the packet was not seen searched in both bandwidths", name));
    end
  endtask

  // A case whose packet must reach the skipped 2 MHz confirmation
  task automatic test_confirm_skip(string name);
    int skips_before;
    skips_before = skips_seen;
    test_packet(name);
    if (skips_seen == skips_before || handovers_seen != 1) begin
      report_error($sformatf("case %s: no hand-over of a candidate whose confirmation the model skips", name));
    end
  endtask

  // Core reset while a beat waits on dm_ready; the packet then runs again from sample 0
  task automatic test_reset_core();
    logic [15:0] data;

    reset_both();
    core_reset_phases();

    $display("[%0d] core reset during a hand-over", cycle);
    ready_mode = READY_STALL;
    ready_percent = 100;
    stall_left = 1000000;
    begin_case(TRAFFIC_CASE);
    wait (dm_valid === 1'b1);
    repeat (40) @(negedge core_clk);
    if (dm_valid !== 1'b1) begin
      report_error("hand-over withdrawn before the core reset");
    end

    // a request raised during the reset is performed once it ends
    fork
      begin
        @(negedge core_clk);
        assert_core_reset();
        release_core_reset(40);
      end
      begin
        repeat (2) @(negedge reg_clk);
        request(1'b0, ADDR_ID, 16'h0000);
        wait_ack(1'b1, "read raised during a core reset");
        data = cfg_rdata;
        release_request();
        wait_ack(1'b0, "read raised during a core reset, release");
      end
    join
    if (data !== 16'h5359) begin
      report_error($sformatf("ID read raised during a core reset gives 0x%04h", data));
    end
    ready_mode = READY_ALWAYS;
    stall_left = 0;
    check_reset_values("after a core reset during a hand-over");

    $display("[%0d] the packet again after the core reset", cycle);
    begin_case(TRAFFIC_CASE);
    run_case_to_end();
    check_case_registers();
  endtask

  // Register resets during a packet leave it untouched
  task automatic test_reset_reg();
    logic [15:0] data;

    reset_both();
    reg_reset_phases();

    $display("[%0d] register resets during a packet", cycle);
    reset_both();
    begin_case(TRAFFIC_CASE);

    // one while a request waits, soon after the detection
    wait (fe_agc_freeze === 1'b1);
    request(1'b1, ADDR_SCRATCH, 16'h9999);
    @(negedge reg_clk);
    assert_reg_reset();
    release_reg_reset(RESET_HOLD_REG);
    reg_read(ADDR_STATUS, data);
    if (data[3:0] < 4'(STATE_CFO) || data[6] !== 1'b1) begin
      report_error($sformatf("STATUS 0x%04h after a register reset during the packet", data));
    end

    // another once the word is in force, with the handshake idle
    wait (takeover_count > 0);
    repeat (100) @(negedge core_clk);
    assert_reg_reset();
    release_reg_reset(RESET_HOLD_REG + 2);
    reg_write(ADDR_SCRATCH, 16'h0000);

    run_case_to_end();
    check_case_registers();
  endtask

  // Back-to-back packets with auto_rearm; the correlator's own counters give the throughput figure
  task automatic test_workload();
    logic [15:0] cycles;
    logic [15:0] results;
    real per_result;

    reset_both();
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    begin_case("workload");
    run_case_to_end();
    check_case_registers();
    reg_read(ADDR_CATCHUP_CYCLES, cycles);
    reg_read(ADDR_CATCHUP_RESULTS, results);
    $display("[%0d] catch-up pass: %0d cycles, %0d results", cycle, cycles, results);
    if (results < 16'd2 || cycles == 16'h0000 || cycles == 16'hFFFF) begin
      report_error("no complete catch-up pass measured");
    end else begin
      per_result = real'(cycles) / real'(int'(results) - 1);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE corr_cycles %0.3f", per_result);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Run selection

  // Stop a run that hangs
  initial begin : watchdog
    int limit;
    read_options();
    limit = WATCHDOG_CYCLES;
    wait (cycle >= limit);
    report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    finish_run();
  end

  initial begin : main
    read_options();
    random_state = 32'(seed) * 32'd2654435761 + 32'd12345;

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
    dm_ready = 1'b0;
    fe_c0_bw2_valid = 1'b0;
    fe_c1_bw2_valid = 1'b0;
    fe_c0_bw1_valid = 1'b0;
    fe_c1_bw1_valid = 1'b0;
    $display("test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.1f ns from %0.2f ns, %0d lanes", test_name, seed,
      core_period_ns, reg_period_ns, reg_phase_ns, LANES);

    case (test_name)
      "registers": begin
        test_registers();
      end
      "reset_core": begin
        test_reset_core();
      end
      "reset_reg": begin
        test_reset_reg();
      end
      "backpressure": begin
        // a stall longer than the deadline, then random ready
        ready_mode = READY_STALL;
        ready_percent = 40;
        stall_left = DEADLINE_BW2 + 2000;
        test_packet(TRAFFIC_CASE);
      end
      "workload": begin
        test_workload();
      end
      "bw2_cfo": begin
        reset_both();
        idle_preroll(40);
        load_case("bw2_cfo");
        start_streams(8);
        run_case_to_end();
        check_case_registers();
      end
      "bw1_cfo": begin
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        test_packet("bw1_cfo");
        test_packet("bw1_detect");
      end
      "bw1_6db": begin
        test_packet("bw1_snr6");
        test_decided("bw1_snr0", 1, 1'b1);
        test_decided("bw1_snrm3", 1, 1'b1);
      end
      "straddle": begin
        test_packet("ltf_straddle");
        test_packet("catchup_peak");
        test_packet("zero_search");
        test_packet("confirm_edge");
        test_confirm_skip("confirm_skip");
        test_decided("last_lane", 1, 1'b1);
        test_decided("takeover_phase", 0, 1'b1);
      end
      "aborts": begin
        test_packet("noise_then_packet");
        test_packet("tone_then_packet");
        test_packet("truncated_stf");
        test_packet("truncated_stf_bw1");
        test_packet("truncated_weak_bw2");
        test_packet("truncated_weak_bw1");
        test_packet("threshold_edge");
        test_packet("stf_no_ltf");
        test_packet("correct_deadline");
        test_packet("dual_deadline");
      end
      "tone_packet": begin
        test_packet("tone_packet");
        test_packet("dc_packet");
        test_packet("tone_no_reject");
        test_packet("clip_edge");
      end
      "selective": begin
        disable_in_packet = 1'b1;
        test_decided("selective", 0, 1'b1);
        test_decided("tilt_6db", 0, 1'b1);
        test_decided("tilt_10db", 0, 1'b1);
        test_decided("bw2_snr6", 0, 1'b1);
      end
      default: begin
        report_error($sformatf("unknown test '%s'", test_name));
      end
    endcase

    // nothing may be left over
    repeat (20) @(negedge core_clk);
    if (case_loaded && (detections_seen != detection_count || handovers_seen != handover_total)) begin
      report_error($sformatf("case %s: %0d detections and %0d hand-overs seen, model %0d and %0d", case_name,
        detections_seen, handovers_seen, detection_count, handover_total));
    end
    finish_run();
  end

endmodule
