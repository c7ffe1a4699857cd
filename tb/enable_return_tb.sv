// Enable return testbench

`timescale 1ns/1ps

module enable_return_tb;

  // Inputs are driven and outputs sampled at the falling edge of their clock, so that nothing races the rising
  // edge. An edge is numbered by the cycle count after it, so a sample launched in cycle L is captured at edge
  // L + 1.

  // Register addresses
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SEARCH_LENGTH = 8'h08;
  localparam logic [7:0] ADDR_XCORR_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_DETECT_INDEX = 8'h0C;
  localparam logic [7:0] ADDR_DETECT_COUNT = 8'h0D;

  // States, as STATUS[3:0] reads them
  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_SEARCH = 4'd1;
  localparam logic [3:0] STATE_CFO = 4'd2;

  // Pattern of period 32, and the sample that completes its plateau, as tests/enable_return_case.py writes them
  localparam int PERIOD = 32;
  localparam int PATTERN_SAMPLES = 300;
  localparam int FRESH_SAMPLES = 200;

  // Timing of the runs
  localparam int FREEZE_EDGE = 7;
  localparam int LAST_PIPELINE_EDGE = 6;
  localparam int RETURN_DELAY = 7700;
  localparam int QUIET_SAMPLES = 100;
  localparam int MAX_SAMPLES = 4096;

  // Clocks, handshake and limits
  localparam real CORE_PERIOD_NS = 12.5;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam int REG_RATIO = 4;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int RESET_HOLD_CORE = 20;
  localparam int RESET_HOLD_REG = 4;
  localparam int WATCHDOG_CYCLES = 400000;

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
    $display("ENABLE ERROR at cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("enable return: PASS");
      $finish;
    end else begin
      $display("enable return: FAIL: %0d errors", error_count);
      $fatal(1, "enable_return_tb: %0d errors", error_count);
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
  // Front end

  logic [23:0] pattern [0:PERIOD-1];
  logic [31:0] expected [0:0];
  int completion = 0;

  task automatic load_case();
    string folder;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "enable_return_tb: no +case=FOLDER given");
    end
    $readmemh({folder, "/pattern.hex"}, pattern);
    $readmemh({folder, "/expected.hex"}, expected);
    if ($isunknown(expected[0]) || $isunknown(pattern[PERIOD-1]) || expected[0] > 32'(PATTERN_SAMPLES - PERIOD)) begin
      $fatal(1, "enable_return_tb: %s holds no usable case", folder);
    end
    completion = int'(expected[0]);
    $display("case %s: the plateau completes on pattern sample %0d", folder, completion);
  endtask

  // Two bursts of pattern in the 2 MHz stream, given by their first sample and length; zeros elsewhere
  bit streams_on = 1'b0;
  int launch_bw2 = 0;
  int launch_bw1 = 0;
  int index_bw2 = 0;
  int first_capture = 0;
  int burst_start [2];
  int burst_length [2];

  function automatic int capture_edge(int index);
    return first_capture + 20 * index;
  endfunction

  // Start the 2 MHz stream with sample 0 launched in cycle start, the 1 MHz zeros 7 cycles later
  task automatic start_streams(int start);
    while (cycle < start) begin
      @(negedge core_clk);
    end
    if (cycle != start) begin
      report_error($sformatf("streams start in cycle %0d, planned for %0d", cycle, start));
    end
    launch_bw2 = start;
    launch_bw1 = start + 7;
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

    // 2 MHz subband: chain 1 carries chain 0 times j
    if (streams_on && cycle == launch_bw2) begin
      for (int b = 0; b < 2; b++) begin
        if (index_bw2 >= burst_start[b] && index_bw2 < burst_start[b] + burst_length[b]) begin
          phase = (index_bw2 - burst_start[b]) % PERIOD;
          {fe_c0_bw2_i, fe_c0_bw2_q} = pattern[phase];
          fe_c1_bw2_i = -pattern[phase][11:0];
          fe_c1_bw2_q = pattern[phase][23:12];
        end
      end
      fe_c0_bw2_valid = 1'b1;
      fe_c1_bw2_valid = 1'b1;
      index_bw2++;
      launch_bw2 += 20;
    end

    // 1 MHz subband: zeros
    if (streams_on && cycle == launch_bw1) begin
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
          $display("[%0d] state leaves SEARCH for IDLE", cycle);
        end else if (state_seen == STATE_IDLE && state == STATE_SEARCH) begin
          return_edge = cycle;
          $display("[%0d] state returns to SEARCH", cycle);
        end else if (state_seen == STATE_SEARCH && state == STATE_CFO) begin
          packet_edge = cycle;
          $display("[%0d] state leaves SEARCH for CFO", cycle);
        end
        state_seen = state;
      end
      if (fe_agc_freeze === 1'b1 && !freeze_seen) begin
        freeze_rises++;
        if (freeze_edge < 0) begin
          freeze_edge = cycle;
        end
        $display("[%0d] fe_agc_freeze rises", cycle);
      end
      freeze_seen = (fe_agc_freeze === 1'b1);
    end
  end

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

  task automatic expect_register(logic [7:0] addr, logic [15:0] value, string name, string what);
    logic [15:0] data;
    int raised;
    reg_access_at(-1, 1'b0, addr, 16'h0000, data, raised);
    if (data !== value) begin
      report_error($sformatf("%s: %s reads 0x%04h, expected 0x%04h", what, name, data, value));
    end
  endtask

  // Return the cycle of a reg_clk falling edge, from which every fourth cycle has one
  task automatic reg_phase(output int phase);
    @(negedge reg_clk);
    phase = cycle;
  endtask

  // Return the first cycle from earliest that is a request cycle
  function automatic int next_request(int earliest, int phase);
    return earliest + (((phase - earliest) % REG_RATIO) + REG_RATIO) % REG_RATIO;
  endfunction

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

  // Registers at reset but the confirmation threshold and the search length
  task automatic set_up(string name);
    reset_core();
    clear_watch();
    burst_start[0] = 0;
    burst_length[0] = PATTERN_SAMPLES;
    burst_start[1] = 0;
    burst_length[1] = 0;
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

  // Find edge 0 of the completing sample in a plain detection: fe_agc_freeze loads at edge 7
  task automatic measure_completion();
    int start;
    int edge0;
    set_up("completion");
    start_streams(cycle + 8);
    start = cycle;
    while (freeze_edge < 0 && cycle - start < 20 * (PATTERN_SAMPLES + 10)) begin
      @(negedge core_clk);
    end
    edge0 = freeze_edge - FREEZE_EDGE;
    if (freeze_edge < 0) begin
      report_error("calibration: the pattern is not detected");
      finish_run();
    end
    if (edge0 != capture_edge(completion)) begin
      report_error($sformatf("calibration: fe_agc_freeze rose at edge %0d, expected 7 edges after sample %0d (%0d)",
        freeze_edge, completion, capture_edge(completion) + FREEZE_EDGE));
    end
    if (packet_edge != freeze_edge) begin
      report_error($sformatf("calibration: the state left SEARCH at edge %0d and fe_agc_freeze rose at %0d",
        packet_edge, freeze_edge));
    end
    expect_register(ADDR_DETECT_INDEX, 16'(completion), "DETECT_INDEX", "calibration");
    expect_register(ADDR_DETECT_COUNT, 16'd1, "DETECT_COUNT", "calibration");
    $display("[%0d] calibration: pattern sample %0d completes the plateau, edge 0 is %0d, fe_agc_freeze at %0d",
      cycle, completion, edge0, freeze_edge);
    streams_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Runs

  // Clear the enable so that the state enters IDLE at edge k of the completing sample, return about 7,700 cycles
  // after the pattern ends, and expect no detection until a fresh pattern completes on samples captured after the
  // return
  task automatic run_dropped(int k);
    string name;
    int phase;
    int start;
    int edge0;
    int raised;
    int target;
    int captured_before;
    int first_after;
    int fresh_completion;
    int expected_index;
    name = $sformatf("enable cleared at edge %0d", k);
    $display("[%0d] run %s", cycle, name);
    set_up(name);

    // place the completing sample so that the write's request falls on a reg_clk edge
    reg_phase(phase);
    start = cycle + 40;
    while (next_request(start + 1 + 20 * completion + k - idle_latency, phase)
           != start + 1 + 20 * completion + k - idle_latency) begin
      start++;
    end
    start_streams(start);
    edge0 = capture_edge(completion);
    reg_write_at(edge0 + k - idle_latency, ADDR_CONTROL, 16'h0000, raised);
    wait (idle_edge >= 0);
    if (idle_edge != edge0 + k) begin
      report_error($sformatf("%s: IDLE entered at edge %0d, edge %0d of the completing sample", name, idle_edge,
        idle_edge - edge0));
    end
    expect_register(ADDR_STATUS, 16'(STATE_IDLE), "STATUS", name);

    // return between two strobes, about 7,700 cycles after the last pattern sample
    target = capture_edge(PATTERN_SAMPLES - 1) + RETURN_DELAY;
    while ((target - first_capture) % 20 < 5 || (target - first_capture) % 20 > 15
           || next_request(target - return_latency, phase) != target - return_latency) begin
      target++;
    end
    reg_write_at(target - return_latency, ADDR_CONTROL, 16'h0001, raised);
    wait (return_edge >= 0);
    if (return_edge != target) begin
      report_error($sformatf("%s: SEARCH entered at edge %0d, planned for %0d", name, return_edge, target));
    end

    // fresh pattern after enough zeros to clear the sums
    first_after = (return_edge - first_capture) / 20 + 1;
    burst_start[1] = first_after + QUIET_SAMPLES;
    burst_length[1] = FRESH_SAMPLES;
    captured_before = (idle_edge - first_capture) / 20 + 1;
    fresh_completion = burst_start[1] + completion;
    expected_index = captured_before + fresh_completion - first_after;

    // no detection from the return until the fresh pattern
    while (cycle < capture_edge(burst_start[1])) begin
      @(negedge core_clk);
    end
    if (freeze_rises != 0 || packet_edge >= 0) begin
      report_error($sformatf("%s: a packet started at edge %0d, %0d edges after the return, before the fresh pattern",
        name, packet_edge, packet_edge - return_edge));
    end
    expect_register(ADDR_DETECT_COUNT, 16'd0, "DETECT_COUNT", name);
    expect_register(ADDR_STATUS, 16'(STATE_SEARCH), "STATUS", name);

    // the fresh pattern is detected 7 edges after its completing sample
    while (cycle < capture_edge(fresh_completion) + FREEZE_EDGE + 40) begin
      @(negedge core_clk);
    end
    if (freeze_edge != capture_edge(fresh_completion) + FREEZE_EDGE || freeze_rises != 1) begin
      report_error($sformatf("%s: fresh pattern: %0d rises of fe_agc_freeze, the first at %0d, expected one at %0d",
        name, freeze_rises, freeze_edge, capture_edge(fresh_completion) + FREEZE_EDGE));
    end
    expect_register(ADDR_DETECT_INDEX, 16'(expected_index), "DETECT_INDEX", name);
    expect_register(ADDR_DETECT_COUNT, 16'd1, "DETECT_COUNT", name);
    streams_on = 1'b0;
    $display("[%0d] run %s: IDLE at edge %0d, SEARCH at %0d, fresh completion on index %0d, %0d errors so far",
      cycle, name, idle_edge, return_edge, expected_index, error_count);
  endtask

  // Stop the search one sample short of the plateau, skip 32 strobes so that the pattern stays in phase, and
  // return d edges before the strobe that completes the plateau, which must start a packet
  task automatic run_resumed(int d);
    string name;
    int phase;
    int start;
    int raised;
    int idle_target;
    int return_target;
    int completing_edge;
    name = $sformatf("return %0d edges before the completing strobe", d);
    $display("[%0d] run %s", cycle, name);
    set_up(name);

    reg_phase(phase);
    start = cycle + 40;
    while (next_request(start + 1 + 20 * (completion + PERIOD) - d - return_latency, phase)
           != start + 1 + 20 * (completion + PERIOD) - d - return_latency) begin
      start++;
    end
    start_streams(start);
    completing_edge = capture_edge(completion + PERIOD);
    return_target = completing_edge - d;
    idle_target = capture_edge(completion - 1) + 8;
    while (next_request(idle_target - idle_latency, phase) != idle_target - idle_latency) begin
      idle_target++;
    end

    // IDLE once the sample before the completing one has left the pipeline, SEARCH again with the completing
    // sample's strobe one period later
    reg_write_at(idle_target - idle_latency, ADDR_CONTROL, 16'h0000, raised);
    wait (idle_edge >= 0);
    if (idle_edge != idle_target) begin
      report_error($sformatf("%s: IDLE entered at edge %0d, planned for %0d", name, idle_edge, idle_target));
    end
    reg_write_at(return_target - return_latency, ADDR_CONTROL, 16'h0001, raised);
    wait (return_edge >= 0);
    if (return_edge != return_target) begin
      report_error($sformatf("%s: SEARCH entered at edge %0d, planned for %0d", name, return_edge, return_target));
    end

    while (cycle < completing_edge + FREEZE_EDGE + 40) begin
      @(negedge core_clk);
    end
    if (freeze_edge != completing_edge + FREEZE_EDGE || freeze_rises != 1) begin
      report_error($sformatf("%s: %0d rises of fe_agc_freeze, the first at edge %0d, expected one at %0d", name,
        freeze_rises, freeze_edge, completing_edge + FREEZE_EDGE));
    end
    expect_register(ADDR_DETECT_INDEX, 16'(completion), "DETECT_INDEX", name);
    expect_register(ADDR_DETECT_COUNT, 16'd1, "DETECT_COUNT", name);
    streams_on = 1'b0;
    $display("[%0d] run %s: IDLE at edge %0d, SEARCH at %0d, fe_agc_freeze at %0d, %0d errors so far", cycle, name,
      idle_edge, return_edge, freeze_edge, error_count);
  endtask

  initial begin : watchdog
    wait (cycle >= WATCHDOG_CYCLES);
    report_error($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  initial begin : main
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
    load_case();
    reset_both();

    measure_latencies();
    measure_completion();

    // A completion dropped by the enable clear must not start a packet after the return
    for (int k = 0; k <= LAST_PIPELINE_EDGE; k++) begin
      run_dropped(k);
    end

    // A completion on a strobe captured at or after the return must
    for (int d = 0; d <= LAST_PIPELINE_EDGE; d++) begin
      run_resumed(d);
    end

    $display("[%0d] %0d errors", cycle, error_count);
    finish_run();
  end

endmodule
