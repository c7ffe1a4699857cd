// ECO drill testbench: saturating event counters

`timescale 1ns/1ps

module eco_drill_tb;

  // Inputs are driven and outputs sampled at the falling edge of their clock, as in the top-level testbench, so
  // that nothing races the rising edge in RTL or gate simulation.

  // Register addresses
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_DETECT_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_ABORT_COUNT = 8'h0E;

  // STATUS fields
  localparam logic [15:0] STATUS_OVERFLOW = 16'h0200;
  localparam logic [15:0] STATUS_FREEZE = 16'h0040;
  localparam logic [15:0] STATE_SEARCH = 16'h0001;
  localparam logic [15:0] STATE_CFO = 16'h0002;
  localparam int SUBBAND_BIT = 5;
  localparam int DUAL_BIT = 8;

  // Case of detections that each abort on plateau loss during the CFO estimate, without a CFO word
  localparam string CASE_FOLDER = "tests/cases/threshold_edge/";
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_WRITES = 16;
  localparam int PARAM_WORDS = 256;
  localparam logic [31:0] CASE_FORMAT = 32'h5359_0001;
  localparam int P_FORMAT = 0;
  localparam int P_SAMPLES_BW2 = 1;
  localparam int P_SAMPLES_BW1 = 2;
  localparam int P_OFFSET_BW1 = 3;
  localparam int P_WRITE_COUNT = 4;
  localparam int P_PACKET_COUNT = 5;
  localparam int P_ABORT_COUNT = 8;
  localparam int P_WRITE_BASE = 16;
  localparam int P_PACKET_BASE = 32;
  localparam int PACKET_WORDS = 16;
  localparam int K_OUTCOME = 0;
  localparam int K_DETECT_SUBBAND = 1;
  localparam int P_DUAL_BASE = 224;
  localparam int DUAL_WORDS = 2;
  localparam int OUTCOME_PLATEAU_LOSS = 1;

  // Detections and aborts taken from the case in each run
  localparam int RUN_PACKETS = 2;

  // Clocks, handshake and limits
  localparam real CORE_PERIOD_NS = 12.5;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int RESET_HOLD_CORE = 20;
  localparam int RESET_HOLD_REG = 4;
  localparam int EVENT_TIMEOUT = 40000;
  localparam int WATCHDOG_CYCLES = 250000;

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
    $error("DRILL ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("DRILL PASS");
      $finish;
    end else begin
      $display("DRILL FAIL: %0d errors", error_count);
      $fatal(1, "eco_drill_tb: %0d errors", error_count);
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
  logic [31:0] params [0:PARAM_WORDS-1];
  int count_bw2 = 0;
  int count_bw1 = 0;
  int offset_bw1 = 0;
  int write_count = 0;
  int packet_count = 0;
  logic [7:0] write_addr [0:MAX_WRITES-1];
  logic [15:0] write_data [0:MAX_WRITES-1];

  function automatic int packet_word(int packet, int slot);
    return int'(params[P_PACKET_BASE + PACKET_WORDS * packet + slot]);
  endfunction

  // STATUS[8] after the packet
  function automatic logic [31:0] dual_word(int packet);
    return params[P_DUAL_BASE + DUAL_WORDS * packet];
  endfunction

  // Read the case and make sure that its first packets abort as this bench expects
  task automatic load_case();
    $readmemh({CASE_FOLDER, "params.hex"}, params);
    if (params[P_FORMAT] !== CASE_FORMAT) begin
      $fatal(1, "case %s: params.hex missing or of format 0x%08h", CASE_FOLDER, params[P_FORMAT]);
    end
    count_bw2 = int'(params[P_SAMPLES_BW2]);
    count_bw1 = int'(params[P_SAMPLES_BW1]);
    offset_bw1 = int'(params[P_OFFSET_BW1]);
    write_count = int'(params[P_WRITE_COUNT]);
    packet_count = int'(params[P_PACKET_COUNT]);
    if (count_bw2 > MAX_SAMPLES || count_bw1 > MAX_SAMPLES || write_count > MAX_WRITES || packet_count < RUN_PACKETS
        || int'(params[P_ABORT_COUNT]) != packet_count) begin
      $fatal(1, "case %s: %0d packets, %0d aborts, %0d writes; the bench needs %0d packets that all abort",
        CASE_FOLDER, packet_count, params[P_ABORT_COUNT], write_count, RUN_PACKETS);
    end
    for (int p = 0; p < RUN_PACKETS; p++) begin
      if (packet_word(p, K_OUTCOME) != OUTCOME_PLATEAU_LOSS || dual_word(p) > 32'd1) begin
        $fatal(1, "case %s: packet %0d does not end in plateau loss with a known STATUS[8]", CASE_FOLDER, p);
      end
    end
    for (int w = 0; w < write_count; w++) begin
      write_addr[w] = 8'(params[P_WRITE_BASE + w] >> 16);
      write_data[w] = 16'(params[P_WRITE_BASE + w]);
    end
    $readmemh({CASE_FOLDER, "samples_bw2.hex"}, samples_bw2);
    $readmemh({CASE_FOLDER, "samples_bw1.hex"}, samples_bw1);
    $display("case %s: %0d + %0d samples, %0d register writes, %0d packets, each aborted", CASE_FOLDER, count_bw2,
      count_bw1, write_count, packet_count);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Front end

  bit streams_on = 1'b0;
  int launch_bw2 = 0;
  int launch_bw1 = 0;
  int index_bw2 = 0;
  int index_bw1 = 0;

  // Start both subbands from sample 0, as the block counts them after a core reset
  task automatic start_streams();
    @(negedge core_clk);
    launch_bw2 = cycle + 8;
    launch_bw1 = launch_bw2 + offset_bw1;
    index_bw2 = 0;
    index_bw1 = 0;
    streams_on = 1'b1;
    $display("[%0d] front end: streams start", cycle);
  endtask

  always @(negedge core_clk) begin : front_end
    {fe_c0_bw2_i, fe_c0_bw2_q, fe_c1_bw2_i, fe_c1_bw2_q} = 48'h0;
    fe_c0_bw2_valid = 1'b0;
    fe_c1_bw2_valid = 1'b0;
    {fe_c0_bw1_i, fe_c0_bw1_q, fe_c1_bw1_i, fe_c1_bw1_q} = 48'h0;
    fe_c0_bw1_valid = 1'b0;
    fe_c1_bw1_valid = 1'b0;

    // 2 MHz subband, both chains
    if (streams_on && cycle == launch_bw2 && index_bw2 < count_bw2) begin
      {fe_c0_bw2_i, fe_c0_bw2_q, fe_c1_bw2_i, fe_c1_bw2_q} = samples_bw2[index_bw2];
      fe_c0_bw2_valid = 1'b1;
      fe_c1_bw2_valid = 1'b1;
      index_bw2++;
      launch_bw2 += 20;
    end

    // 1 MHz subband, both chains
    if (streams_on && cycle == launch_bw1 && index_bw1 < count_bw1) begin
      {fe_c0_bw1_i, fe_c0_bw1_q, fe_c1_bw1_i, fe_c1_bw1_q} = samples_bw1[index_bw1];
      fe_c0_bw1_valid = 1'b1;
      fe_c1_bw1_valid = 1'b1;
      index_bw1++;
      launch_bw1 += 40;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Events at the ports and the expected registers

  // A rise of fe_agc_freeze is a detection. Every packet of the case aborts, so every fall is an abort.
  int detections_seen = 0;
  int aborts_seen = 0;
  bit freeze_seen = 1'b0;
  bit word_reported = 1'b0;
  bit stream_reported = 1'b0;

  // Counters and flag as the drill specifies them, with the detecting subband and dual bit for STATUS
  logic [15:0] model_detect_count = 16'h0000;
  logic [15:0] model_abort_count = 16'h0000;
  bit model_overflow = 1'b0;
  bit model_subband = 1'b0;
  bit model_dual = 1'b0;

  function automatic void clear_model();
    model_detect_count = 16'h0000;
    model_abort_count = 16'h0000;
    model_overflow = 1'b0;
    model_subband = 1'b0;
    model_dual = 1'b0;
    freeze_seen = 1'b0;
  endfunction

  function automatic void count_event(inout logic [15:0] count);
    if (count == 16'hFFFF) begin
      model_overflow = 1'b1;
    end else begin
      count = count + 16'd1;
    end
  endfunction

  always @(negedge core_clk) begin : west_monitor
    if (core_rst_n !== 1'b1 || !reset_applied) begin
      freeze_seen = 1'b0;
    end else begin
      if ($isunknown(fe_agc_freeze)) begin
        report_error("fe_agc_freeze unknown");
      end
      if (fe_agc_freeze === 1'b1 && !freeze_seen) begin
        model_subband = packet_word(detections_seen % packet_count, K_DETECT_SUBBAND) == 1;
        model_dual = 1'b0;
        detections_seen++;
        count_event(model_detect_count);
        $display("[%0d] detection %0d: fe_agc_freeze rises", cycle, detections_seen);
      end
      if (fe_agc_freeze === 1'b0 && freeze_seen) begin
        model_dual = dual_word((aborts_seen % packet_count)) == 32'd1;
        aborts_seen++;
        count_event(model_abort_count);
        $display("[%0d] abort %0d: fe_agc_freeze falls", cycle, aborts_seen);
      end
      freeze_seen = (fe_agc_freeze === 1'b1);

      // the case must abort before any CFO word or hand-over
      if (fe_cfo_word !== 16'h0000 && !word_reported) begin
        report_error($sformatf("fe_cfo_word 0x%04h: the case's packets were to abort before any CFO word",
          fe_cfo_word));
        word_reported = 1'b1;
      end
      if (dm_valid !== 1'b0 && !stream_reported) begin
        report_error("dm_valid high: the case's packets were to abort before any hand-over");
        stream_reported = 1'b1;
      end
    end
  end

  // STATUS as release 1.1 gives it, in search or early in the CFO estimate, with bit 9 from the drill's flag.
  // A dual packet sets bit 8 at its band decision, and the bit holds after a later abort.
  function automatic logic [15:0] expected_status();
    logic [15:0] status;
    status = freeze_seen ? (STATE_CFO | STATUS_FREEZE) : STATE_SEARCH;
    status[SUBBAND_BIT] = model_subband;
    status[DUAL_BIT] = model_dual;
    if (model_overflow) begin
      status = status | STATUS_OVERFLOW;
    end
    return status;
  endfunction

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

  task automatic reg_read(logic [7:0] addr, output logic [15:0] data);
    reg_access(1'b0, addr, 16'h0000, data);
  endtask

  // Read both counters and STATUS and compare them with the expected values. Every packet of the case lasts
  // far longer than the three reads, so an event during them means that the bench has lost its place.
  task automatic check_registers(string what);
    logic [15:0] detect_value;
    logic [15:0] abort_value;
    logic [15:0] status;
    int events_before;
    events_before = detections_seen + aborts_seen;
    reg_read(ADDR_DETECT_COUNT, detect_value);
    reg_read(ADDR_ABORT_COUNT, abort_value);
    reg_read(ADDR_STATUS, status);
    $display("[%0d] %s: DETECT_COUNT 0x%04h, ABORT_COUNT 0x%04h, STATUS 0x%04h (expected 0x%04h, 0x%04h, 0x%04h)",
      cycle, what, detect_value, abort_value, status, model_detect_count, model_abort_count, expected_status());
    if (detections_seen + aborts_seen != events_before) begin
      report_error($sformatf("%s: an event arrived during the reads, which cannot be judged", what));
      return;
    end
    if (detect_value !== model_detect_count) begin
      report_error($sformatf("%s: DETECT_COUNT reads 0x%04h, expected 0x%04h", what, detect_value,
        model_detect_count));
    end
    if (abort_value !== model_abort_count) begin
      report_error($sformatf("%s: ABORT_COUNT reads 0x%04h, expected 0x%04h", what, abort_value, model_abort_count));
    end
    if (status[9] !== model_overflow) begin
      report_error($sformatf("%s: STATUS 0x%04h, COUNT_OVERFLOW (bit 9) reads %b, expected %0b", what, status,
        status[9], model_overflow));
    end
    if ((status & ~STATUS_OVERFLOW) !== (expected_status() & ~STATUS_OVERFLOW)) begin
      report_error($sformatf("%s: STATUS 0x%04h, its other bits should read 0x%04h", what, status,
        expected_status() & ~STATUS_OVERFLOW));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Counter preload

  // Values for the forces, which cannot take a task's automatic argument
  logic [15:0] preload_detect;
  logic [15:0] preload_abort;

`ifdef GATE_LEVEL
  // A force on a cell's Q does not hold against its flop, so each counter flop takes the value on D and one rising
  // edge of its own CLK pin, all between two edges of core_clk while the counter clock is gated off.
  localparam int FORCE_DATA = 0;
  localparam int CLOCK_HIGH = 1;
  localparam int RELEASE_ALL = 2;

`define DRILL_PRELOAD_FLOP(flop, value) \
    case (step) \
      FORCE_DATA: begin \
        force flop .D = value; \
        force flop .CLK = 1'b0; \
      end \
      CLOCK_HIGH: force flop .CLK = 1'b1; \
      default: begin \
        release flop .CLK; \
        release flop .D; \
      end \
    endcase

  task automatic preload_step(int step);
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[0]$_DFFE_PP0P_ , preload_detect[0])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[1]$_DFFE_PP0P_ , preload_detect[1])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[2]$_DFFE_PP0P_ , preload_detect[2])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[3]$_DFFE_PP0P_ , preload_detect[3])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[4]$_DFFE_PP0P_ , preload_detect[4])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[5]$_DFFE_PP0P_ , preload_detect[5])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[6]$_DFFE_PP0P_ , preload_detect[6])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[7]$_DFFE_PP0P_ , preload_detect[7])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[8]$_DFFE_PP0P_ , preload_detect[8])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[9]$_DFFE_PP0P_ , preload_detect[9])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[10]$_DFFE_PP0P_ , preload_detect[10])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[11]$_DFFE_PP0P_ , preload_detect[11])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[12]$_DFFE_PP0P_ , preload_detect[12])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[13]$_DFFE_PP0P_ , preload_detect[13])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[14]$_DFFE_PP0P_ , preload_detect[14])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.detect_count[15]$_DFFE_PP0P_ , preload_detect[15])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[0]$_DFFE_PP0P_ , preload_abort[0])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[1]$_DFFE_PP0P_ , preload_abort[1])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[2]$_DFFE_PP0P_ , preload_abort[2])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[3]$_DFFE_PP0P_ , preload_abort[3])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[4]$_DFFE_PP0P_ , preload_abort[4])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[5]$_DFFE_PP0P_ , preload_abort[5])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[6]$_DFFE_PP0P_ , preload_abort[6])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[7]$_DFFE_PP0P_ , preload_abort[7])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[8]$_DFFE_PP0P_ , preload_abort[8])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[9]$_DFFE_PP0P_ , preload_abort[9])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[10]$_DFFE_PP0P_ , preload_abort[10])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[11]$_DFFE_PP0P_ , preload_abort[11])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[12]$_DFFE_PP0P_ , preload_abort[12])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[13]$_DFFE_PP0P_ , preload_abort[13])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[14]$_DFFE_PP0P_ , preload_abort[14])
    `DRILL_PRELOAD_FLOP(dut.\u_cfg_regs.abort_count[15]$_DFFE_PP0P_ , preload_abort[15])
  endtask

`undef DRILL_PRELOAD_FLOP
`endif

  // Preload both counters while no event can arrive, then read them back before any event
  task automatic preload_counts(logic [15:0] detect_value, logic [15:0] abort_value);
    preload_detect = detect_value;
    preload_abort = abort_value;
    @(negedge core_clk);
`ifdef GATE_LEVEL
    preload_step(FORCE_DATA);
    #1;
    preload_step(CLOCK_HIGH);
    #1;
    preload_step(RELEASE_ALL);
`else
    force dut.u_cfg_regs.detect_count = preload_detect;
    force dut.u_cfg_regs.abort_count = preload_abort;
    #1;
    release dut.u_cfg_regs.detect_count;
    release dut.u_cfg_regs.abort_count;
`endif
    model_detect_count = detect_value;
    model_abort_count = abort_value;
    check_registers($sformatf("preload 0x%04h, 0x%04h", detect_value, abort_value));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Resets

  // Reset both domains with a falling edge, as flops behind a closed clock gate clear only on that edge
  task automatic reset_both();
    streams_on = 1'b0;
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clear_model();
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
    clear_model();
    repeat (RESET_HOLD_CORE) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("[%0d] core reset released", cycle);
  endtask

  task automatic reset_register_side();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (RESET_HOLD_REG) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("[%0d] register reset released", cycle);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Runs

  // Wait for the next detection or abort, reporting a case that stops giving them
  task automatic wait_event(bit abort, int count);
    int start;
    start = cycle;
    while ((abort ? aborts_seen : detections_seen) < count) begin
      @(negedge core_clk);
      if (cycle - start > EVENT_TIMEOUT) begin
        report_error($sformatf("no %s %0d after %0d cycles", abort ? "abort" : "detection", count, EVENT_TIMEOUT));
        finish_run();
      end
    end
  endtask

  // Program the case's registers, start its streams, and check the registers after each detection and abort
  task automatic run_packets(string name);
    $display("[%0d] run %s", cycle, name);
    detections_seen = 0;
    aborts_seen = 0;
    for (int w = 0; w < write_count; w++) begin
      reg_write(write_addr[w], write_data[w]);
    end
    start_streams();
    for (int p = 1; p <= RUN_PACKETS; p++) begin
      wait_event(1'b0, p);
      check_registers($sformatf("%s, after detection %0d", name, p));
      wait_event(1'b1, p);
      check_registers($sformatf("%s, after abort %0d", name, p));
    end
    streams_on = 1'b0;
  endtask

  initial begin : watchdog
    wait (cycle >= WATCHDOG_CYCLES);
    report_error($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  initial begin : main
    logic [15:0] previous;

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
`ifdef GATE_LEVEL
    $display("eco_drill_tb: gate-level preload through each counter flop's D and CLK pins");
`else
    $display("eco_drill_tb: RTL preload of the counter registers");
`endif
    load_case();

    reset_both();
    check_registers("after both resets");

    // The detection counter reaches 0xFFFF, then loses the second detection. The abort counter counts normally.
    preload_counts(16'hFFFE, 16'h0010);
    run_packets("detect");

    // Only the core reset clears the flag, so a register reset and writes to the read-only registers leave it
    reset_register_side();
    check_registers("after a register reset");
    reg_access(1'b1, ADDR_STATUS, 16'h0000, previous);
    reg_access(1'b1, ADDR_DETECT_COUNT, 16'h0000, previous);
    reg_access(1'b1, ADDR_ABORT_COUNT, 16'h0000, previous);
    check_registers("after writes to STATUS and the counters");
    reset_core();
    check_registers("after a core reset");

    // The abort counter reaches 0xFFFF, and the next detection must not set the flag. The second abort is lost.
    preload_counts(16'h7FFF, 16'hFFFE);
    run_packets("abort");
    reset_core();
    check_registers("after a core reset");

    // Both count from zero again after the flag was cleared
    run_packets("zero");

    $display("[%0d] %0d errors", cycle, error_count);
    finish_run();
  end

endmodule
