// CFO loop and correction unit testbench, with the autocorrelator and rotator
module cfo_loop_tb #(
  parameter int READ_LATENCY = 2
);

  import cordic_model::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic stall_enable = 1'b0;
  int phase_bw2 = 7;
  int phase_bw1 = 31;

  logic cfo_start = 1'b0;
  logic correct_start = 1'b0;
  logic [15:0] reference_index_bw2 = '0;
  logic [15:0] reference_index_bw1 = '0;
  logic strong_bw2 = 1'b1;
  logic [2:0] loop_periods = '0;
  logic [15:0] search_start_bw2;
  logic [15:0] search_start_bw1;
  logic [15:0] capture_index_bw2;
  logic [15:0] capture_index_bw1;
  logic [15:0] stored_index_bw2;
  logic [15:0] stored_index_bw1;
  logic write_valid_bw2;
  logic write_valid_bw1;
  logic [15:0] write_index_bw2;
  logic [15:0] write_index_bw1;
  logic [31:0] write_data_c0_bw2;
  logic [31:0] write_data_c1_bw2;
  logic [31:0] write_data_c0_bw1;
  logic [31:0] write_data_c1_bw1;
  logic hist_read_req;
  logic [1:0] hist_read_stream;
  logic [8:0] hist_read_addr;
  logic hist_read_ready;
  logic hist_read_valid;
  logic [31:0] hist_read_data;
  logic hist_write_req;
  logic [1:0] hist_write_stream;
  logic [8:0] hist_write_addr;
  logic [31:0] hist_write_data;
  logic hist_write_ready;
  logic correct_read_req;
  logic [1:0] correct_read_stream;
  logic [8:0] correct_read_addr;
  logic bandwidth_valid;
  logic dual;
  logic estimate_valid;
  logic [31:0] estimate_i;
  logic [31:0] estimate_q;
  logic cfo_done;
  logic [15:0] cfo_word;
  logic correct_done;
  logic rotator_flush;
  logic rotator_in_valid;
  logic rotator_in_rotate;
  logic rotator_in_normalize;
  logic rotator_in_scale;
  logic [31:0] rotator_in_x;
  logic [31:0] rotator_in_y;
  logic [15:0] rotator_in_angle;
  logic rotator_out_valid;
  logic [23:0] rotator_out_x;
  logic [23:0] rotator_out_y;
  logic [15:0] rotator_out_angle;
  logic rotator_sample_valid;
  logic [15:0] rotator_sample_i;
  logic [15:0] rotator_sample_q;
  logic [15:0] search_offset_bw2 = 16'd16;
  logic [15:0] search_offset_bw1 = 16'd16;

  stream_source source (.*);

  history_model #(.READ_LATENCY(READ_LATENCY)) history (.*);

  cfo_autocorr u_cfo_autocorr (.*);

  rotator u_rotator (
    .clk,
    .rst_n,
    .flush(rotator_flush),
    .in_valid(rotator_in_valid),
    .in_rotate(rotator_in_rotate),
    .in_normalize(rotator_in_normalize),
    .in_scale(rotator_in_scale),
    .in_x(rotator_in_x),
    .in_y(rotator_in_y),
    .in_angle(rotator_in_angle),
    .out_valid(rotator_out_valid),
    .out_x(rotator_out_x),
    .out_y(rotator_out_y),
    .out_angle(rotator_out_angle),
    .sample_valid(rotator_sample_valid),
    .sample_i(rotator_sample_i),
    .sample_q(rotator_sample_q)
  );

  cfo_loop u_cfo_loop (.*);

  always #5 clk = !clk;

  // p_lo of each subband, held by the state machine from detection
  assign search_start_bw2 = reference_index_bw2 + search_offset_bw2;
  assign search_start_bw1 = reference_index_bw1 + search_offset_bw1;

  int passed = 0;
  int failed = 0;
  int worst_latency = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // State machine stand-in: CORRECT from edge E, then back to search
  longint takeover_edge = 0;
  logic [15:0] taken_word = '0;
  longint stored_edge = 0;
  logic [15:0] last_needed = '0;
  logic [1:0] last_subband = '0;
  bit correction_over = 1'b0;

  always @(posedge clk) begin
    if (cfo_start && cfo_done) begin
      cfo_start <= 1'b0;
      correct_start <= 1'b1;
      takeover_edge = source.cycle + 1;
      taken_word = cfo_word;
    end
    if (correct_start && correct_done) begin
      correct_start <= 1'b0;
      correction_over = 1'b1;
    end
  end

  // edge at which the last sample of the last period is stored
  always @(posedge clk) begin
    logic [15:0] stored;
    stored = last_subband == 2'd1 ? stored_index_bw1 : stored_index_bw2;
    if (last_subband != 2'd3 && stored == 16'(last_needed + 16'd1) && stored_edge == 0) begin
      stored_edge = source.cycle;
    end
  end

  // Rotator entry and demand
  // The rotator loses an operation that reaches its loop entry while an earlier one takes it for a second pass.
  logic [19:0] recent_operations = '0;
  int most_operations = 0;
  int entry_collisions = 0;
  real worst_rate = 0.0;

  always @(posedge clk) begin
    if (rst_n) begin
      recent_operations = {recent_operations[18:0], rotator_in_valid && !rotator_flush};
      if ($countones(recent_operations) > most_operations) begin
        most_operations = $countones(recent_operations);
      end
      if (u_rotator.start_valid && u_rotator.recirculate) begin
        entry_collisions++;
        check(1'b0, "operation lost at the rotator's loop entry");
      end
    end
  end

  // Nothing on port 0 while both starts are low
  always @(posedge clk) begin
    if (rst_n && !cfo_start && !correct_start) begin
      check(!hist_read_req && !hist_write_req, "port 0 request while stopped");
      check(!cfo_done && !correct_done && !bandwidth_valid, "result while stopped");
    end
  end

  // Reference model of the whole estimate
  function automatic logic [63:0] window_sum(input int subband, input logic [15:0] first);
    longint sum_i;
    longint sum_q;
    int period;
    period = subband == 0 ? 32 : 16;
    sum_i = 0;
    sum_q = 0;
    for (int n = 0; n < period; n++) begin
      for (int chain = 0; chain < 2; chain++) begin
        logic [15:0] index;
        index = 16'(first + 16'(n));
        sum_i += longint'(source.value_i(2 * subband + chain, index)) *
                 longint'(source.value_i(2 * subband + chain, 16'(index - 16'(period)))) +
                 longint'(source.value_q(2 * subband + chain, index)) *
                 longint'(source.value_q(2 * subband + chain, 16'(index - 16'(period))));
        sum_q += longint'(source.value_q(2 * subband + chain, index)) *
                 longint'(source.value_i(2 * subband + chain, 16'(index - 16'(period)))) -
                 longint'(source.value_i(2 * subband + chain, index)) *
                 longint'(source.value_q(2 * subband + chain, 16'(index - 16'(period))));
      end
    end
    return {32'(sum_i), 32'(sum_q)};
  endfunction

  function automatic longint magnitude(input logic [63:0] value);
    longint re;
    longint im;
    re = longint'(signed'(value[63:32]));
    im = longint'(signed'(value[31:0]));
    re = re < 0 ? -re : re;
    im = im < 0 ? -im : im;
    return re > im ? re + (im >> 1) : im + (re >> 1);
  endfunction

  function automatic logic signed [19:0] model_frequency(input int subband, input logic [15:0] reference,
                                                         input int periods);
    logic [47:0] normalized;
    logic [47:0] turned;
    logic signed [19:0] coarse;
    logic signed [19:0] integral;
    logic signed [19:0] frequency;
    logic signed [15:0] error;
    int period;
    period = subband == 0 ? 32 : 16;
    normalized = normalize(window_sum(subband, 16'(reference + 16'd1))[63:32],
                           window_sum(subband, 16'(reference + 16'd1))[31:0]);
    coarse = 20'(signed'(vector(normalized[47:24], normalized[23:0])));
    integral = '0;
    frequency = coarse;
    for (int m = 1; m <= periods; m++) begin
      logic [63:0] sum;
      sum = window_sum(subband, 16'(reference + 16'd1 + 16'(m * period)));
      normalized = normalize(sum[63:32], sum[31:0]);
      turned = rotate(normalized[47:24], normalized[23:0], 16'(-frequency[15:0]));
      error = signed'(vector(turned[47:24], turned[23:0]));
      integral = integral + 20'(error >>> 2) + 20'(error >>> 3);
      frequency = coarse + integral + 20'(error >>> 4);
    end
    return frequency;
  endfunction

  // Turn the samples of loop period 1 of a subband, both chains, so that periods 1 and 2 measure errors of
  // opposite sign
  task automatic turn_period(input int subband, input logic [15:0] reference, input real degrees);
    int period;
    real angle;
    period = subband == 0 ? 32 : 16;
    angle = degrees * cordic_model::PI / 180.0;
    for (int n = period + 1; n <= 2 * period; n++) begin
      for (int chain = 0; chain < 2; chain++) begin
        int p;
        real re;
        real im;
        int turned_re;
        int turned_im;
        p = source.position(16'(reference + 16'(n)));
        re = real'(source.value_i(2 * subband + chain, 16'(reference + 16'(n))));
        im = real'(source.value_q(2 * subband + chain, 16'(reference + 16'(n))));
        turned_re = $rtoi($floor(re * $cos(angle) - im * $sin(angle) + 0.5));
        turned_im = $rtoi($floor(re * $sin(angle) + im * $cos(angle) + 0.5));
        turned_re = turned_re > 2047 ? 2047 : (turned_re < -2048 ? -2048 : turned_re);
        turned_im = turned_im > 2047 ? 2047 : (turned_im < -2048 ? -2048 : turned_im);
        source.words[2 * subband + chain][p] = {12'(turned_re), 4'd0, 12'(turned_im), 4'd0};
      end
    end
  endtask

  // w = saturate16((f + 16) >>> 5)
  function automatic logic [15:0] model_word(input logic signed [19:0] frequency);
    longint rounded;
    rounded = (longint'(frequency) + 16) >>> 5;
    rounded = rounded > 32767 ? 32767 : (rounded < -32768 ? -32768 : rounded);
    return 16'(rounded);
  endfunction

  // One packet through estimate and correction
  task automatic run_packet(input int kind, input int periods, input real offset, input int offset_samples,
                            input int abort_at, input bit rounding_tie = 1'b0, input int offset_samples_bw1 = 1 << 20,
                            input bit strong_pass = 1'b1, input real turn_degrees = 0.0);
    logic [15:0] reference_bw2;
    logic [15:0] reference_bw1;
    logic expected_dual;
    logic [15:0] expected_word;
    logic [15:0] reference;
    logic [15:0] takeover_index [2];
    logic [15:0] search_start [2];
    logic [15:0] step [2];
    int subband;
    int period;
    int timeout;
    int n1_position;
    int latency;

    logic signed [19:0] frequency;
    int trial;

    // the reference indices are known ahead, 80 2 MHz and 40 1 MHz samples on
    reference_bw2 = 16'(capture_index_bw2 + 16'd80);
    reference_bw1 = 16'(capture_index_bw1 + 16'd40);

    // find an offset whose estimate f ends in 16 when the rounding tie is wanted
    trial = 0;
    do begin
      source.fill(0, source.position(capture_index_bw2) + 1, source.position(capture_index_bw2) + 420,
                  kind == 0, offset, 1000);
      source.fill(1, source.position(capture_index_bw1) + 1, source.position(capture_index_bw1) + 210,
                  kind == 1, 2.0 * offset, 1000);
      if (turn_degrees != 0.0) begin
        turn_period(kind == 1 ? 1 : 0, kind == 1 ? reference_bw1 : reference_bw2, turn_degrees);
      end
      frequency = model_frequency(kind == 1 ? 1 : 0, kind == 1 ? reference_bw1 : reference_bw2, periods);
      offset = offset + 0.00001;
      trial++;
    end while (rounding_tie && frequency[4:0] != 5'd16 && trial < 1000);
    if (rounding_tie) begin
      check(frequency[4:0] == 5'd16, "offset with a rounding tie found");
      $display("rounding tie: f = %0d", frequency);
    end

    // detection on the packet's subband, the other reference as it stands then
    if (kind == 1) begin
      while (capture_index_bw1 != reference_bw1) begin
        @(posedge clk);
      end
      reference_bw2 = capture_index_bw2;
    end else begin
      while (capture_index_bw2 != reference_bw2) begin
        @(posedge clk);
      end
      reference_bw1 = capture_index_bw1;
    end

    // both bandwidths unless 16 mag(L1) < 5 mag(L2), the CFO path then on the 1 MHz subband
    expected_dual = 64'(magnitude(window_sum(1, 16'(reference_bw1 + 16'd1)))) * 16 >=
                    64'(magnitude(window_sum(0, 16'(reference_bw2 + 16'd1)))) * 5 || !strong_pass;
    subband = expected_dual ? 1 : 0;
    period = expected_dual ? 16 : 32;
    reference = expected_dual ? reference_bw1 : reference_bw2;
    expected_word = model_word(model_frequency(subband, reference, periods));
    if (offset_samples_bw1 == 1 << 20) begin
      offset_samples_bw1 = offset_samples;
    end
    $display("packet kind %0d, %0d periods, offset %f (word near %0d), SEARCH_OFFSET %0d/%0d: %s, word %0d",
             kind, periods, offset, int'(offset * 65536.0), offset_samples, offset_samples_bw1,
             expected_dual ? "both bandwidths" : "2 MHz", signed'(expected_word));
    if (kind == 0) begin
      check(expected_dual == !strong_pass, "a 2 MHz packet is decided 2 MHz when the strong test passed");
    end
    if (kind == 1) begin
      check(expected_dual, "a 1 MHz packet is searched in both bandwidths");
    end
    if (abort_at == 1) begin
      $display("  abort in CFO");
    end
    if (abort_at == 2) begin
      $display("  abort in CORRECT");
    end

    last_needed = 16'(reference + 16'((periods + 1) * period));
    last_subband = 2'(subband);
    stored_edge = 0;
    takeover_edge = 0;
    correction_over = 1'b0;
    // Raise cfo_start between edges, where the latch of a clock gate that opens on it can take it
    @(negedge clk);
    strong_bw2 <= strong_pass;
    search_offset_bw2 <= 16'(offset_samples);
    search_offset_bw1 <= 16'(offset_samples_bw1);
    reference_index_bw2 <= reference_bw2;
    reference_index_bw1 <= reference_bw1;
    loop_periods <= 3'(periods);
    cfo_start <= 1'b1;

    if (abort_at == 1) begin
      repeat (500) @(posedge clk);
      cfo_start <= 1'b0;
      repeat (50) @(posedge clk);
      last_subband = 2'd3;
      return;
    end

    timeout = 0;
    while (takeover_edge == 0 && timeout < 10000) begin
      @(posedge clk);
      timeout++;
    end
    check(takeover_edge != 0, "cfo_done arrives");
    check(taken_word == expected_word, $sformatf("word %h expected %h", taken_word, expected_word));
    check(dual == expected_dual, "band decision");
    if (turn_degrees != 0.0) begin
      $display("  loop period 1 turned by %0.1f degrees", turn_degrees);
    end
    if (kind < 2 && (kind == 1) == expected_dual && offset_samples > -1000 && turn_degrees == 0.0) begin
      check((signed'(taken_word) - offset * 65536.0) < 3.0 && (signed'(taken_word) - offset * 65536.0) > -3.0,
            $sformatf("word %0d against offset %f", signed'(taken_word), offset * 65536.0));
    end
    latency = int'(takeover_edge - stored_edge);
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    check(stored_edge != 0 && latency <= 64, $sformatf("edge E %0d cycles after the last sample is stored", latency));

    if (abort_at == 2) begin
      repeat (60) @(posedge clk);
      correct_start <= 1'b0;
      repeat (50) @(posedge clk);
      last_subband = 2'd3;

      // take the partly corrected history of both subbands as the new reference
      for (int band = 0; band < 2; band++) begin
        for (int chain = 0; chain < 2; chain++) begin
          int newest;
          newest = source.position(band == 0 ? stored_index_bw2 : stored_index_bw1) - 1;
          for (int p = newest < 511 ? 0 : newest - 511; p <= newest; p++) begin
            source.words[2 * band + chain][p] = history.memory[2 * band + chain][9'(source.FIRST_INDEX + 16'(p))];
          end
        end
      end
      return;
    end

    timeout = 0;
    while (!correction_over && timeout < 10000) begin
      @(posedge clk);
      timeout++;
    end
    check(correction_over, "correct_done arrives");
    @(posedge clk);
    last_subband = 2'd3;

    // n1 of each subband is its first sample captured at E + 8 or later
    for (int band = 0; band < 2; band++) begin
      n1_position = 0;
      while (n1_position < (band == 0 ? source.count_bw2 : source.count_bw1) &&
             source.capture_cycle[band][n1_position] <= takeover_edge + 7) begin
        n1_position++;
      end
      takeover_index[band] = 16'(source.FIRST_INDEX + 16'(n1_position));
    end
    step[0] = taken_word;
    step[1] = 16'(taken_word << 1);
    search_start[0] = search_start_bw2;
    search_start[1] = search_start_bw1;
    $display("  E + %0d cycles after the last sample stored, n1 %h %h, correction of %0d and %0d samples done %0d cycles after E",
             latency, takeover_index[0], takeover_index[1], signed'(16'(takeover_index[0] - search_start[0])),
             expected_dual ? signed'(16'(takeover_index[1] - search_start[1])) : 0, timeout + 1);

    // Without port stalls a correction keeps to the schedule's bound: the take-over, then 40 cycles for each
    // subband and 3 for each sample of each chain
    begin
      int spans [2];
      int subbands;
      int bound;
      subbands = 0;
      bound = 8;
      for (int band = 0; band < 2; band++) begin
        spans[band] = signed'(16'(takeover_index[band] - search_start[band]));
        if ((band == 0 || expected_dual) && spans[band] > 0) begin
          subbands++;
          bound += 40 + 6 * spans[band];
        end else begin
          spans[band] = 0;
        end
      end
      if (spans[0] + spans[1] > 0) begin
        if (real'(timeout + 1) / real'(2 * (spans[0] + spans[1])) > worst_rate && !stall_enable) begin
          worst_rate = real'(timeout + 1) / real'(2 * (spans[0] + spans[1]));
        end
        if (!stall_enable) begin
          check(timeout + 1 <= bound, $sformatf("correction in %0d cycles, bound %0d", timeout + 1, bound));
        end
      end
    end

    // Every address of both chains of both subbands: corrected below n1 from p_lo where the subband is
    // corrected (2 MHz always, 1 MHz for a dual packet), as delivered elsewhere
    for (int band = 0; band < 2; band++) begin
      for (int chain = 0; chain < 2; chain++) begin
        int stream;
        int newest;
        stream = 2 * band + chain;
        newest = source.position(band == 0 ? stored_index_bw2 : stored_index_bw1) - 1;
        for (int p = newest < 511 ? 0 : newest - 511; p <= newest; p++) begin
          logic [15:0] index;
          logic [31:0] expected;
          index = 16'(source.FIRST_INDEX + 16'(p));
          expected = source.words[stream][p];
          if ((band == 0 || expected_dual) && signed'(16'(index - search_start[band])) >= 0 &&
              signed'(16'(takeover_index[band] - index)) > 0) begin
            expected = rotate_stored(expected, 16'(16'(takeover_index[band] - index) * step[band]));
          end
          check(history.memory[stream][index[8:0]] == expected,
                $sformatf("stream %0d sample %h: %h expected %h", stream, index, history.memory[stream][index[8:0]],
                          expected));
          source.words[stream][p] = expected;
        end
      end
    end
    repeat (5) @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (100 * 20) @(posedge clk);

    run_packet(0, 2, 0.0031, 16, 0);
    run_packet(1, 2, -0.0047, 16, 0);
    run_packet(0, 0, 0.0102, -60, 0);
    run_packet(1, 0, -0.0120, -20, 0);
    run_packet(0, 7, 0.0005, -100, 0);
    run_packet(1, 7, 0.0083, -200, 0);
    $display("stalls on port 0");
    stall_enable <= 1'b1;
    run_packet(0, 3, -0.0093, -300, 0);
    run_packet(1, 5, 0.0061, -180, 0);
    run_packet(0, 2, 0.0020, 200, 0);
    run_packet(0, 1, 0.0020, 16, 1);
    run_packet(1, 2, 0.0040, -100, 2);
    run_packet(2, 2, 0.0, 16, 0);
    run_packet(0, 2, 0.0072, -150, 0);
    run_packet(0, 0, -0.0041, 16, 0, 1'b1);
    run_packet(1, 3, 0.0052, 16, 0, 1'b1);
    $display("dual packets with one subband's correction skipped");
    run_packet(1, 2, 0.0033, 60, 0);
    run_packet(1, 2, -0.0029, 400, 0, 1'b0, -40);
    $display("loop period 1 turned by 20 degrees, so that the loop's gains decide the word");
    run_packet(0, 2, 0.0046, 16, 0, 1'b0, 1 << 20, 1'b1, 20.0);
    run_packet(1, 3, -0.0038, 16, 0, 1'b0, 1 << 20, 1'b1, 20.0);
    $display("2 MHz packet that failed the strong test, corrected in both subbands");
    run_packet(0, 2, 0.0044, 16, 0, 1'b0, 1 << 20, 1'b0);

    $display("worst latency from the last sample stored to edge E: %0d cycles", worst_latency);
    $display("read latency %0d cycles", READ_LATENCY);
    $display("rotator: at most %0d operations in any 20 cycles, %0d lost at the loop entry", most_operations,
             entry_collisions);
    $display("correction without port stalls: at most %0.2f cycles for each sample of each chain", worst_rate);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cfo_loop_tb failed");
    end
    $finish;
  end

endmodule
