// CFO autocorrelator unit testbench
module cfo_autocorr_tb #(
  parameter int READ_LATENCY = 2
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic stall_enable = 1'b0;
  int phase_bw2 = 3;
  int phase_bw1 = 17;

  logic cfo_start = 1'b0;
  logic [15:0] reference_index_bw2 = '0;
  logic [15:0] reference_index_bw1 = '0;
  logic strong_bw2 = 1'b1;
  logic [2:0] loop_periods = '0;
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
  logic correct_read_req = 1'b0;
  logic [1:0] correct_read_stream = '0;
  logic [8:0] correct_read_addr = '0;
  logic bandwidth_valid;
  logic dual;
  logic estimate_valid;
  logic [31:0] estimate_i;
  logic [31:0] estimate_q;
  logic hist_write_ready;

  stream_source source (.*);

  history_model #(.READ_LATENCY(READ_LATENCY)) history (
    .clk,
    .rst_n,
    .stall_enable,
    .write_valid_bw2,
    .write_valid_bw1,
    .write_index_bw2,
    .write_index_bw1,
    .write_data_c0_bw2,
    .write_data_c1_bw2,
    .write_data_c0_bw1,
    .write_data_c1_bw1,
    .stored_index_bw2,
    .stored_index_bw1,
    .hist_read_req,
    .hist_read_stream,
    .hist_read_addr,
    .hist_read_ready,
    .hist_read_valid,
    .hist_read_data,
    .hist_write_req(1'b0),
    .hist_write_stream(2'd0),
    .hist_write_addr(9'd0),
    .hist_write_data(32'd0),
    .hist_write_ready
  );

  cfo_autocorr dut (.*);

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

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

  // Direct sum over one window of both chains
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
        longint a_i;
        longint a_q;
        longint b_i;
        longint b_q;
        index = 16'(first + 16'(n));
        a_i = longint'(source.value_i(2 * subband + chain, index));
        a_q = longint'(source.value_q(2 * subband + chain, index));
        b_i = longint'(source.value_i(2 * subband + chain, 16'(index - 16'(period))));
        b_q = longint'(source.value_q(2 * subband + chain, 16'(index - 16'(period))));
        sum_i += a_i * b_i + a_q * b_q;
        sum_q += a_q * b_i - a_i * b_q;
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

  // Requests only while the unit runs or the correction asks
  always @(posedge clk) begin
    if (rst_n && !cfo_start && !correct_read_req) begin
      check(!hist_read_req, "read request while stopped");
    end
    if (rst_n && !cfo_start) begin
      check(!bandwidth_valid && !estimate_valid, "result while stopped");
    end
  end

  // Constant samples with 16 mag(L1) = 5 mag(L2) exactly, or just below
  task automatic set_decision_edge(input bit equal);
    int from_bw2;
    int from_bw1;
    from_bw2 = source.position(capture_index_bw2) + 1;
    from_bw1 = source.position(capture_index_bw1) + 1;
    for (int p = from_bw2; p < from_bw2 + 400; p++) begin
      source.words[0][p] = {12'sd20, 4'd0, 12'sd0, 4'd0};
      source.words[1][p] = {12'sd0, 4'd0, 12'sd0, 4'd0};
    end
    // |x0|^2 + |x1|^2 is 250 at the edge, 249 below it
    for (int p = from_bw1; p < from_bw1 + 200; p++) begin
      source.words[2][p] = equal ? {12'sd15, 4'd0, 12'sd5, 4'd0} : {12'sd15, 4'd0, 12'sd4, 4'd0};
      source.words[3][p] = equal ? {12'sd0, 4'd0, 12'sd0, 4'd0} : {12'sd2, 4'd0, 12'sd2, 4'd0};
    end
  endtask

  // L2 and L1 {Re, Im} of the signed packets. A negative min whose magnitude is even (5 in L1, 6 in L2) takes
  // the carry of floor(min / 2), and the ones' complements tie, with the sign deciding the order, in 7 (L2) and 8 (L1).
  int signed_sums [5:8][4] = '{
    '{-3200, -1601, -500, -1000},
    '{-1602, -3212, -1003, -503},
    '{2664, -2665, -833, 832},
    '{-3211, -1610, -837, 836}
  };

  // Unit lagged samples on chain 0 and zero on chain 1, so that L is the sum of the window's chain 0 values
  task automatic set_unit_lag();
    int from_bw2;
    int from_bw1;
    from_bw2 = source.position(capture_index_bw2) + 1;
    from_bw1 = source.position(capture_index_bw1) + 1;
    for (int p = from_bw2; p < from_bw2 + 400; p++) begin
      source.words[0][p] = {12'sd1, 4'd0, 12'sd0, 4'd0};
      source.words[1][p] = {12'sd0, 4'd0, 12'sd0, 4'd0};
    end
    for (int p = from_bw1; p < from_bw1 + 200; p++) begin
      source.words[2][p] = {12'sd1, 4'd0, 12'sd0, 4'd0};
      source.words[3][p] = {12'sd0, 4'd0, 12'sd0, 4'd0};
    end
  endtask

  // Window samples of one subband after reference m whose chain 0 values add up to L
  task automatic set_window(input int subband, input logic [15:0] reference, input int sum_i, input int sum_q);
    int period;
    int first;
    period = subband == 0 ? 32 : 16;
    first = source.position(reference) + 1;
    for (int k = 0; k < period; k++) begin
      int value_i;
      int value_q;
      value_i = sum_i / period + (k == 0 ? sum_i % period : 0);
      value_q = sum_q / period + (k == 0 ? sum_q % period : 0);
      source.words[2 * subband][first + k] = {12'(value_i), 4'd0, 12'(value_q), 4'd0};
    end
  endtask

  // One packet: detection reference now, windows after it
  task automatic run_packet(input int kind, input int periods, input bit abort_early, input bit strong_pass = 1'b1);
    logic [15:0] reference_bw2;
    logic [15:0] reference_bw1;
    logic [63:0] expected;
    logic expected_dual;
    int received;
    int timeout;
    // the coming samples carry the packet, and its window starts after a full lag
    source.fill(0, source.position(capture_index_bw2) + 1, source.position(capture_index_bw2) + 400,
                kind == 0, 0.0007, 1000);
    source.fill(1, source.position(capture_index_bw1) + 1, source.position(capture_index_bw1) + 200,
                kind == 1, 0.0014, 1000);
    if (kind == 3 || kind == 4) begin
      set_decision_edge(kind == 3);
    end
    if (kind >= 5) begin
      set_unit_lag();
    end
    repeat (40 * 40) @(posedge clk);
    reference_bw2 = capture_index_bw2;
    reference_bw1 = capture_index_bw1;

    // negative components at the decision edge (5, 8) and one step below it (6, 7)
    if (kind >= 5) begin
      set_window(0, reference_bw2, signed_sums[kind][0], signed_sums[kind][1]);
      set_window(1, reference_bw1, signed_sums[kind][2], signed_sums[kind][3]);
    end

    expected_dual = 64'(magnitude(window_sum(1, 16'(reference_bw1 + 16'd1)))) * 16 >=
                    64'(magnitude(window_sum(0, 16'(reference_bw2 + 16'd1)))) * 5 || !strong_pass;
    $display("packet kind %0d, %0d loop periods, strong test %0d, references %h %h, expected %s",
             kind, periods, strong_pass, reference_bw2, reference_bw1, expected_dual ? "both bandwidths" : "2 MHz");
    if (kind == 3) begin
      check(magnitude(window_sum(1, 16'(reference_bw1 + 16'd1))) * 16 ==
            magnitude(window_sum(0, 16'(reference_bw2 + 16'd1))) * 5, "decision edge reached");
    end
    if (kind == 4) begin
      check(magnitude(window_sum(1, 16'(reference_bw1 + 16'd1))) * 16 + 256 ==
            magnitude(window_sum(0, 16'(reference_bw2 + 16'd1))) * 5, "one step below the decision edge");
    end
    if (kind >= 5) begin
      check(window_sum(0, 16'(reference_bw2 + 16'd1)) == {32'(signed_sums[kind][0]), 32'(signed_sums[kind][1])} &&
            window_sum(1, 16'(reference_bw1 + 16'd1)) == {32'(signed_sums[kind][2]), 32'(signed_sums[kind][3])},
            "window sums as set");
      check(magnitude(window_sum(1, 16'(reference_bw1 + 16'd1))) * 16 + ((kind == 6 || kind == 7) ? 1 : 0) ==
            magnitude(window_sum(0, 16'(reference_bw2 + 16'd1))) * 5, "signed sums at or one below the edge");
    end
    if (kind == 0) begin
      check(expected_dual == !strong_pass, "a 2 MHz packet is decided 2 MHz when the strong test passed");
    end
    if (kind == 1) begin
      check(expected_dual, "a 1 MHz packet is searched in both bandwidths");
    end
    if (abort_early) begin
      $display("  abort in window 0");
    end

    // Raise cfo_start between edges, where the latch of a clock gate that opens on it can take it
    @(negedge clk);
    reference_index_bw2 <= reference_bw2;
    reference_index_bw1 <= reference_bw1;
    strong_bw2 <= strong_pass;
    loop_periods <= 3'(periods);
    cfo_start <= 1'b1;

    if (abort_early) begin
      repeat (300) @(posedge clk);
      cfo_start <= 1'b0;
      repeat (2) @(posedge clk);
      return;
    end

    received = 0;
    timeout = 0;
    while (received <= periods && timeout < 8000) begin
      @(posedge clk);
      timeout++;
      if (estimate_valid) begin
        logic [15:0] first;
        $display("- estimate %0d after %0d cycles", received, timeout);
        check(bandwidth_valid, "bandwidth valid with the first estimate");
        check(dual == expected_dual, $sformatf("dual %0d expected %0d", dual, expected_dual));
        if (dual) begin
          first = 16'(reference_bw1 + 16'd1 + 16'(16 * received));
          expected = window_sum(1, first);
        end else begin
          first = 16'(reference_bw2 + 16'd1 + 16'(32 * received));
          expected = window_sum(0, first);
        end
        check({estimate_i, estimate_q} == expected,
              $sformatf("period %0d L %h %h expected %h %h", received, estimate_i, estimate_q,
                        expected[63:32], expected[31:0]));
        received++;
      end
    end
    check(timeout < 8000, "estimates arrive");
    repeat (200) @(posedge clk);
    check(!estimate_valid && bandwidth_valid, "no further estimate, bandwidth held");
    cfo_start <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    check(!bandwidth_valid, "bandwidth valid falls with cfo_start");
    repeat (5) @(posedge clk);
  endtask

  // Correction reads pass straight through while the unit is stopped
  task automatic pass_through();
    for (int n = 0; n < 50; n++) begin
      correct_read_req <= 1'($urandom());
      correct_read_stream <= 2'($urandom());
      correct_read_addr <= 9'($urandom());
      @(negedge clk);
      check(hist_read_req == correct_read_req && (!correct_read_req ||
            (hist_read_stream == correct_read_stream && hist_read_addr == correct_read_addr)),
            "correction read passes through");
    end
    correct_read_req <= 1'b0;
    @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (100 * 20) @(posedge clk);

    run_packet(0, 2, 1'b0);
    run_packet(1, 2, 1'b0);
    run_packet(2, 0, 1'b0);
    $display("stalls on port 0");
    stall_enable <= 1'b1;
    run_packet(0, 7, 1'b0);
    run_packet(1, 7, 1'b0);
    run_packet(0, 1, 1'b1);
    run_packet(1, 3, 1'b0);
    $display("decision at the edge");
    run_packet(3, 1, 1'b0);
    run_packet(4, 1, 1'b0);
    $display("strong test failed at m2");
    run_packet(0, 2, 1'b0, 1'b0);
    run_packet(4, 1, 1'b0, 1'b0);
    $display("signed sums at the decision edge");
    run_packet(5, 1, 1'b0);
    run_packet(6, 1, 1'b0);
    run_packet(7, 1, 1'b0);
    run_packet(8, 1, 1'b0);
    run_packet(6, 1, 1'b0, 1'b0);
    pass_through();
    $display("reads %0d", history.reads_seen);
    $display("read latency %0d cycles", READ_LATENCY);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cfo_autocorr_tb failed");
    end
    $finish;
  end

endmodule
