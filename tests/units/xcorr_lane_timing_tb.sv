// Correlator lane result timing test
module xcorr_lane_timing_tb;

  localparam int ACC_WIDTH = styrax_pkg::XCORR_ACC_WIDTH;

  // edges from the last sample of a chain to the edge that sees its result
  localparam int RESULT_EDGES = 2;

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
  int edge_count = 0;

  // expected results by the edge that must see them
  int expected_i [int];
  int expected_q [int];

  // Check every edge: a result exactly where one is due, and nothing elsewhere.
  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      if (expected_i.exists(edge_count)) begin
        if (!result_valid) begin
          failed++;
          $display("FAIL: edge %0d: result missing, expected %0d %0d", edge_count, expected_i[edge_count],
                   expected_q[edge_count]);
        end else if (int'(result_i) != expected_i[edge_count] || int'(result_q) != expected_q[edge_count]) begin
          failed++;
          $display("FAIL: edge %0d: got %0d %0d, expected %0d %0d", edge_count, result_i, result_q,
                   expected_i[edge_count], expected_q[edge_count]);
        end else begin
          passed++;
        end
        expected_i.delete(edge_count);
        expected_q.delete(edge_count);
      end else if (result_valid) begin
        failed++;
        $display("FAIL: edge %0d: unexpected result %0d %0d", edge_count, result_i, result_q);
      end
    end
  end

  // Drive one cycle just after an edge, so the next edge, edge_count + 1, samples it.
  task automatic drive(input bit valid, input int y_i, input int y_q, input int c_i, input int c_q, input bit first,
                       input bit last);
    sample_valid = valid;
    sample_i = 10'(y_i);
    sample_q = 10'(y_q);
    coef_i = 4'(c_i);
    coef_q = 4'(c_q);
    coef_first = first;
    coef_last = last;
    @(posedge clk);
    #1;
  endtask

  function automatic int random_sample(input bit extreme);
    return extreme ? -512 : int'($urandom_range(1023)) - 512;
  endfunction

  function automatic int random_coef(input bit extreme);
    return extreme ? -8 : int'($urandom_range(15)) - 8;
  endfunction

  // One window of some pairs, chain 0 then chain 1 under one coefficient, with its two results due
  // RESULT_EDGES after the last sample of each chain.
  task automatic window(input int pairs, input bit extreme);
    int sum_i [2];
    int sum_q [2];
    sum_i = '{0, 0};
    sum_q = '{0, 0};
    for (int k = 0; k < pairs; k++) begin
      int c_i;
      int c_q;
      c_i = random_coef(extreme);
      c_q = random_coef(extreme);
      for (int chain = 0; chain < 2; chain++) begin
        int y_i;
        int y_q;
        y_i = random_sample(extreme);
        y_q = random_sample(extreme);
        sum_i[chain] += y_i * c_i + y_q * c_q;
        sum_q[chain] += y_q * c_i - y_i * c_q;
        if (k == pairs - 1) begin
          expected_i[edge_count + 1 + RESULT_EDGES] = sum_i[chain];
          expected_q[edge_count + 1 + RESULT_EDGES] = sum_q[chain];
        end
        drive(1'b1, y_i, y_q, c_i, c_q, k == 0, k == pairs - 1);
      end
    end
  endtask

  // Idle cycles with random data on the inputs, valid or not, that no window may count.
  task automatic idle(input int cycles, input bit valid);
    for (int k = 0; k < cycles; k++) begin
      drive(valid, random_sample(1'b0), random_sample(1'b0), random_coef(1'b0), random_coef(1'b0), 1'b0, 1'b0);
    end
  endtask

  initial begin
    #1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    #1;
    @(posedge clk);
    #1;

    $display("lane timing: samples before the first window");
    idle(9, 1'b1);

    $display("lane timing: full windows back to back");
    for (int w = 0; w < 3; w++) begin
      window(128, 1'b0);
    end

    $display("lane timing: short windows, one pair up, back to back");
    for (int pairs = 1; pairs <= 6; pairs++) begin
      window(pairs, 1'b0);
    end

    $display("lane timing: windows after idle gaps of odd and even length");
    for (int w = 0; w < 40; w++) begin
      idle($urandom_range(7), $urandom_range(1));
      window(1 + $urandom_range(19), 1'b0);
    end

    $display("lane timing: extreme values");
    window(128, 1'b1);
    idle(8, 1'b0);

    if (expected_i.size() != 0) begin
      failed++;
      $display("FAIL: %0d results missing", expected_i.size());
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "xcorr_lane_timing_tb failed");
    end
    $finish;
  end

endmodule
