// Correlator lane unit test
module xcorr_lane_tb;

  localparam int ACC_WIDTH = styrax_pkg::XCORR_ACC_WIDTH;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic sample_valid = 1'b0;
  logic signed [9:0] sample_i = '0;
  logic signed [9:0] sample_q = '0;
  logic signed [3:0] coef_i = '0;
  logic signed [3:0] coef_q = '0;
  logic coef_first = 1'b0;
  logic coef_last = 1'b0;
  logic result_valid;
  logic signed [ACC_WIDTH-1:0] result_i;
  logic signed [ACC_WIDTH-1:0] result_q;

  xcorr_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .coef_i(coef_i),
    .coef_q(coef_q),
    .coef_first(coef_first),
    .coef_last(coef_last),
    .result_valid(result_valid),
    .result_i(result_i),
    .result_q(result_q)
  );

  int passed = 0;
  int failed = 0;

  // expected sums, chain 0 and chain 1 of each window
  int expected_i [$];
  int expected_q [$];

  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      if (expected_i.size() == 0) begin
        failed++;
        $display("FAIL: unexpected result %0d %0d", result_i, result_q);
      end else begin
        int want_i;
        int want_q;
        want_i = expected_i.pop_front();
        want_q = expected_q.pop_front();
        if (int'(result_i) == want_i && int'(result_q) == want_q) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL: got %0d %0d, expected %0d %0d", result_i, result_q, want_i, want_q);
        end
      end
    end
  end

  // Drive one pair: chain 0 then chain 1 on consecutive cycles under one coefficient.
  task automatic drive_pair(input int y0_i, input int y0_q, input int y1_i, input int y1_q, input int c_i,
                            input int c_q, input bit first, input bit last);
    sample_valid <= 1'b1;
    sample_i <= 10'(y0_i);
    sample_q <= 10'(y0_q);
    coef_i <= 4'(c_i);
    coef_q <= 4'(c_q);
    coef_first <= first;
    coef_last <= last;
    @(posedge clk);
    sample_i <= 10'(y1_i);
    sample_q <= 10'(y1_q);
    @(posedge clk);
  endtask

  // One window of 128 pairs on consecutive cycles, optionally with extreme values, optionally followed by
  // idle cycles.
  task automatic window(input bit extreme, input bit gaps);
    int sum_i [2];
    int sum_q [2];
    sum_i = '{0, 0};
    sum_q = '{0, 0};
    for (int k = 0; k < 128; k++) begin
      int y_i [2];
      int y_q [2];
      int c_i;
      int c_q;
      for (int chain = 0; chain < 2; chain++) begin
        y_i[chain] = extreme ? -512 : $urandom_range(1023) - 512;
        y_q[chain] = extreme ? -512 : $urandom_range(1023) - 512;
      end
      c_i = extreme ? -8 : $urandom_range(15) - 8;
      c_q = extreme ? -8 : $urandom_range(15) - 8;
      for (int chain = 0; chain < 2; chain++) begin
        sum_i[chain] += y_i[chain] * c_i + y_q[chain] * c_q;
        sum_q[chain] += y_q[chain] * c_i - y_i[chain] * c_q;
      end
      drive_pair(y_i[0], y_q[0], y_i[1], y_q[1], c_i, c_q, k == 0, k == 127);
    end
    for (int chain = 0; chain < 2; chain++) begin
      expected_i.push_back(sum_i[chain]);
      expected_q.push_back(sum_q[chain]);
    end
    if (gaps) begin
      sample_valid <= 1'b0;
      coef_first <= 1'b0;
      coef_last <= 1'b0;
      repeat (3) @(posedge clk);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // taps before the first window must not count
    $display("lane: samples before the first window");
    for (int k = 0; k < 7; k++) begin
      drive_pair(100, -200, 300, 50, 7, -3, 1'b0, 1'b0);
    end

    $display("lane: back-to-back windows, random samples and taps");
    for (int w = 0; w < 6; w++) begin
      window(1'b0, 1'b0);
    end
    $display("lane: windows with idle cycles between them");
    window(1'b0, 1'b1);
    window(1'b0, 1'b1);
    $display("lane: extreme values");
    window(1'b1, 1'b0);
    sample_valid <= 1'b0;
    coef_first <= 1'b0;
    coef_last <= 1'b0;
    repeat (10) @(posedge clk);

    if (expected_i.size() != 0) begin
      failed++;
      $display("FAIL: %0d results missing", expected_i.size());
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "xcorr_lane_tb failed");
    end
    $finish;
  end

endmodule
