// Correlator array unit test
module xcorr_array_tb;

  parameter int LANES = 32;
  parameter int BANDWIDTH = 0;

  localparam int ACC_WIDTH = styrax_pkg::XCORR_ACC_WIDTH;
  localparam int OFFSET_WIDTH = styrax_pkg::XCORR_OFFSET_WIDTH;

  // The unit runs on a gated copy of free_clk, which a run can stop as the correlator's regional gate does when
  // the state leaves the search. The gate changes only while free_clk is low.
  logic free_clk = 1'b0;
  logic clock_on = 1'b1;
  logic clk;
  logic rst_n = 1'b0;

  always #5 free_clk = ~free_clk;

  assign clk = free_clk & clock_on;

  logic xcorr_start = 1'b0;
  logic bandwidth = BANDWIDTH[0];
  logic [15:0] search_start = '0;
  logic [9:0] search_length = '0;
  logic [15:0] stored_index = '0;
  logic hist_port1_en_bw2;
  logic hist_port1_en_bw1;
  logic [8:0] hist_port1_addr;
  logic [31:0] data_c0_bw2;
  logic [31:0] data_c1_bw2;
  logic [31:0] data_c0_bw1;
  logic [31:0] data_c1_bw1;
  logic [31:0] unused_rdata [4];
  logic [31:0] average_read_data_c0;
  logic [31:0] average_read_data_c1;
  logic result_valid;
  logic result_chain;
  logic signed [ACC_WIDTH-1:0] result_i;
  logic signed [ACC_WIDTH-1:0] result_q;
  logic signed [OFFSET_WIDTH-1:0] result_offset;
  logic result_confirm;
  logic search_end;
  logic confirm_end;
  logic peak_valid = 1'b0;
  logic [8:0] peak_offset = '0;
  logic [15:0] catchup_cycles;
  logic [15:0] catchup_results;

  xcorr_array #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .xcorr_start(xcorr_start),
    .bandwidth(bandwidth),
    .search_start(search_start),
    .search_length(search_length),
    .stored_index_bw2(bandwidth ? 16'd0 : stored_index),
    .stored_index_bw1(bandwidth ? stored_index : 16'd0),
    .hist_port1_en_bw2(hist_port1_en_bw2),
    .hist_port1_en_bw1(hist_port1_en_bw1),
    .hist_port1_addr(hist_port1_addr),
    .hist_port1_data_c0_bw2(data_c0_bw2),
    .hist_port1_data_c1_bw2(data_c1_bw2),
    .hist_port1_data_c0_bw1(data_c0_bw1),
    .hist_port1_data_c1_bw1(data_c1_bw1),
    .average_read_en(1'b0),
    .average_read_addr(9'd0),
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

  // history memories, port 1 only
  sram_dual_model u_c0_bw2 (.clk0(clk), .en0(1'b0), .we0(1'b0), .addr0(9'd0), .wdata0('0), .rdata0(unused_rdata[0]),
    .clk1(clk), .en1(hist_port1_en_bw2), .addr1(hist_port1_addr), .rdata1(data_c0_bw2));
  sram_dual_model u_c1_bw2 (.clk0(clk), .en0(1'b0), .we0(1'b0), .addr0(9'd0), .wdata0('0), .rdata0(unused_rdata[1]),
    .clk1(clk), .en1(hist_port1_en_bw2), .addr1(hist_port1_addr), .rdata1(data_c1_bw2));
  sram_dual_model u_c0_bw1 (.clk0(clk), .en0(1'b0), .we0(1'b0), .addr0(9'd0), .wdata0('0), .rdata0(unused_rdata[2]),
    .clk1(clk), .en1(hist_port1_en_bw1), .addr1(hist_port1_addr), .rdata1(data_c0_bw1));
  sram_dual_model u_c1_bw1 (.clk0(clk), .en0(1'b0), .we0(1'b0), .addr0(9'd0), .wdata0('0), .rdata0(unused_rdata[3]),
    .clk1(clk), .en1(hist_port1_en_bw1), .addr1(hist_port1_addr), .rdata1(data_c1_bw1));

  // reference taps of both bandwidths from the ROM
  logic [6:0] rom_tap;
  logic [7:0] rom_word_bw2;
  logic [7:0] rom_word_bw1;
  int reference_i [2][128];
  int reference_q [2][128];
  logic search_bandwidth;

  xcorr_reference_rom u_rom_bw2 (.bandwidth(1'b0), .tap(rom_tap), .word(rom_word_bw2));
  xcorr_reference_rom u_rom_bw1 (.bandwidth(1'b1), .tap(rom_tap), .word(rom_word_bw1));

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", message);
    end
  endtask

  // stored sample of a stream, all 32 bits random
  function automatic logic [31:0] sample(input int index, input int chain, input int seed);
    logic [31:0] value;
    value = 32'(index & 16'hffff) * 32'h9e3779b1 + 32'(chain) * 32'h7f4a7c15 + 32'(seed) * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    value = value * 32'h297a2d39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic int top10(input logic [15:0] component);
    logic signed [9:0] value;
    value = component[15:6];
    return int'(value);
  endfunction

  // direct correlation of one chain at one position
  function automatic void correlate(input int position, input int chain, input int seed, output int sum_i, output int sum_q);
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < 128; k++) begin
      logic [31:0] word;
      int y_i;
      int y_q;
      word = sample(position + k, chain, seed);
      y_i = top10(word[31:16]);
      y_q = top10(word[15:0]);
      sum_i += y_i * reference_i[search_bandwidth][k] + y_q * reference_q[search_bandwidth][k];
      sum_q += y_q * reference_i[search_bandwidth][k] - y_i * reference_q[search_bandwidth][k];
    end
  endfunction

  // collected results
  int got_count [int];
  int got_i [int];
  int got_q [int];
  int confirm_count;
  int confirm_i [2];
  int confirm_q [2];
  bit search_ended;
  bit confirm_ended;
  bit order_error;
  int result_total;
  bit collecting;

  always @(posedge clk) begin
    if (result_valid && collecting) begin
      int key;
      key = int'(result_offset) * 2 + int'(result_chain);
      if (search_ended && !result_confirm) begin
        order_error = 1'b1;
      end
      if (result_confirm) begin
        confirm_i[result_chain] = int'(result_i);
        confirm_q[result_chain] = int'(result_q);
        confirm_count++;
      end else begin
        if (got_count.exists(key) && (got_i[key] != int'(result_i) || got_q[key] != int'(result_q))) begin
          order_error = 1'b1;
          $display("FAIL: duplicate offset %0d chain %0d differs", result_offset, result_chain);
        end
        got_count[key] = got_count.exists(key) ? got_count[key] + 1 : 1;
        got_i[key] = int'(result_i);
        got_q[key] = int'(result_q);
        result_total++;
      end
    end
    if (search_end) begin
      search_ended = 1'b1;
    end
    if (confirm_end) begin
      confirm_ended = 1'b1;
    end
  end

  // Figures of each catch-up pass from its results: the cycles from its first result to its last, and the count.
  // A pass is published when it closes at the collector with a result seen before that edge, at the closing edge
  // or the one after it, and the registers change at no other edge. The figures are checked at the edge after
  // each close and at every change.
  localparam int PASS_CATCHUP = 0;
  int edge_number = 0;
  bit pass_open = 1'b0;
  int pass_first = 0;
  int pass_last = 0;
  int pass_count = 0;
  int closed_cycles = 0;
  int closed_results = 0;
  int previous_cycles = 0;
  int previous_results = 0;
  int close_edge = -10;
  int closes = 0;
  int closes_checked = 0;
  logic [15:0] seen_cycles = '0;
  logic [15:0] seen_results = '0;

  always @(posedge clk) begin
    edge_number++;

    // compare the published figures, as the previous edge left them, after each close and at every change
    if (rst_n && edge_number == close_edge + 1) begin
      check((int'(catchup_cycles) == closed_cycles && int'(catchup_results) == closed_results)
            || (int'(catchup_cycles) == previous_cycles && int'(catchup_results) == previous_results),
            $sformatf("catch-up figures %0d, %0d at the closing edge, neither the pass's %0d, %0d nor the last %0d, %0d",
                      catchup_cycles, catchup_results, closed_cycles, closed_results, previous_cycles,
                      previous_results));
    end else if (rst_n && (edge_number == close_edge + 2 || catchup_cycles != seen_cycles
                           || catchup_results != seen_results)) begin
      check(int'(catchup_cycles) == closed_cycles && int'(catchup_results) == closed_results,
            $sformatf("catch-up figures %0d, %0d after edge %0d, expected %0d, %0d from the pass closed at edge %0d",
                      catchup_cycles, catchup_results, edge_number - 1, closed_cycles, closed_results, close_edge));
      if (edge_number == close_edge + 2) begin
        closes_checked++;
      end
    end
    seen_cycles = catchup_cycles;
    seen_results = catchup_results;

    // follow the pass at the collector
    if (!rst_n || !xcorr_start) begin
      pass_open = 1'b0;
    end else begin
      bit catchup_result;
      bit was_open;
      catchup_result = result_valid && (int'(dut.collect_kind) == PASS_CATCHUP);
      was_open = pass_open;
      if (catchup_result) begin
        if (!pass_open) begin
          pass_first = edge_number;
          pass_count = 0;
        end
        pass_open = 1'b1;
        pass_last = edge_number;
        pass_count++;
      end
      if (dut.pass_closed && (int'(dut.collect_kind) == PASS_CATCHUP)) begin
        if (was_open) begin
          previous_cycles = closed_cycles;
          previous_results = closed_results;
          closed_cycles = pass_last - pass_first;
          closed_results = pass_count;
          close_edge = edge_number;
          closes++;
        end
        pass_open = 1'b0;
      end
    end
  end

  // Stop the clock after the edge that closes a chosen catch-up pass: the stop_close-th published pass of the
  // search, or with stop_close 0 the first after one that has been published and whose figures differ from it
  int stop_close = -1;
  int search_closes = 0;
  bit stop_next = 1'b0;
  bit stopped = 1'b0;

  always @(negedge free_clk) begin
    if (stop_next) begin
      clock_on = 1'b0;
      stop_next = 1'b0;
      stopped = 1'b1;
    end else if (stop_close >= 0 && clock_on && dut.pass_closed && int'(dut.collect_kind) == PASS_CATCHUP
                 && pass_open) begin
      int cycles;
      int count;
      cycles = (result_valid ? edge_number + 1 : pass_last) - pass_first;
      count = pass_count + (result_valid ? 1 : 0);
      search_closes++;
      if ((stop_close > 0 && search_closes == stop_close)
          || (stop_close == 0 && search_closes > 1 && (cycles != closed_cycles || count != closed_results))) begin
        stop_next = 1'b1;
        stop_close = -1;
      end
    end
  end

  // Deliver samples in real time: the write pointer moves on one sample every spacing cycles.
  bit pointer_running;
  int pointer_limit;
  int spacing_count;

  always @(posedge clk) begin
    if (pointer_running && (int'(stored_index) != pointer_limit)) begin
      if (spacing_count == (bandwidth ? 40 : 20) - 1) begin
        spacing_count = 0;
        stored_index <= stored_index + 1'b1;
      end else begin
        spacing_count++;
      end
    end
  end

  task automatic load_history(input int first, input int seed);
    for (int index = first; index < first + 512; index++) begin
      if (bandwidth) begin
        u_c0_bw1.load(index & 511, sample(index, 0, seed));
        u_c1_bw1.load(index & 511, sample(index, 1, seed));
      end else begin
        u_c0_bw2.load(index & 511, sample(index, 0, seed));
        u_c1_bw2.load(index & 511, sample(index, 1, seed));
      end
    end
  endtask

  // One search: first position, positions, samples stored at the start, and the peak to confirm at. A
  // restart raises the start one cycle after the previous search's start fell, and a next bandwidth is
  // set with the falling start, as the state machine does between the two searches of a packet.
  task automatic run_search(input int first, input int count, input int backlog, input int peak, input int seed,
                            input bit expect_confirm, input bit restart = 1'b0, input int next_bandwidth = -1);
    int cycles;
    int missing;
    int wrong;
    int expected_i;
    int expected_q;

    search_bandwidth = bandwidth;
    $display("search: lanes %0d, %0d MHz, first %0d, positions %0d, backlog %0d%s", LANES, bandwidth ? 1 : 2,
             first & 16'hffff, count, backlog, restart ? ", restarted" : "");
    got_count.delete();
    got_i.delete();
    got_q.delete();
    confirm_count = 0;
    search_ended = 1'b0;
    confirm_ended = 1'b0;
    order_error = 1'b0;
    result_total = 0;
    collecting = 1'b1;
    load_history(first - 1, seed);

    search_start = 16'(first);
    search_length = 10'(count);
    stored_index = 16'(first + backlog);
    pointer_limit = (first + count + 127 + 40) & 16'hffff;
    spacing_count = 0;
    pointer_running = 1'b1;
    if (!restart) begin
      @(posedge clk);
    end
    xcorr_start <= 1'b1;

    // wait for the end of the search
    cycles = 0;
    while (!search_ended && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    check(search_ended, "search ends");

    // answer with the peak for the confirmation
    if (!search_bandwidth) begin
      repeat (3) @(posedge clk);
      peak_offset <= 9'(peak);
      peak_valid <= 1'b1;
      cycles = 0;
      while (!confirm_ended && cycles < 10000) begin
        @(posedge clk);
        cycles++;
      end
      check(confirm_ended, "confirmation ends");
    end
    repeat (20) @(posedge clk);
    xcorr_start <= 1'b0;
    if (next_bandwidth >= 0) begin
      bandwidth <= 1'(next_bandwidth);
    end
    peak_valid <= 1'b0;
    pointer_running = 1'b0;
    collecting = 1'b0;
    @(posedge clk);
    #1;

    // every position once or more, each right
    missing = 0;
    wrong = 0;
    for (int offset = 0; offset < count; offset++) begin
      for (int chain = 0; chain < 2; chain++) begin
        int key;
        key = offset * 2 + chain;
        correlate(first + offset, chain, seed, expected_i, expected_q);
        if (!got_count.exists(key)) begin
          missing++;
          if (missing < 5) $display("  missing offset %0d chain %0d", offset, chain);
        end else if (got_i[key] != expected_i || got_q[key] != expected_q) begin
          wrong++;
          if (wrong < 5) $display("  offset %0d chain %0d: got %0d %0d, expected %0d %0d", offset, chain,
                                  got_i[key], got_q[key], expected_i, expected_q);
        end
      end
    end
    check(missing == 0, $sformatf("all positions delivered (%0d missing)", missing));
    check(wrong == 0, $sformatf("correlations match the direct sum (%0d wrong)", wrong));
    check(got_count.num() == 2 * count, $sformatf("no position outside the search (%0d keys)", got_count.num()));
    check(!order_error, "results in order, duplicates equal");

    // confirmation correlation at the peak less 128
    if (!search_bandwidth) begin
      if (expect_confirm) begin
        correlate(first + peak - 128, 0, seed, expected_i, expected_q);
        check(confirm_count == 2 && confirm_i[0] == expected_i && confirm_q[0] == expected_q,
              "confirmation chain 0 matches");
        correlate(first + peak - 128, 1, seed, expected_i, expected_q);
        check(confirm_count == 2 && confirm_i[1] == expected_i && confirm_q[1] == expected_q,
              "confirmation chain 1 matches");
      end else begin
        check(confirm_count == 0, "confirmation skipped when its samples may be overwritten");
      end
    end
    $display("  %0d results, catch-up counters: %0d cycles, %0d results", result_total, catchup_cycles,
             catchup_results);
  endtask

  // Start a search as run_search does, stop the clock after a chosen catch-up pass closes, check the figures
  // through the stop, and restart with the start low for one edge, as the next packet's entry into XCORR does
  task automatic run_stopped_search(input int first, input int count, input int backlog, input int seed,
                                    input int close, input bit expect_new);
    int cycles;
    bit differs;
    $display("search stopped after catch-up pass %0s: lanes %0d, %0d MHz, first %0d, positions %0d, backlog %0d",
             close > 0 ? $sformatf("%0d", close) : "with new figures", LANES, bandwidth ? 1 : 2, first & 16'hffff,
             count, backlog);
    search_bandwidth = bandwidth;
    collecting = 1'b0;
    load_history(first - 1, seed);
    search_start = 16'(first);
    search_length = 10'(count);
    stored_index = 16'(first + backlog);
    pointer_limit = (first + count + 127 + 40) & 16'hffff;
    spacing_count = 0;
    pointer_running = 1'b1;
    search_ended = 1'b0;
    search_closes = 0;
    stopped = 1'b0;
    stop_close = close;
    @(posedge clk);
    xcorr_start <= 1'b1;

    cycles = 0;
    while (!stopped && !search_ended && cycles < 200000) begin
      @(negedge free_clk);
      cycles++;
    end
    check(stopped, $sformatf("the clock stops after a catch-up pass closes (%0d passes closed)", search_closes));
    if (!stopped) begin
      stop_close = -1;
      return;
    end

    // published at the closing edge, before the clock stops
    @(negedge free_clk);
    differs = (closed_cycles != previous_cycles) || (closed_results != previous_results);
    $display("  pass %0d closed at edge %0d: %0d cycles, %0d results; the pass before: %0d cycles, %0d results",
             search_closes, close_edge, closed_cycles, closed_results, previous_cycles, previous_results);
    $display("  registers with the clock stopped: %0d cycles, %0d results", catchup_cycles, catchup_results);
    check(edge_number == close_edge, $sformatf("the clock stops after the closing edge %0d, at edge %0d", close_edge,
                                               edge_number));
    check(!expect_new || differs, "the stopped pass's figures differ from the last publication");
    check(int'(catchup_cycles) == closed_cycles && int'(catchup_results) == closed_results,
          $sformatf("stopped after the closing edge: figures %0d, %0d, expected %0d, %0d", catchup_cycles,
                    catchup_results, closed_cycles, closed_results));

    // abort the search while stopped, as the deadline does
    xcorr_start = 1'b0;
    pointer_running = 1'b0;
    repeat (500) @(negedge free_clk);
    check(int'(catchup_cycles) == closed_cycles && int'(catchup_results) == closed_results,
          $sformatf("500 cycles into the stop: figures %0d, %0d, expected %0d, %0d", catchup_cycles, catchup_results,
                    closed_cycles, closed_results));

    // restart with the start low, then leave the next search to raise it
    clock_on = 1'b1;
    @(posedge clk);
    #1;
    check(int'(catchup_cycles) == closed_cycles && int'(catchup_results) == closed_results,
          $sformatf("after the restart edge: figures %0d, %0d, expected %0d, %0d", catchup_cycles, catchup_results,
                    closed_cycles, closed_results));
  endtask

  initial begin
    // read the reference taps
    for (int k = 0; k < 128; k++) begin
      rom_tap = 7'(k);
      #1;
      reference_i[0][k] = int'($signed(rom_word_bw2[7:4]));
      reference_q[0][k] = int'($signed(rom_word_bw2[3:0]));
      reference_i[1][k] = int'($signed(rom_word_bw1[7:4]));
      reference_q[1][k] = int'($signed(rom_word_bw1[3:0]));
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // catch-up and live passes, wrapping the sample index
    run_search(65536 - 100, 320, 300, 250, 1, 1'b1);
    check(catchup_results > 0, "a catch-up pass completed");
    if (catchup_results > 1) begin
      $display("FIGURE lanes %0d corr_cycles %0.3f corr_lane_cycles %0.2f", LANES,
               real'(catchup_cycles) / real'(catchup_results - 1),
               real'(catchup_cycles) * LANES / real'(catchup_results - 1));
      check(catchup_cycles * LANES <= 129 * (catchup_results - 1), "catch-up throughput at most 129 lane-cycles");
    end

    // live passes only, short search, peak too old to confirm
    run_search(3000, 320, 20, 0, 2, 1'b0);

    // abort a search mid-pass, then search again
    $display("abort mid-pass");
    load_history(5000 - 1, 3);
    search_start = 16'd5000;
    search_length = 10'd300;
    stored_index = 16'd5300;
    pointer_limit = 5000 + 300 + 167;
    pointer_running = 1'b1;
    xcorr_start <= 1'b1;
    repeat (700) @(posedge clk);
    xcorr_start <= 1'b0;
    pointer_running = 1'b0;
    @(posedge clk);
    run_search(7000, 320, 260, 300, 4, 1'b1, 1'b0, 1 - BANDWIDTH);

    // the other subband's search one cycle after the start fell, as in a packet searched in both bandwidths
    $display("second search on the other subband");
    run_search(9000, 200, 150, 150, 5, 1'b1, 1'b1, BANDWIDTH);
    check(bandwidth == BANDWIDTH[0], "back on the first subband");
    run_search(11000, 100, 60, 130, 6, 1'b1, 1'b1);

    // clock stopped after the first catch-up pass of a search, then the next search from the restart
    run_stopped_search(13000, 320, 300, 7, 1, 1'b1);
    run_search(15000, 320, 280, 300, 8, 1'b1, 1'b1);

    // clock stopped after a later pass whose figures differ from the pass before
    run_stopped_search(17000, 320, 250, 9, 0, 1'b1);
    run_search(19000, 320, 300, 300, 10, 1'b1, 1'b1);

    // clock stopped after the third catch-up pass
    run_stopped_search(21000, 200, 200, 11, 3, 1'b0);
    run_search(23000, 200, 150, 180, 12, 1'b1, 1'b1);

    $display("catch-up figures checked after %0d of %0d published passes", closes_checked, closes);
    check(closes_checked >= 10, $sformatf("figures checked after %0d closed passes", closes_checked));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "xcorr_array_tb failed");
    end
    $finish;
  end

endmodule
