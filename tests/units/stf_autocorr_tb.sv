// Sliding autocorrelator unit test
`timescale 1ns / 1ps

module stf_autocorr_tb;

  localparam int UNITS = 2;
  localparam int PERIODS [UNITS] = '{32, 16};
  localparam int SPACING [UNITS] = '{20, 40};

  // The units run on a gated copy of clk, which a run can stop between two samples as the search region's gate
  // does in IDLE. The gate changes only while clk is low.
  logic clk = 1'b0;
  logic clock_on = 1'b1;
  logic unit_clk;
  logic rst_n = 1'b0;

  assign unit_clk = clk & clock_on;

  logic [UNITS-1:0] quant_valid = '0;
  logic [3:0] quant_i [UNITS];
  logic [3:0] quant_q [UNITS];
  logic [14:0] corr_p_i [UNITS];
  logic [14:0] corr_p_q [UNITS];
  logic [14:0] corr_h_i [UNITS];
  logic [14:0] corr_h_q [UNITS];
  logic [13:0] corr_r [UNITS];
  logic [UNITS-1:0] corr_valid;

  int passed = 0;
  int failed = 0;
  int edge_count = 0;
  int run_failed = 0;
  int shown = 0;

  stf_autocorr #(.PERIOD(32)) dut_period32 (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .quant_valid(quant_valid[0]),
    .quant_i(quant_i[0]),
    .quant_q(quant_q[0]),
    .corr_p_i(corr_p_i[0]),
    .corr_p_q(corr_p_q[0]),
    .corr_h_i(corr_h_i[0]),
    .corr_h_q(corr_h_q[0]),
    .corr_r(corr_r[0]),
    .corr_valid(corr_valid[0])
  );

  stf_autocorr #(.PERIOD(16)) dut_period16 (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .quant_valid(quant_valid[1]),
    .quant_i(quant_i[1]),
    .quant_q(quant_q[1]),
    .corr_p_i(corr_p_i[1]),
    .corr_p_q(corr_p_q[1]),
    .corr_h_i(corr_h_i[1]),
    .corr_h_q(corr_h_q[1]),
    .corr_r(corr_r[1]),
    .corr_valid(corr_valid[1])
  );

  always #6.25 clk = ~clk;

  // Count the units' edges
  always @(posedge unit_clk) begin
    edge_count <= edge_count + 1;
  end

  // Show the first few failures of a run only, since a wrong sum stays wrong
  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      run_failed++;
      shown++;
      if (shown <= 8) begin
        $display("FAIL %0t: %s", $time, name);
      end
    end
  endtask

  // Samples since the last reset, and the edge at which each was taken
  int sample_i [UNITS][$];
  int sample_q [UNITS][$];
  int sample_edge [UNITS][$];
  int results [UNITS];
  int reported [UNITS];

  function automatic int value(input int unit, input int index, input bit imaginary);
    if (index < 0) begin
      return 0;
    end
    return imaginary ? sample_q[unit][index] : sample_i[unit][index];
  endfunction

  // Sum q[k] conj(q[k - lag]) over the W samples up to newest
  task automatic direct_sum(input int unit, input int newest, input int lag, output int sum_i, output int sum_q);
    sum_i = 0;
    sum_q = 0;
    for (int k = newest - PERIODS[unit] + 1; k <= newest; k++) begin
      sum_i += value(unit, k, 0) * value(unit, k - lag, 0) + value(unit, k, 1) * value(unit, k - lag, 1);
      sum_q += value(unit, k, 1) * value(unit, k - lag, 0) - value(unit, k, 0) * value(unit, k - lag, 1);
    end
  endtask

  // Compare the sums of one sample with the direct sums
  task automatic check_sums(input int unit, input int newest, input string when);
    int p_i;
    int p_q;
    int h_i;
    int h_q;
    int r;
    int unused;
    direct_sum(unit, newest, PERIODS[unit], p_i, p_q);
    direct_sum(unit, newest, PERIODS[unit] / 2, h_i, h_q);
    direct_sum(unit, newest, 0, r, unused);
    check(int'(signed'(corr_p_i[unit])) == p_i && int'(signed'(corr_p_q[unit])) == p_q,
      $sformatf("W=%0d %s %0d: P (%0d, %0d), expected (%0d, %0d)", PERIODS[unit], when, newest,
      signed'(corr_p_i[unit]), signed'(corr_p_q[unit]), p_i, p_q));
    check(int'(signed'(corr_h_i[unit])) == h_i && int'(signed'(corr_h_q[unit])) == h_q,
      $sformatf("W=%0d %s %0d: H (%0d, %0d), expected (%0d, %0d)", PERIODS[unit], when, newest,
      signed'(corr_h_i[unit]), signed'(corr_h_q[unit]), h_i, h_q));
    check(int'(corr_r[unit]) == r, $sformatf("W=%0d %s %0d: R %0d, expected %0d", PERIODS[unit], when, newest,
      corr_r[unit], r));
  endtask

  // Compare the k-th result since the reset with the direct sums up to sample k, and its edge with edge 3
  // Results are matched to samples by count, because with samples one edge apart the next samples are already
  // queued when a result is checked.
  always @(negedge unit_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (rst_n && corr_valid[unit]) begin
        int newest;
        newest = reported[unit];
        if (newest >= sample_i[unit].size()) begin
          check(1'b0, $sformatf("W=%0d: result %0d without a sample", PERIODS[unit], newest));
        end else begin
          check_sums(unit, newest, "sample");
          check(edge_count == sample_edge[unit][newest] + 1, $sformatf("W=%0d sample %0d: result at edge %0d, %s %0d",
            PERIODS[unit], newest, edge_count, "one edge after the products edge", sample_edge[unit][newest]));
        end
        reported[unit]++;
        results[unit]++;
      end
    end
  end

  // Drive one sample per stream, each on its own spacing
  task automatic run_samples(input int count, input int mode);
    int pattern_i [UNITS][32];
    int pattern_q [UNITS][32];
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int k = 0; k < 32; k++) begin
        pattern_i[unit][k] = $urandom_range(15, 0) - 8;
        pattern_q[unit][k] = $urandom_range(15, 0) - 8;
      end
    end
    for (int cycle = 0; cycle < count * SPACING[1]; cycle++) begin
      @(negedge clk);
      for (int unit = 0; unit < UNITS; unit++) begin
        quant_valid[unit] = (cycle % SPACING[unit]) == 3;
        if (quant_valid[unit]) begin
          int next_i;
          int next_q;
          int position;
          position = sample_i[unit].size();
          case (mode)
            0: begin
              next_i = $urandom_range(15, 0) - 8;
              next_q = $urandom_range(15, 0) - 8;
            end
            1: begin
              next_i = pattern_i[unit][position % PERIODS[unit]];
              next_q = pattern_q[unit][position % PERIODS[unit]];
            end
            2: begin
              next_i = -8;
              next_q = -8;
            end
            default: begin
              next_i = (position % 2 == 0) ? -8 : 7;
              next_q = (position % 2 == 0) ? 7 : -8;
            end
          endcase
          quant_i[unit] = 4'(next_i);
          quant_q[unit] = 4'(next_q);
          sample_i[unit].push_back(next_i);
          sample_q[unit].push_back(next_q);
          sample_edge[unit].push_back(edge_count + 1);
        end
      end
    end
    @(negedge clk);
    quant_valid = '0;
    repeat (4) @(negedge clk);
  endtask

  // Stop the units' clock for a number of clk cycles
  task automatic stop_clock(input int cycles);
    clock_on = 1'b0;
    repeat (cycles) @(negedge clk);
    clock_on = 1'b1;
  endtask

  // Random noise samples at the normal spacing, but for pairs of samples that follow each other spacing edges
  // apart on the units' clock, with the clock stopped for a while between the two as the search region's clock
  // is in IDLE. Mixed spacing draws each pair's spacing from 1 to 4. Every stream ends with 2 W + 1 zero samples
  // after its last close pair, so that the sums must end at zero.
  task automatic run_close_pairs(input int spacing, input int pairs);
    int gap [UNITS][$];
    bit close [UNITS][$];
    int countdown [UNITS];
    int noise_left [UNITS];
    int stop_edge [$];
    int stops;
    int close_seen [5];
    stops = 0;
    close_seen = '{default: 0};

    // lay out the gaps of each stream
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int pair = 0; pair < pairs; pair++) begin
        repeat ($urandom_range(3, 1)) begin
          gap[unit].push_back(SPACING[unit]);
          close[unit].push_back(1'b0);
        end
        gap[unit].push_back(spacing > 0 ? spacing : $urandom_range(4, 1));
        close[unit].push_back(1'b1);
      end
      noise_left[unit] = gap[unit].size() + 1;
      repeat (2 * PERIODS[unit] + 1) begin
        gap[unit].push_back(SPACING[unit]);
        close[unit].push_back(1'b0);
      end
      countdown[unit] = 1 + 7 * unit;
    end

    // one pass of the loop for each edge of the units' clock
    while (countdown[0] > 0 || countdown[1] > 0) begin
      @(negedge clk);
      for (int unit = 0; unit < UNITS; unit++) begin
        quant_valid[unit] = 1'b0;
        if (countdown[unit] > 0) begin
          countdown[unit]--;
        end
        if (countdown[unit] == 0 && (gap[unit].size() > 0 || noise_left[unit] > 0)) begin
          int next_i;
          int next_q;
          next_i = 0;
          next_q = 0;
          if (noise_left[unit] > 0) begin
            next_i = $urandom_range(15, 0) - 8;
            next_q = $urandom_range(15, 0) - 8;
            noise_left[unit]--;
          end
          quant_valid[unit] = 1'b1;
          quant_i[unit] = 4'(next_i);
          quant_q[unit] = 4'(next_q);
          sample_i[unit].push_back(next_i);
          sample_q[unit].push_back(next_q);
          sample_edge[unit].push_back(edge_count + 1);

          // take the next gap, and for a close pair the edge after which the clock stops
          if (gap[unit].size() > 0) begin
            countdown[unit] = gap[unit].pop_front();
            if (close[unit].pop_front()) begin
              stop_edge.push_back(edge_count + 1 + $urandom_range(countdown[unit] - 1, 0));
              close_seen[countdown[unit]]++;
            end
          end
        end
      end

      // stop after the edge just passed, holding any strobe driven for the next one
      for (int index = stop_edge.size() - 1; index >= 0; index--) begin
        if (stop_edge[index] == edge_count) begin
          stop_edge.delete(index);
          stops++;
          stop_clock($urandom_range(60, 5));
        end
      end
    end
    @(negedge clk);
    quant_valid = '0;
    repeat (4) @(negedge clk);

    // sums over the last W samples, all zero
    for (int unit = 0; unit < UNITS; unit++) begin
      check_sums(unit, sample_i[unit].size() - 1, "end, last sample");
      check(corr_p_i[unit] == '0 && corr_p_q[unit] == '0 && corr_h_i[unit] == '0 && corr_h_q[unit] == '0
        && corr_r[unit] == '0, $sformatf("W=%0d end: sums zero after 2 W + 1 zero samples", PERIODS[unit]));
      $display("  W=%0d end sums: P (%0d, %0d), H (%0d, %0d), R %0d", PERIODS[unit], signed'(corr_p_i[unit]),
        signed'(corr_p_q[unit]), signed'(corr_h_i[unit]), signed'(corr_h_q[unit]), corr_r[unit]);
    end
    check(stops > 0 && stop_edge.size() == 0, $sformatf("%0d clock stops, %0d left", stops, stop_edge.size()));
    $display("  %0d clock stops; close pairs at spacing 1 to 4: %0d, %0d, %0d, %0d", stops, close_seen[1],
      close_seen[2], close_seen[3], close_seen[4]);
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      sample_i[unit].delete();
      sample_q[unit].delete();
      sample_edge[unit].delete();
    end
    reported = '{default: 0};
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Start counting the failures of a run
  task automatic start_run(input string name);
    $display("stf_autocorr_tb: %s", name);
    run_failed = 0;
    shown = 0;
  endtask

  // Close a run with one result for each sample and its own tally
  task automatic end_run(input string name);
    for (int unit = 0; unit < UNITS; unit++) begin
      check(reported[unit] == sample_i[unit].size(), $sformatf("W=%0d: %0d results for %0d samples", PERIODS[unit],
        reported[unit], sample_i[unit].size()));
    end
    if (shown > 8) begin
      $display("  %0d more failures not shown", shown - 8);
    end
    $display("  %s: %s, %0d checks failed", name, run_failed == 0 ? "pass" : "FAIL", run_failed);
  endtask

  initial begin
    quant_i = '{default: '0};
    quant_q = '{default: '0};
    results = '{default: 0};
    reported = '{default: 0};
    apply_reset();

    start_run("random samples");
    run_samples(200, 0);
    end_run("random samples");

    start_run("periodic samples after a reset in mid-stream");
    apply_reset();
    run_samples(120, 1);
    check(corr_p_i[0] == 15'(corr_r[0]) && corr_p_q[0] == '0, "W=32 periodic input: P equals R");
    check(corr_p_i[1] == 15'(corr_r[1]) && corr_p_q[1] == '0, "W=16 periodic input: P equals R");
    end_run("periodic samples");

    start_run("largest magnitudes");
    apply_reset();
    run_samples(80, 2);
    check(signed'(corr_p_i[0]) == 4096 && int'(corr_r[0]) == 4096, "W=32 constant -8-8j: P and R reach 4096");
    run_samples(80, 3);
    end_run("largest magnitudes");

    start_run("reset with the buffer full of nonzero samples");
    apply_reset();
    run_samples(70, 0);
    end_run("reset with the buffer full");

    // Samples 1 to 4 edges apart across a stop of the clock, each spacing from a reset
    for (int spacing = 1; spacing <= 4; spacing++) begin
      string name;
      name = $sformatf("close pairs %0d edges apart across a clock stop", spacing);
      start_run(name);
      apply_reset();
      run_close_pairs(spacing, 12);
      end_run(name);
    end

    start_run("close pairs 1 to 4 edges apart, mixed");
    apply_reset();
    run_close_pairs(0, 24);
    end_run("close pairs mixed");

    check(results[0] > 1000 && results[1] > 600, $sformatf("results checked: %0d and %0d", results[0], results[1]));
    $display("stf_autocorr_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "stf_autocorr_tb failed");
    end
    $finish;
  end

endmodule
