// Packet state machine unit test
`timescale 1ns / 1ps

module sync_fsm_tb;
  import styrax_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic detect_bw2 = 1'b0;
  logic detect_bw1 = 1'b0;
  logic pass_valid_bw2 = 1'b0;
  logic pass_bw2 = 1'b0;
  logic pass_valid_bw1 = 1'b0;
  logic pass_bw1 = 1'b0;
  logic strong_bw2 = 1'b0;
  logic [15:0] reference_index_bw2 = '0;
  logic [15:0] reference_index_bw1 = '0;
  logic control_enable = 1'b1;
  logic auto_rearm = 1'b0;
  logic rearm = 1'b0;
  logic [2:0] config_loop_periods = 3'd2;
  logic [15:0] config_search_offset = 16'd16;
  logic [9:0] config_search_length = 10'd288;
  logic [15:0] config_xcorr_threshold = 16'h0040;
  logic bandwidth_valid = 1'b0;
  logic dual = 1'b0;
  logic cfo_done = 1'b0;
  logic [15:0] cfo_word = '0;
  logic correct_done = 1'b0;
  logic xcorr_done = 1'b0;
  logic xcorr_found = 1'b0;
  logic xcorr_beats_rival = 1'b0;
  logic [15:0] timing_index = '0;
  logic [22:0] peak_metric = '0;
  logic average_done = 1'b0;
  logic handover_done = 1'b0;

  logic gate_enable_search;
  logic gate_enable_cfo;
  logic gate_enable_xcorr;
  logic gate_enable_avg;
  logic cfo_start;
  logic correct_start;
  logic xcorr_start;
  logic average_start;
  logic handover_start;
  logic detect_subband;
  logic [15:0] packet_reference_index_bw2;
  logic [15:0] packet_reference_index_bw1;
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
  state_t state;
  logic detect_event;
  logic abort_event;
  logic fe_agc_freeze;
  logic [15:0] fe_cfo_word;

  int passed = 0;
  int failed = 0;
  int abort_events = 0;
  int detect_events = 0;
  int gate_errors = 0;
  int abort_base = 0;

  sync_fsm dut (.*);

  always #6.25 clk = ~clk;

  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s (state %0d)", $time, name, state);
    end
  endtask

  // Step to just after the next rising edge, where registered inputs change
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // Count events at each edge
  always @(posedge clk) begin
    if (rst_n) begin
      abort_events <= abort_events + int'(abort_event);
      detect_events <= detect_events + int'(detect_event);
    end
  end

  // Check the gates against the state on both sides of each edge
  function automatic logic in_region(input int region, input state_t value);
    case (region)
      0: return value != STATE_IDLE;
      1: return value == STATE_CFO || value == STATE_CORRECT;
      2: return value == STATE_XCORR || value == STATE_AVERAGE || value == STATE_XCORR_BW1;
      default: return value == STATE_AVERAGE || value == STATE_HANDOVER;
    endcase
  endfunction

  logic [3:0] enables_before;
  state_t state_before;

  always @(negedge clk) begin
    enables_before = {gate_enable_avg, gate_enable_xcorr, gate_enable_cfo, gate_enable_search};
    state_before = state;
  end

  always @(posedge clk) begin
    #0.5;
    if (rst_n) begin
      for (int region = 0; region < 4; region++) begin
        if (enables_before[region] != (in_region(region, state_before) | in_region(region, state))) begin
          gate_errors++;
          $display("FAIL %0t: gate %0d enable %0b across %0d -> %0d", $time, region, enables_before[region],
                   state_before, state);
        end
      end
    end
  end

  // Pulse one detection flag as if registered at edge 6
  task automatic detect(input logic subband, input logic [15:0] index_bw2, input logic [15:0] index_bw1);
    reference_index_bw2 = index_bw2;
    reference_index_bw1 = index_bw1;
    detect_bw2 = ~subband;
    detect_bw1 = subband;
    pass_valid_bw2 = ~subband;
    pass_bw2 = ~subband;
    pass_valid_bw1 = subband;
    pass_bw1 = subband;
    step();
    detect_bw2 = 1'b0;
    detect_bw1 = 1'b0;
    pass_valid_bw2 = 1'b0;
    pass_valid_bw1 = 1'b0;
  endtask

  // Present one plateau test result of the 2 MHz subband
  task automatic plateau_result(input logic pass);
    pass_valid_bw2 = 1'b1;
    pass_bw2 = pass;
    step();
    pass_valid_bw2 = 1'b0;
    step(19);
  endtask

  task automatic go_search();
    rearm = 1'b1;
    step();
    rearm = 1'b0;
    step();
  endtask

  // Present a search result as the peak search does: done and its flags from an edge, held until
  // the start has been seen low at an edge
  task automatic search_result(input logic found, input logic beats, input logic [15:0] index,
                               input logic [22:0] metric);
    timing_index = index;
    peak_metric = metric;
    xcorr_found = found;
    xcorr_beats_rival = beats;
    xcorr_done = 1'b1;
    step();
  endtask

  task automatic clear_search_result();
    xcorr_done = 1'b0;
    xcorr_found = 1'b0;
    xcorr_beats_rival = 1'b0;
  endtask

  // Detection, decision and word, up to the correlator
  task automatic reach_xcorr(input logic subband, input logic [15:0] index_bw2, input logic [15:0] index_bw1,
                             input logic decision);
    detect(subband, index_bw2, index_bw1);
    check(!packet_dual && !packet_bandwidth && detect_index == (subband ? index_bw1 : index_bw2),
          "dual and bandwidth cleared, detecting index at detection");
    step(5);
    dual = decision;
    bandwidth_valid = 1'b1;
    step(5);
    cfo_done = 1'b1;
    step();
    cfo_done = 1'b0;
    bandwidth_valid = 1'b0;
    dual = 1'b0;
    correct_done = 1'b1;
    step();
    correct_done = 1'b0;
    check(state == STATE_XCORR && xcorr_start && !search_subband, "first search on the 2 MHz subband");
    check(packet_dual == decision && search_start == 16'(index_bw2 + config_search_offset), "p_lo of 2 MHz");
    if (!decision) begin
      check(detect_index == index_bw2, "2 MHz index from the decision");
    end
  endtask

  // Second search: start low in its first cycle, with the first result still held
  task automatic enter_second_search(input logic first_done_held);
    check(state == STATE_XCORR_BW1 && !xcorr_start && search_subband, "XCORR_BW1 entered, start low for a cycle");
    check(gate_enable_xcorr, "correlator clock runs in XCORR_BW1");
    if (first_done_held) begin
      #4;
      check(!abort_event && gate_enable_xcorr && !gate_enable_avg, "held first result ignored");
    end
    step();
    clear_search_result();
    check(state == STATE_XCORR_BW1 && xcorr_start, "second search started");
    step(3);
  endtask

  int cycles;
  int count_before;

  initial begin
    $display("sync_fsm_tb: reset");
    step(3);
    check(state == STATE_IDLE && !fe_agc_freeze && fe_cfo_word == 0, "reset state");
    check({gate_enable_avg, gate_enable_xcorr, gate_enable_cfo, gate_enable_search} == 4'b0001,
          "packet clocks stopped in reset, search clock open");
    rst_n = 1'b1;
    step();
    check(state == STATE_SEARCH, "enable starts search");
    check(gate_enable_search && !gate_enable_cfo && !gate_enable_xcorr && !gate_enable_avg, "search gate only");

    // freeze latency, from the first flag that the return lets through
    $display("sync_fsm_tb: detection to freeze");
    step(RESUME_EDGES);
    reference_index_bw2 = 16'd1000;
    reference_index_bw1 = 16'd500;
    strong_bw2 = 1'b1;
    config_search_length = 10'd400;
    detect_bw2 = 1'b1;
    #4;
    check(gate_enable_cfo && !fe_agc_freeze, "cfo gate opens in the flag cycle");
    @(posedge clk);
    #0.1;
    check(fe_agc_freeze && state == STATE_CFO, "freeze loads at the edge after the flag");
    check(detect_index == 16'd1000 && !detect_subband, "detection index of the 2 MHz subband");
    check(search_start == 16'd1016, "p_lo before the decision");
    check(search_length == 10'd320 && loop_periods == 3'd2 && xcorr_threshold == 16'h0040,
          "packet configuration, length clamped to 320");
    check(packet_strong_bw2, "strong test of m2 held from detection");
    strong_bw2 = 1'b0;
    step();
    check(packet_strong_bw2, "strong test held after detection");
    check(detect_events == 1, "one detection event");
    #0.9;
    detect_bw2 = 1'b0;

    // dual packet: 2 MHz confirmed, averaged, then beaten by the 1 MHz search
    $display("sync_fsm_tb: dual packet, 1 MHz wins");
    config_search_offset = 16'hfff0;
    config_search_length = 10'd5;
    step(30);
    dual = 1'b1;
    bandwidth_valid = 1'b1;
    step();
    check(packet_dual && !packet_bandwidth && detect_index == 16'd1000, "dual set, bandwidth and index undecided");
    check(search_start == 16'd1016 && search_start_bw2 == 16'd1016 && search_start_bw1 == 16'd516,
          "p_lo of both subbands, the first search on 2 MHz");
    step(40);
    cfo_word = 16'h1234;
    cfo_done = 1'b1;
    #4;
    check(fe_cfo_word == 16'd0, "word zero before edge E");
    step();
    check(state == STATE_CORRECT && fe_cfo_word == 16'h1234, "word at edge E with CORRECT");
    check(packet_cfo_word == 16'h1234, "header word");
    cfo_done = 1'b0;
    bandwidth_valid = 1'b0;
    dual = 1'b0;
    check(packet_dual, "dual held after cfo_start falls");
    step(100);
    correct_done = 1'b1;
    step();
    check(state == STATE_XCORR && xcorr_start && !search_subband, "XCORR after correction, 2 MHz subband");
    correct_done = 1'b0;
    step(200);
    search_result(1'b1, 1'b0, 16'd1100, 23'h012345);
    check(state == STATE_AVERAGE && average_start && !search_subband, "2 MHz average after its confirmation");
    check(packet_timing_index == 16'd1100 && packet_peak_metric == 16'h0246 && packet_confirmed,
          "first search result");
    check(rival_metric == 23'h012345, "first metric kept for the outcome");
    check(!packet_bandwidth && detect_index == 16'd1000, "bandwidth still undecided");
    clear_search_result();
    step(50);
    average_done = 1'b1;
    step();
    average_done = 1'b0;
    enter_second_search(1'b0);
    check(search_start == 16'd516, "second search from the 1 MHz p_lo");
    step(200);
    search_result(1'b1, 1'b1, 16'd560, 23'h7fffff);
    check(state == STATE_AVERAGE && average_start && search_subband, "1 MHz average after it wins");
    check(packet_bandwidth && detect_index == 16'd500, "decided 1 MHz and its index");
    check(packet_timing_index == 16'd560 && packet_peak_metric == 16'hffff && packet_confirmed, "1 MHz result");
    clear_search_result();
    step(50);
    average_done = 1'b1;
    step();
    check(state == STATE_HANDOVER && handover_start, "HANDOVER");
    average_done = 1'b0;
    step(50);
    handover_done = 1'b1;
    step();
    check(state == STATE_DONE && fe_agc_freeze && fe_cfo_word == 16'h1234, "DONE holds freeze and word");
    handover_done = 1'b0;
    step(20);
    check(state == STATE_DONE, "DONE waits for rearm");
    rearm = 1'b1;
    #4;
    check(fe_agc_freeze && fe_cfo_word != 0, "freeze high before the rearm edge");
    step();
    rearm = 1'b0;
    check(state == STATE_SEARCH && !fe_agc_freeze && fe_cfo_word == 0, "rearm drops freeze and word together");
    check(packet_cfo_word == 16'h1234, "CFO_WORD kept after rearm");
    check(packet_dual && packet_bandwidth, "dual and bandwidth kept until the next detection");
    check(abort_events == 0, "no abort in a full packet");

    // dual packet: 2 MHz confirmed, 1 MHz confirmed with a metric that does not beat it
    $display("sync_fsm_tb: dual packet, 2 MHz keeps a tie");
    config_search_offset = 16'd16;
    step(5);
    reach_xcorr(1'b1, 16'd3000, 16'd1500, 1'b1);
    check(packet_dual && detect_index == 16'd1500, "dual decided, detecting index kept");
    step(50);
    search_result(1'b1, 1'b0, 16'd3050, 23'd20000);
    clear_search_result();
    step(30);
    average_done = 1'b1;
    step();
    average_done = 1'b0;
    enter_second_search(1'b0);
    search_result(1'b1, 1'b0, 16'd1530, 23'd20000);
    check(state == STATE_HANDOVER && handover_start, "HANDOVER as 2 MHz, its average already done");
    check(!packet_bandwidth && detect_index == 16'd3000, "decided 2 MHz and its index");
    check(packet_timing_index == 16'd3050 && packet_confirmed, "2 MHz timing index kept");
    check(packet_peak_metric == 16'(20000 >> 7), "metric of the second search");
    clear_search_result();
    step(5);
    handover_done = 1'b1;
    step();
    handover_done = 1'b0;
    go_search();

    // dual packet: 2 MHz unconfirmed, straight to the second search
    $display("sync_fsm_tb: dual packet, 2 MHz unconfirmed");
    step(5);
    reach_xcorr(1'b0, 16'd4000, 16'd2000, 1'b1);
    step(50);
    search_result(1'b0, 1'b0, 16'd4040, 23'd900);
    check(abort_events == 0 && !packet_confirmed, "no abort, nothing confirmed yet");
    check(packet_timing_index == 16'd3050, "timing index not taken from an unconfirmed search");
    enter_second_search(1'b1);
    search_result(1'b1, 1'b0, 16'd2020, 23'd700);
    check(state == STATE_AVERAGE && search_subband && packet_bandwidth, "1 MHz wins against an unconfirmed 2 MHz");
    check(packet_timing_index == 16'd2020 && detect_index == 16'd2000, "1 MHz timing and detection index");
    clear_search_result();
    average_done = 1'b1;
    step();
    average_done = 1'b0;
    check(state == STATE_HANDOVER, "HANDOVER after the 1 MHz average");
    handover_done = 1'b1;
    step();
    handover_done = 1'b0;
    go_search();

    // dual packet: 2 MHz confirmed, 1 MHz unconfirmed
    $display("sync_fsm_tb: dual packet, 1 MHz unconfirmed");
    step(5);
    reach_xcorr(1'b0, 16'd5000, 16'd2500, 1'b1);
    search_result(1'b1, 1'b0, 16'd5030, 23'd3000);
    clear_search_result();
    average_done = 1'b1;
    step();
    average_done = 1'b0;
    enter_second_search(1'b0);
    search_result(1'b0, 1'b1, 16'd2530, 23'd5000);
    check(state == STATE_HANDOVER && !packet_bandwidth && detect_index == 16'd5000, "2 MHz outcome");
    check(packet_timing_index == 16'd5030 && packet_confirmed && abort_events == 0, "2 MHz result kept");
    clear_search_result();
    handover_done = 1'b1;
    step();
    handover_done = 1'b0;
    go_search();

    // dual packet: neither confirmed
    $display("sync_fsm_tb: dual packet, neither confirmed");
    step(5);
    reach_xcorr(1'b0, 16'd6000, 16'd3000, 1'b1);
    search_result(1'b0, 1'b0, 16'd6030, 23'd300);
    enter_second_search(1'b1);
    timing_index = 16'd3030;
    peak_metric = 23'd400;
    xcorr_done = 1'b1;
    #4;
    check(abort_event, "abort when neither search is confirmed");
    step();
    clear_search_result();
    check(state == STATE_SEARCH && abort_events == 1 && !packet_confirmed, "back to search");
    check(packet_peak_metric == 16'd3 && packet_timing_index == 16'd5030 && detect_index == 16'd6000,
          "second metric kept, timing and detection index not decided");
    check(!packet_bandwidth && packet_dual, "bandwidth undecided after the abort");
    abort_base = abort_events;

    // plateau loss
    $display("sync_fsm_tb: plateau loss");
    step(5);
    detect(1'b0, 16'd2000, 16'd900);
    step(3);
    for (int sample = 0; sample < 7; sample++) begin
      plateau_result(1'b0);
    end
    plateau_result(1'b1);
    for (int sample = 0; sample < 7; sample++) begin
      plateau_result(1'b0);
    end
    check(state == STATE_CFO && abort_events - abort_base == 0, "seven failures after a pass keep the packet");
    pass_valid_bw1 = 1'b1;
    pass_bw1 = 1'b0;
    step();
    pass_valid_bw1 = 1'b0;
    check(state == STATE_CFO, "other subband ignored");
    pass_valid_bw2 = 1'b1;
    pass_bw2 = 1'b0;
    #4;
    check(abort_event, "abort on the eighth failure");
    step();
    pass_valid_bw2 = 1'b0;
    check(state == STATE_SEARCH && !fe_agc_freeze && abort_events - abort_base == 1, "back to search after plateau loss");
    check(!packet_confirmed, "abort clears confirmation");

    // deadline at 2 MHz
    $display("sync_fsm_tb: deadline");
    step(3);
    detect(1'b1, 16'd10, 16'd20);
    check(detect_subband && detect_index == 16'd20, "1 MHz detection");
    cycles = 0;
    while (state == STATE_CFO) begin
      step();
      cycles++;
    end
    check(cycles == DEADLINE_BW2, $sformatf("2 MHz deadline after %0d cycles", cycles));
    check(abort_events - abort_base == 2 && !fe_agc_freeze, "deadline abort counted");

    // deadline of a dual packet, running out in the first search
    step(3);
    detect(1'b0, 16'd30, 16'd40);
    step(10);
    dual = 1'b1;
    bandwidth_valid = 1'b1;
    step(10);
    cfo_done = 1'b1;
    step();
    cfo_done = 1'b0;
    bandwidth_valid = 1'b0;
    dual = 1'b0;
    correct_done = 1'b1;
    step();
    correct_done = 1'b0;
    cycles = 22;
    while (state == STATE_XCORR) begin
      step();
      cycles++;
    end
    check(cycles == DEADLINE_BW1, $sformatf("dual deadline after %0d cycles", cycles));
    check(state == STATE_SEARCH && fe_cfo_word == 0 && abort_events - abort_base == 3, "abort in XCORR");

    // deadline of a dual packet, running out in the average between the searches
    step(3);
    reach_xcorr(1'b0, 16'd130, 16'd140, 1'b1);
    cycles = 12;
    step(100);
    cycles += 100;
    search_result(1'b1, 1'b0, 16'd150, 23'd30000);
    cycles++;
    clear_search_result();
    while (state == STATE_AVERAGE) begin
      step();
      cycles++;
    end
    check(cycles == DEADLINE_BW1, $sformatf("dual deadline in AVERAGE after %0d cycles", cycles));
    check(state == STATE_SEARCH && abort_events - abort_base == 4 && !packet_confirmed, "abort in the average between");

    // deadline of a dual packet, running out in the second search
    step(3);
    reach_xcorr(1'b0, 16'd230, 16'd240, 1'b1);
    cycles = 12;
    search_result(1'b0, 1'b0, 16'd250, 23'd30);
    cycles++;
    while (state == STATE_XCORR_BW1) begin
      step();
      clear_search_result();
      cycles++;
    end
    check(cycles == DEADLINE_BW1, $sformatf("dual deadline in XCORR_BW1 after %0d cycles", cycles));
    check(state == STATE_SEARCH && abort_events - abort_base == 5, "abort in XCORR_BW1");

    // a 2 MHz packet whose deadline would end in AVERAGE keeps going
    $display("sync_fsm_tb: no deadline in the final average");
    step(3);
    reach_xcorr(1'b0, 16'd330, 16'd340, 1'b0);
    step(DEADLINE_BW2 - 30);
    search_result(1'b1, 1'b0, 16'd350, 23'd30000);
    clear_search_result();
    step(100);
    check(state == STATE_AVERAGE && abort_events - abort_base == 5, "2 MHz average is not cut by the deadline");
    average_done = 1'b1;
    step();
    average_done = 1'b0;
    handover_done = 1'b1;
    step();
    handover_done = 1'b0;
    check(state == STATE_DONE, "2 MHz packet done");
    go_search();
    abort_base += 2;

    // unconfirmed 2 MHz search and abort priority over cfo_done
    $display("sync_fsm_tb: unconfirmed search");
    step(3);
    detect(1'b0, 16'd50, 16'd60);
    cfo_done = 1'b1;
    step();
    cfo_done = 1'b0;
    correct_done = 1'b1;
    step();
    correct_done = 1'b0;
    timing_index = 16'd77;
    peak_metric = 23'd256;
    xcorr_found = 1'b0;
    xcorr_done = 1'b1;
    step();
    xcorr_done = 1'b0;
    check(state == STATE_SEARCH && abort_events - abort_base == 4, "unconfirmed search aborts at once");
    check(packet_peak_metric == 16'd2 && packet_timing_index == 16'd350, "metric kept, timing index not");

    // auto rearm and enable
    $display("sync_fsm_tb: auto rearm and enable");
    auto_rearm = 1'b1;
    step(2);
    detect(1'b0, 16'd70, 16'd80);
    cfo_done = 1'b1;
    step();
    cfo_done = 1'b0;
    correct_done = 1'b1;
    step();
    correct_done = 1'b0;
    xcorr_found = 1'b1;
    xcorr_done = 1'b1;
    step();
    xcorr_done = 1'b0;
    average_done = 1'b1;
    step();
    average_done = 1'b0;
    handover_done = 1'b1;
    control_enable = 1'b0;
    step();
    handover_done = 1'b0;
    check(state == STATE_DONE, "DONE reached");
    step();
    check(state == STATE_IDLE && !fe_agc_freeze, "auto rearm with enable clear goes to IDLE");
    check(!gate_enable_search, "search clock stopped in IDLE");
    count_before = detect_events;
    detect_bw2 = 1'b1;
    step();
    detect_bw2 = 1'b0;
    check(state == STATE_IDLE && detect_events == count_before, "no detection in IDLE");
    control_enable = 1'b1;
    step();
    check(state == STATE_SEARCH, "enable restarts search");

    // flags in the first edges after the return come from samples captured before IDLE
    $display("sync_fsm_tb: completions after a return from IDLE");
    detect_bw2 = 1'b1;
    step(RESUME_EDGES);
    check(state == STATE_SEARCH && detect_events == count_before,
          "no detection from the first edges after the return");
    check(gate_enable_cfo, "the flag set at the sixth edge after the return is taken");
    detect_bw2 = 1'b0;
    #1;
    control_enable = 1'b0;
    detect_bw2 = 1'b1;
    step();
    detect_bw2 = 1'b0;
    check(state == STATE_IDLE && detect_events == count_before, "enable clear wins over detection");

    // reset in mid-packet
    $display("sync_fsm_tb: reset in a packet");
    control_enable = 1'b1;
    step(RESUME_EDGES + 1);
    detect(1'b0, 16'd90, 16'd95);
    cfo_done = 1'b1;
    cfo_word = 16'h0042;
    step();
    cfo_done = 1'b0;
    #2;
    rst_n = 1'b0;
    #0.5;
    check(!fe_agc_freeze && fe_cfo_word == 0 && state == STATE_IDLE, "reset clears freeze and word at once");
    check({gate_enable_avg, gate_enable_xcorr, gate_enable_cfo} == 3'b000, "reset stops the packet clocks");
    step(2);
    rst_n = 1'b1;
    step(2);
    check(state == STATE_SEARCH && packet_cfo_word == 0, "search after reset");

    check(gate_errors == 0, "gate enables match the state on both sides of every edge");
    $display("sync_fsm_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sync_fsm_tb failed");
    end
    $finish;
  end

endmodule
