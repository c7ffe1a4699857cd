// Close strobes across IDLE testbench

`timescale 1ns/1ps

module idle_spacing_tb;

  // Inputs are driven and outputs sampled at the falling edge of their clock, so that nothing races the rising
  // edge. An edge is numbered by the cycle count after it, so a sample launched in cycle L is captured at edge
  // L + 1. K is the edge at which the state enters IDLE and R the edge at which it returns to SEARCH. A strobe of
  // each subband captured at K - j and the next one at R + i are j + i + 1 edges apart on the search region's clock.

  // Register addresses
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SEARCH_LENGTH = 8'h08;
  localparam logic [7:0] ADDR_XCORR_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_DETECT_INDEX = 8'h0C;
  localparam logic [7:0] ADDR_DETECT_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_ABORT_COUNT = 8'h0E;

  // States, as STATUS[3:0] reads them
  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_SEARCH = 4'd1;
  localparam logic [3:0] STATE_CFO = 4'd2;

  // Pattern of period 32 and the sample that completes its plateau, as tests/enable_return_case.py writes them
  localparam int PERIOD = 32;
  localparam int PATTERN_SAMPLES = 300;

  // Noise, then IDLE, then zeros and the pattern, in 1 MHz periods and 2 MHz samples
  localparam int NOISE_AMPLITUDE = 1500;
  localparam int NOISE_PERIODS = 60;
  localparam int IDLE_PERIODS = 50;
  localparam int ZERO_SAMPLES = 300;
  localparam int FREEZE_EDGE = 7;
  localparam int MAX_SPACING = 4;

  // Clocks, handshake and limits
  localparam real CORE_PERIOD_NS = 12.5;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam int REG_RATIO = 4;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int RESET_HOLD_CORE = 20;
  localparam int RESET_HOLD_REG = 4;
  localparam int WATCHDOG_CYCLES = 4000000;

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

  // The state register that STATUS[3:0] reads, watched at every edge to place the enable writes
  wire [3:0] state = 4'(dut.state);

  // ---------------------------------------------------------------------------------------------------------------
  // Errors and the closing line

  int error_count = 0;
  int cycle = 0;
  bit reset_applied = 1'b0;

  function automatic void report_error(string message);
    error_count++;
    $display("SPACING ERROR at cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("idle spacing: PASS");
      $finish;
    end else begin
      $display("idle spacing: FAIL: %0d errors", error_count);
      $fatal(1, "idle_spacing_tb: %0d errors", error_count);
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

  // The register clock is asynchronous to core_clk. A run stretches one of its low phases by whole core_clk
  // cycles to bring a falling edge onto the cycle in which a write must be requested. That only slows one cycle,
  // and keeps the phase within the core_clk cycle, so the write latencies measured at the start still hold.
  int reg_stretch = 0;

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0 + reg_stretch * CORE_PERIOD_NS);
      reg_stretch = 0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Front end

  logic [23:0] pattern [0:PERIOD-1];
  logic [31:0] expected [0:0];
  int completion = 0;

  task automatic load_case();
    string folder;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "idle_spacing_tb: no +case=FOLDER given");
    end
    $readmemh({folder, "/pattern.hex"}, pattern);
    $readmemh({folder, "/expected.hex"}, expected);
    if ($isunknown(expected[0]) || $isunknown(pattern[PERIOD-1]) || expected[0] > 32'(PATTERN_SAMPLES - PERIOD)) begin
      $fatal(1, "idle_spacing_tb: %s holds no usable case", folder);
    end
    completion = int'(expected[0]);
    $display("case %s: the plateau completes on pattern sample %0d", folder, completion);
  endtask

  // Uniform noise from a seeded generator, the same in every simulator
  int unsigned noise_state = 1;

  function automatic logic [11:0] noise();
    int unsigned mixed;
    noise_state = noise_state * 32'd1664525 + 32'd1013904223;
    mixed = noise_state ^ (noise_state >> 16);
    return 12'(int'(mixed % (2 * NOISE_AMPLITUDE + 1)) - NOISE_AMPLITUDE);
  endfunction

  // Noise on all four streams for samples launched before cycle noise_until, then zeros, with one burst of
  // pattern in the 2 MHz stream given by its first sample and length
  bit streams_on = 1'b0;
  int launch_bw2 = 0;
  int launch_bw1 = 0;
  int index_bw2 = 0;
  int first_capture = 0;
  int noise_until = 0;
  int burst_start = 0;
  int burst_length = 0;

  function automatic int capture_edge(int index);
    return first_capture + 20 * index;
  endfunction

  // Start both streams with their first samples launched in cycle start, so that every 1 MHz strobe falls with
  // a 2 MHz one
  task automatic start_streams(int start);
    while (cycle < start) begin
      @(negedge core_clk);
    end
    if (cycle != start) begin
      report_error($sformatf("streams start in cycle %0d, planned for %0d", cycle, start));
    end
    launch_bw2 = start;
    launch_bw1 = start;
    first_capture = start + 1;
    index_bw2 = 0;
    streams_on = 1'b1;
  endtask

  always @(negedge core_clk) begin : front_end
    int phase;
    {fe_c0_bw2_i, fe_c0_bw2_q, fe_c1_bw2_i, fe_c1_bw2_q} = 48'h0;
    fe_c0_bw2_valid = 1'b0;
    fe_c1_bw2_valid = 1'b0;
    {fe_c0_bw1_i, fe_c0_bw1_q, fe_c1_bw1_i, fe_c1_bw1_q} = 48'h0;
    fe_c0_bw1_valid = 1'b0;
    fe_c1_bw1_valid = 1'b0;

    // 2 MHz subband: noise, zeros, then the pattern with chain 1 carrying chain 0 times j
    if (streams_on && cycle == launch_bw2) begin
      if (cycle < noise_until) begin
        fe_c0_bw2_i = noise();
        fe_c0_bw2_q = noise();
        fe_c1_bw2_i = noise();
        fe_c1_bw2_q = noise();
      end else if (index_bw2 >= burst_start && index_bw2 < burst_start + burst_length) begin
        phase = (index_bw2 - burst_start) % PERIOD;
        {fe_c0_bw2_i, fe_c0_bw2_q} = pattern[phase];
        fe_c1_bw2_i = -pattern[phase][11:0];
        fe_c1_bw2_q = pattern[phase][23:12];
      end
      fe_c0_bw2_valid = 1'b1;
      fe_c1_bw2_valid = 1'b1;
      index_bw2++;
      launch_bw2 += 20;
    end

    // 1 MHz subband: noise, then zeros
    if (streams_on && cycle == launch_bw1) begin
      if (cycle < noise_until) begin
        fe_c0_bw1_i = noise();
        fe_c0_bw1_q = noise();
        fe_c1_bw1_i = noise();
        fe_c1_bw1_q = noise();
      end
      fe_c0_bw1_valid = 1'b1;
      fe_c1_bw1_valid = 1'b1;
      launch_bw1 += 40;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // State and west port

  // Edges at which the state entered IDLE, returned to SEARCH and started a packet, and the rises of
  // fe_agc_freeze, per run
  int idle_edge = -1;
  int return_edge = -1;
  int packet_edge = -1;
  int freeze_rises = 0;
  int freeze_edge = -1;
  logic [3:0] state_seen = STATE_SEARCH;
  bit freeze_seen = 1'b0;

  function automatic void clear_watch();
    idle_edge = -1;
    return_edge = -1;
    packet_edge = -1;
    freeze_rises = 0;
    freeze_edge = -1;
  endfunction

  always @(negedge core_clk) begin : watch
    if (core_rst_n !== 1'b1 || !reset_applied) begin
      state_seen = STATE_SEARCH;
      freeze_seen = 1'b0;
    end else begin
      if ($isunknown(fe_agc_freeze) || $isunknown(state)) begin
        report_error("fe_agc_freeze or the state unknown");
      end
      if (state !== state_seen) begin
        if (state_seen == STATE_SEARCH && state == STATE_IDLE) begin
          idle_edge = cycle;
        end else if (state_seen == STATE_IDLE && state == STATE_SEARCH) begin
          return_edge = cycle;
        end else if (state_seen == STATE_SEARCH && state == STATE_CFO && packet_edge < 0) begin
          packet_edge = cycle;
        end
        state_seen = state;
      end
      if (fe_agc_freeze === 1'b1 && !freeze_seen) begin
        freeze_rises++;
        if (freeze_edge < 0) begin
          freeze_edge = cycle;
        end
        $display("[%0d] fe_agc_freeze rises%s", cycle,
          return_edge >= 0 ? $sformatf(", %0d edges after the return", cycle - return_edge) : "");
      end
      freeze_seen = (fe_agc_freeze === 1'b1);
    end
  end

  // Closest strobes of each stream on the search region's clock, seen inside the block to confirm what a run set up
  int search_edges = 0;
  int strobe_edge [4] = '{default: -1};
  int closest [4] = '{default: 1000};

  always @(posedge dut.search_clk) begin
    search_edges <= search_edges + 1;
    for (int stream = 0; stream < 4; stream++) begin
      if (dut.quant_valid[stream] === 1'b1) begin
        if (strobe_edge[stream] >= 0 && search_edges - strobe_edge[stream] < closest[stream]) begin
          closest[stream] = search_edges - strobe_edge[stream];
        end
        strobe_edge[stream] = search_edges;
      end
    end
  end

  function automatic void clear_spacing();
    strobe_edge = '{default: -1};
    closest = '{default: 1000};
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Register master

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

  // Raise the request at the reg_clk falling edge that falls in cycle request_cycle, or the next one when it is
  // negative, and finish the handshake
  task automatic reg_access_at(int request_cycle, bit write, logic [7:0] addr, logic [15:0] wdata,
                               output logic [15:0] rdata, output int raised);
    @(negedge reg_clk);
    while (request_cycle >= 0 && cycle < request_cycle) begin
      @(negedge reg_clk);
    end
    if (request_cycle >= 0 && cycle != request_cycle) begin
      report_error($sformatf("request to 0x%02h raised in cycle %0d, planned for %0d", addr, cycle, request_cycle));
    end
    raised = cycle;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    wait_ack(1'b1, $sformatf("access to 0x%02h", addr));
    rdata = cfg_rdata;
    @(negedge reg_clk);
    cfg_req = 1'b0;
    wait_ack(1'b0, $sformatf("access to 0x%02h, release", addr));
  endtask

  task automatic reg_write_at(int request_cycle, logic [7:0] addr, logic [15:0] data, output int raised);
    logic [15:0] previous;
    reg_access_at(request_cycle, 1'b1, addr, data, previous, raised);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [15:0] data);
    logic [15:0] previous;
    int raised;
    reg_access_at(-1, 1'b1, addr, data, previous, raised);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [15:0] data);
    int raised;
    reg_access_at(-1, 1'b0, addr, 16'h0000, data, raised);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [15:0] value, string name, string what);
    logic [15:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      report_error($sformatf("%s: %s reads 0x%04h, expected 0x%04h", what, name, data, value));
    end
  endtask

  // Stretch one reg_clk low phase so that a later falling edge falls in cycle request_cycle
  task automatic align_request(int request_cycle);
    int phase;
    int shift;
    @(negedge reg_clk);
    phase = cycle;
    shift = (((request_cycle - phase) % REG_RATIO) + REG_RATIO) % REG_RATIO;
    if (shift != 0) begin
      @(posedge reg_clk);
      reg_stretch = shift;
      @(negedge reg_clk);
    end
    @(negedge reg_clk);
    if ((request_cycle - cycle) % REG_RATIO != 0 || cycle >= request_cycle) begin
      report_error($sformatf("no reg_clk falling edge can fall in cycle %0d (one fell in cycle %0d)", request_cycle,
        cycle));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Resets and set-up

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
  endtask

  task automatic reset_core();
    @(negedge core_clk);
    streams_on = 1'b0;
    core_rst_n = 1'b0;
    repeat (RESET_HOLD_CORE) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (RESET_HOLD_REG) @(negedge reg_clk);
  endtask

  // Registers at reset but the confirmation threshold and the search length, so that a packet ends soon
  task automatic set_up(string name);
    reset_core();
    clear_watch();
    clear_spacing();
    noise_until = 0;
    burst_start = 0;
    burst_length = PATTERN_SAMPLES;
    reg_write(ADDR_XCORR_THRESHOLD, 16'hFFFF);
    reg_write(ADDR_SEARCH_LENGTH, 16'd8);
    expect_register(ADDR_STATUS, 16'(STATE_SEARCH), "STATUS", name);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Calibration

  int idle_latency = 0;
  int return_latency = 0;

  // Measure the edges from a CONTROL write's request to the state change, twice over, without streams
  task automatic measure_latencies();
    int raised;
    int first_idle;
    int first_return;
    set_up("latency");
    for (int trial = 0; trial < 2; trial++) begin
      reg_write_at(-1, ADDR_CONTROL, 16'h0000, raised);
      wait (idle_edge >= 0);
      idle_latency = idle_edge - raised;
      expect_register(ADDR_STATUS, 16'(STATE_IDLE), "STATUS", "latency");
      reg_write_at(-1, ADDR_CONTROL, 16'h0001, raised);
      wait (return_edge >= 0);
      return_latency = return_edge - raised;
      expect_register(ADDR_STATUS, 16'(STATE_SEARCH), "STATUS", "latency");
      if (trial == 0) begin
        first_idle = idle_latency;
        first_return = return_latency;
      end else if (idle_latency != first_idle || return_latency != first_return) begin
        report_error($sformatf("CONTROL write latencies %0d and %0d, then %0d and %0d", first_idle, first_return,
          idle_latency, return_latency));
      end
      clear_watch();
    end
    $display("[%0d] calibration: the state changes %0d edges after a request that clears the enable, %0d after %s",
      cycle, idle_latency, return_latency, "one that sets it");
  endtask

  // Find the detection edge of the pattern from a reset: fe_agc_freeze loads 7 edges after the completing sample
  task automatic measure_completion();
    int start;
    set_up("completion");
    start_streams(cycle + 8);
    start = cycle;
    while (freeze_edge < 0 && cycle - start < 20 * (PATTERN_SAMPLES + 10)) begin
      @(negedge core_clk);
    end
    if (freeze_edge != capture_edge(completion) + FREEZE_EDGE) begin
      report_error($sformatf("calibration: fe_agc_freeze rose at edge %0d, expected 7 edges after sample %0d (%0d)",
        freeze_edge, completion, capture_edge(completion) + FREEZE_EDGE));
      finish_run();
    end
    expect_register(ADDR_DETECT_INDEX, 16'(completion), "DETECT_INDEX", "calibration");
    expect_register(ADDR_DETECT_COUNT, 16'd1, "DETECT_COUNT", "calibration");
    $display("[%0d] calibration: pattern sample %0d completes the plateau, fe_agc_freeze at edge %0d", cycle,
      completion, freeze_edge);
    streams_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Runs

  int runs_failed [1:MAX_SPACING];
  int runs_done [1:MAX_SPACING];

  // Noise on every stream, IDLE entered j edges after a capture of each subband and left i edges before the next
  // ones, zeros from the return on, then the pattern. No packet may start on the zeros, and the pattern must be
  // detected 7 edges after its completing sample with the index of a search that never left.
  task automatic run_close(int j, int i, int seed);
    string name;
    int errors_before;
    int start;
    int idle_target;
    int return_target;
    int raised;
    int captured_before;
    int first_after;
    int fresh_completion;
    int expected_index;
    logic [15:0] detect_count;
    logic [15:0] abort_count;
    name = $sformatf("spacing %0d (IDLE %0d edges after a capture, SEARCH %0d before one), seed %0d", j + i + 1, j,
      i, seed);
    $display("[%0d] run %s", cycle, name);
    errors_before = error_count;
    set_up(name);
    noise_state = 32'(seed);

    // place IDLE after a capture of both subbands, and the return before the next ones
    start = cycle + 40;
    first_capture = start + 1;
    idle_target = capture_edge(2 * NOISE_PERIODS) + j;
    return_target = capture_edge(2 * (NOISE_PERIODS + IDLE_PERIODS)) - i;
    noise_until = idle_target;
    first_after = 2 * (NOISE_PERIODS + IDLE_PERIODS);
    burst_start = first_after + ZERO_SAMPLES;
    burst_length = PATTERN_SAMPLES;
    start_streams(start);

    align_request(idle_target - idle_latency);
    reg_write_at(idle_target - idle_latency, ADDR_CONTROL, 16'h0000, raised);
    wait (idle_edge >= 0);
    if (idle_edge != idle_target) begin
      report_error($sformatf("%s: IDLE entered at edge %0d, planned for %0d", name, idle_edge, idle_target));
    end
    align_request(return_target - return_latency);
    reg_write_at(return_target - return_latency, ADDR_CONTROL, 16'h0001, raised);
    wait (return_edge >= 0);
    if (return_edge != return_target) begin
      report_error($sformatf("%s: SEARCH entered at edge %0d, planned for %0d", name, return_edge, return_target));
    end

    // no packet on the zeros
    while (cycle < capture_edge(burst_start)) begin
      @(negedge core_clk);
    end
    if (freeze_rises != 0 || packet_edge >= 0) begin
      report_error($sformatf("%s: a packet started on the zeros at edge %0d, %0d edges after the return", name,
        packet_edge, packet_edge - return_edge));
    end
    reg_read(ADDR_DETECT_COUNT, detect_count);
    reg_read(ADDR_ABORT_COUNT, abort_count);
    if (detect_count !== 16'd0) begin
      report_error($sformatf("%s: DETECT_COUNT reads %0d after the zeros, ABORT_COUNT %0d", name, detect_count,
        abort_count));
    end

    // the pattern is detected as from a reset
    captured_before = 2 * NOISE_PERIODS + 1;
    fresh_completion = burst_start + completion;
    expected_index = captured_before + fresh_completion - first_after;
    while (cycle < capture_edge(fresh_completion) + FREEZE_EDGE + 40) begin
      @(negedge core_clk);
    end
    if (freeze_edge != capture_edge(fresh_completion) + FREEZE_EDGE || freeze_rises != 1) begin
      report_error($sformatf("%s: pattern: %0d rises of fe_agc_freeze, the first at %0d, expected one at %0d", name,
        freeze_rises, freeze_edge, capture_edge(fresh_completion) + FREEZE_EDGE));
    end
    expect_register(ADDR_DETECT_INDEX, 16'(expected_index), "DETECT_INDEX", name);
    expect_register(ADDR_DETECT_COUNT, 16'd1, "DETECT_COUNT", name);
    streams_on = 1'b0;

    // every stream had its closest strobes as planned
    for (int stream = 0; stream < 4; stream++) begin
      if (closest[stream] != j + i + 1) begin
        report_error($sformatf("%s: stream %0d strobes %0d search edges apart at the closest, planned %0d", name,
          stream, closest[stream], j + i + 1));
      end
    end

    runs_done[j + i + 1]++;
    if (error_count != errors_before) begin
      runs_failed[j + i + 1]++;
    end
    $display("[%0d] run %s: IDLE at edge %0d, SEARCH at %0d, %0d errors in the run", cycle, name, idle_edge,
      return_edge, error_count - errors_before);
  endtask

  initial begin : watchdog
    wait (cycle >= WATCHDOG_CYCLES);
    report_error($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  initial begin : main
    int seeds;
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
    runs_failed = '{default: 0};
    runs_done = '{default: 0};
    if (!$value$plusargs("seeds=%d", seeds)) begin
      seeds = 8;
    end
    load_case();
    reset_both();

    measure_latencies();
    measure_completion();

    // every split of spacings 1 to 4 over every seed
    for (int seed = 1; seed <= seeds; seed++) begin
      for (int spacing = 1; spacing <= MAX_SPACING; spacing++) begin
        for (int j = 0; j < spacing; j++) begin
          run_close(j, spacing - 1 - j, seed);
        end
      end
    end

    for (int spacing = 1; spacing <= MAX_SPACING; spacing++) begin
      $display("[%0d] spacing %0d: %0d of %0d runs failed", cycle, spacing, runs_failed[spacing], runs_done[spacing]);
    end
    $display("[%0d] %0d errors", cycle, error_count);
    finish_run();
  end

endmodule
