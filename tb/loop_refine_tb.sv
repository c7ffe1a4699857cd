// Loop refinement testbench

`timescale 1ns/1ps

module loop_refine_tb;

  // Inputs are driven and outputs sampled at the falling edge of their clock, so that nothing races the rising
  // edge. An edge is numbered by the cycle count after it, so a sample launched in cycle L is captured at edge
  // L + 1.

  // Register addresses
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_LOOP_PERIODS = 8'h06;
  localparam logic [7:0] ADDR_XCORR_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_CFO_WORD = 8'h0A;
  localparam logic [7:0] ADDR_DETECT_INDEX = 8'h0C;
  localparam logic [7:0] ADDR_DETECT_COUNT = 8'h0D;

  // Expected values, as tests/loop_refine_case.py writes them
  localparam int E_SAMPLES = 0;
  localparam int E_COMPLETION = 1;
  localparam int E_OFFSET_BW1 = 2;
  localparam int E_XCORR_THRESHOLD = 3;
  localparam int E_WORD_0 = 4;
  localparam int E_WORD_2 = 5;
  localparam int EXPECTED_WORDS = 6;

  // Timing of the packet
  localparam int MAX_SAMPLES = 4096;
  localparam int PERIOD = 32;
  localparam int FREEZE_EDGE = 7;
  localparam int PERIOD_BW1 = 16;
  localparam int WORD_LOAD_MAX = 64;

  // Clocks, handshake and limits
  localparam real CORE_PERIOD_NS = 12.5;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int RESET_HOLD_CORE = 20;
  localparam int RESET_HOLD_REG = 4;
  localparam int WORD_TIMEOUT = 8000;
  localparam int WATCHDOG_CYCLES = 100000;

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
    $display("LOOP ERROR at cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("loop refine: PASS");
      $finish;
    end else begin
      $display("loop refine: FAIL: %0d errors", error_count);
      $fatal(1, "loop_refine_tb: %0d errors", error_count);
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
  // Stimulus

  logic [47:0] samples_bw2 [0:MAX_SAMPLES-1];
  logic [31:0] expected [0:EXPECTED_WORDS-1];
  int sample_count = 0;
  int completion = 0;
  int offset_bw1 = 0;

  task automatic load_case();
    string folder;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "loop_refine_tb: no +case=FOLDER given");
    end
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/samples_bw2.hex"}, samples_bw2);
    sample_count = int'(expected[E_SAMPLES]);
    completion = int'(expected[E_COMPLETION]);
    offset_bw1 = int'(expected[E_OFFSET_BW1]);
    if ($isunknown(expected[E_WORD_2]) || sample_count > MAX_SAMPLES || sample_count < completion + 4 * PERIOD) begin
      $fatal(1, "loop_refine_tb: %s holds no usable case", folder);
    end
    $display("case %s: %0d samples, plateau completes on sample %0d, words %0d and %0d expected", folder,
      sample_count, completion, signed'(16'(expected[E_WORD_0])), signed'(16'(expected[E_WORD_2])));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Front end

  bit streams_on = 1'b0;
  int launch_bw2 = 0;
  int launch_bw1 = 0;
  int index_bw2 = 0;
  int first_capture = 0;

  function automatic int capture_edge(int index);
    return first_capture + 20 * index;
  endfunction

  function automatic int capture_edge_bw1(int index);
    return first_capture + offset_bw1 + 40 * index;
  endfunction

  task automatic start_streams();
    @(negedge core_clk);
    launch_bw2 = cycle + 8;
    launch_bw1 = launch_bw2 + offset_bw1;
    first_capture = launch_bw2 + 1;
    index_bw2 = 0;
    streams_on = 1'b1;
    $display("[%0d] front end: streams start, sample 0 captured at edge %0d", cycle, first_capture);
  endtask

  always @(negedge core_clk) begin : front_end
    {fe_c0_bw2_i, fe_c0_bw2_q, fe_c1_bw2_i, fe_c1_bw2_q} = 48'h0;
    fe_c0_bw2_valid = 1'b0;
    fe_c1_bw2_valid = 1'b0;
    {fe_c0_bw1_i, fe_c0_bw1_q, fe_c1_bw1_i, fe_c1_bw1_q} = 48'h0;
    fe_c0_bw1_valid = 1'b0;
    fe_c1_bw1_valid = 1'b0;

    // 2 MHz subband from the case, the 1 MHz subband zeros
    if (streams_on && cycle == launch_bw2 && index_bw2 < sample_count) begin
      {fe_c0_bw2_i, fe_c0_bw2_q, fe_c1_bw2_i, fe_c1_bw2_q} = samples_bw2[index_bw2];
      fe_c0_bw2_valid = 1'b1;
      fe_c1_bw2_valid = 1'b1;
      index_bw2++;
      launch_bw2 += 20;
    end
    if (streams_on && cycle == launch_bw1) begin
      fe_c0_bw1_valid = 1'b1;
      fe_c1_bw1_valid = 1'b1;
      launch_bw1 += 40;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // West port

  int freeze_edge = -1;
  int word_edge = -1;
  logic [15:0] word_seen = 16'h0000;
  logic [15:0] first_word = 16'h0000;
  bit freeze_seen = 1'b0;

  function automatic void clear_ports();
    freeze_edge = -1;
    word_edge = -1;
    word_seen = 16'h0000;
    first_word = 16'h0000;
    freeze_seen = 1'b0;
  endfunction

  always @(negedge core_clk) begin : west_monitor
    if (core_rst_n === 1'b1 && reset_applied && streams_on) begin
      if ($isunknown(fe_agc_freeze) || $isunknown(fe_cfo_word)) begin
        report_error("fe_agc_freeze or fe_cfo_word unknown");
      end
      if (fe_agc_freeze === 1'b1 && !freeze_seen) begin
        if (freeze_edge >= 0) begin
          report_error("fe_agc_freeze rises a second time");
        end else begin
          freeze_edge = cycle;
          $display("[%0d] fe_agc_freeze rises", cycle);
        end
      end
      freeze_seen = (fe_agc_freeze === 1'b1);
      if (fe_cfo_word !== word_seen) begin
        if (word_seen == 16'h0000 && word_edge < 0) begin
          word_edge = cycle;
          first_word = fe_cfo_word;
          $display("[%0d] fe_cfo_word 0x%04h (%0d)", cycle, fe_cfo_word, signed'(fe_cfo_word));
        end else if (fe_cfo_word !== 16'h0000) begin
          report_error($sformatf("fe_cfo_word changes from 0x%04h to 0x%04h", word_seen, fe_cfo_word));
        end
        word_seen = fe_cfo_word;
      end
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

  task automatic reg_access(bit write, logic [7:0] addr, logic [15:0] wdata, output logic [15:0] rdata);
    @(negedge reg_clk);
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

  task automatic reg_write(logic [7:0] addr, logic [15:0] data);
    logic [15:0] previous;
    reg_access(1'b1, addr, data, previous);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [15:0] value, string name, string what);
    logic [15:0] data;
    reg_access(1'b0, addr, 16'h0000, data);
    if (data !== value) begin
      report_error($sformatf("%s: %s reads 0x%04h (%0d), expected 0x%04h (%0d)", what, name, data, signed'(data),
        value, signed'(value)));
    end else begin
      $display("[%0d] %s: %s reads 0x%04h", cycle, what, name, data);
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
  endtask

  task automatic reset_core();
    @(negedge core_clk);
    streams_on = 1'b0;
    core_rst_n = 1'b0;
    repeat (RESET_HOLD_CORE) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (RESET_HOLD_REG) @(negedge reg_clk);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Runs

  // One packet from a core reset: the detection edge, the word and its load edge, then CFO_WORD
  task automatic run_periods(int periods, logic [15:0] word, string source);
    string name;
    int start;
    int last_capture;
    int reference_bw1;
    name = $sformatf("LOOP_PERIODS %0d", periods);
    $display("[%0d] run %s: word %0d expected (%s)", cycle, name, signed'(word), source);
    reset_core();
    clear_ports();
    reg_write(ADDR_XCORR_THRESHOLD, 16'(expected[E_XCORR_THRESHOLD]));
    reg_write(ADDR_LOOP_PERIODS, 16'(periods));
    expect_register(ADDR_LOOP_PERIODS, 16'(periods), "LOOP_PERIODS", name);
    start_streams();

    // detection on the model's completing sample
    start = cycle;
    while (freeze_edge < 0 && cycle - start < capture_edge(completion) - first_capture + 200) begin
      @(negedge core_clk);
    end
    if (freeze_edge != capture_edge(completion) + FREEZE_EDGE) begin
      report_error($sformatf("%s: fe_agc_freeze rose at edge %0d, expected %0d (sample %0d captured at %0d)",
        name, freeze_edge, capture_edge(completion) + FREEZE_EDGE, completion, capture_edge(completion)));
    end
    expect_register(ADDR_DETECT_INDEX, 16'(completion), "DETECT_INDEX", name);

    // the final word, loaded within 64 cycles of the capture of the last sample of the last period, or of the
    // later CFO window's last sample without loop periods
    start = cycle;
    while (word_edge < 0 && cycle - start < WORD_TIMEOUT) begin
      @(negedge core_clk);
    end
    last_capture = capture_edge(completion + (periods + 1) * PERIOD);
    if (periods == 0) begin
      reference_bw1 = (capture_edge(completion) - first_capture - offset_bw1) / 40;
      if (capture_edge_bw1(reference_bw1 + PERIOD_BW1) > last_capture) begin
        last_capture = capture_edge_bw1(reference_bw1 + PERIOD_BW1);
      end
    end
    if (word_edge < 0) begin
      report_error($sformatf("%s: no word on fe_cfo_word within %0d cycles", name, WORD_TIMEOUT));
    end else begin
      $display("[%0d] %s: word %0d loaded at edge E = %0d, %0d cycles after the last sample it needs was captured",
        cycle, name, signed'(first_word), word_edge, word_edge - last_capture);
      if (first_word !== word) begin
        report_error($sformatf("%s: fe_cfo_word %0d, expected %0d", name, signed'(first_word), signed'(word)));
      end
      if (word_edge <= last_capture || word_edge - last_capture > WORD_LOAD_MAX) begin
        report_error($sformatf("%s: word loaded %0d cycles after the last sample it needs was captured, bound %0d",
          name, word_edge - last_capture, WORD_LOAD_MAX));
      end
    end
    expect_register(ADDR_CFO_WORD, word, "CFO_WORD", name);
    expect_register(ADDR_DETECT_COUNT, 16'd1, "DETECT_COUNT", name);
    streams_on = 1'b0;
    $display("[%0d] run %s: done, %0d errors so far", cycle, name, error_count);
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

    // The coarse estimate alone is exact, and two periods of loop must give the model's word
    run_periods(0, 16'(expected[E_WORD_0]), "the coarse estimate");
    run_periods(2, 16'(expected[E_WORD_2]), "the reference model");

    $display("[%0d] %0d errors", cycle, error_count);
    finish_run();
  end

endmodule
