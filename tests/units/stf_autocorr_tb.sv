// Sliding autocorrelator unit test
`timescale 1ns / 1ps

module stf_autocorr_tb;

  localparam int UNITS = 2;
  localparam int PERIODS [UNITS] = '{32, 16};
  localparam int SPACING [UNITS] = '{20, 40};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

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

  stf_autocorr #(.PERIOD(32)) dut_period32 (
    .clk(clk),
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
    .clk(clk),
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

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, name);
    end
  endtask

  // Samples since the last reset, and the edge at which each was taken
  int sample_i [UNITS][$];
  int sample_q [UNITS][$];
  int sample_edge [UNITS][$];
  int results [UNITS];

  function automatic int value(input int unit, input int index, input bit imaginary);
    if (index < 0) begin
      return 0;
    end
    return imaginary ? sample_q[unit][index] : sample_i[unit][index];
  endfunction

  // Sum q[k] conj(q[k - lag]) over the last W samples
  task automatic direct_sum(input int unit, input int lag, output int sum_i, output int sum_q);
    int newest;
    sum_i = 0;
    sum_q = 0;
    newest = sample_i[unit].size() - 1;
    for (int k = newest - PERIODS[unit] + 1; k <= newest; k++) begin
      sum_i += value(unit, k, 0) * value(unit, k - lag, 0) + value(unit, k, 1) * value(unit, k - lag, 1);
      sum_q += value(unit, k, 1) * value(unit, k - lag, 0) - value(unit, k, 0) * value(unit, k - lag, 1);
    end
  endtask

  // Compare each result with the direct sums and its edge with edge 3
  always @(negedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (rst_n && corr_valid[unit]) begin
        int p_i;
        int p_q;
        int h_i;
        int h_q;
        int r;
        int unused;
        direct_sum(unit, PERIODS[unit], p_i, p_q);
        direct_sum(unit, PERIODS[unit] / 2, h_i, h_q);
        direct_sum(unit, 0, r, unused);
        check(int'(signed'(corr_p_i[unit])) == p_i && int'(signed'(corr_p_q[unit])) == p_q,
          $sformatf("W=%0d sample %0d: P (%0d, %0d), expected (%0d, %0d)", PERIODS[unit], sample_i[unit].size() - 1,
          signed'(corr_p_i[unit]), signed'(corr_p_q[unit]), p_i, p_q));
        check(int'(signed'(corr_h_i[unit])) == h_i && int'(signed'(corr_h_q[unit])) == h_q,
          $sformatf("W=%0d sample %0d: H (%0d, %0d), expected (%0d, %0d)", PERIODS[unit], sample_i[unit].size() - 1,
          signed'(corr_h_i[unit]), signed'(corr_h_q[unit]), h_i, h_q));
        check(int'(corr_r[unit]) == r, $sformatf("W=%0d sample %0d: R %0d, expected %0d", PERIODS[unit],
          sample_i[unit].size() - 1, corr_r[unit], r));
        check(edge_count == sample_edge[unit][$] + 1, $sformatf("W=%0d: result one edge after the products edge",
          PERIODS[unit]));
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

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      sample_i[unit].delete();
      sample_q[unit].delete();
      sample_edge[unit].delete();
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    quant_i = '{default: '0};
    quant_q = '{default: '0};
    results = '{default: 0};
    apply_reset();

    $display("stf_autocorr_tb: random samples");
    run_samples(200, 0);

    $display("stf_autocorr_tb: periodic samples after a reset in mid-stream");
    apply_reset();
    run_samples(120, 1);
    check(corr_p_i[0] == 15'(corr_r[0]) && corr_p_q[0] == '0, "W=32 periodic input: P equals R");
    check(corr_p_i[1] == 15'(corr_r[1]) && corr_p_q[1] == '0, "W=16 periodic input: P equals R");

    $display("stf_autocorr_tb: largest magnitudes");
    apply_reset();
    run_samples(80, 2);
    check(signed'(corr_p_i[0]) == 4096 && int'(corr_r[0]) == 4096, "W=32 constant -8-8j: P and R reach 4096");
    run_samples(80, 3);

    $display("stf_autocorr_tb: reset with the buffer full of nonzero samples");
    apply_reset();
    run_samples(70, 0);

    check(results[0] > 400 && results[1] > 250, $sformatf("results checked: %0d and %0d", results[0], results[1]));
    $display("stf_autocorr_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "stf_autocorr_tb failed");
    end
    $finish;
  end

endmodule
