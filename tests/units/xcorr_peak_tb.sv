// Peak search unit test
module xcorr_peak_tb;

  localparam int ACC_WIDTH = styrax_pkg::XCORR_ACC_WIDTH;
  localparam int METRIC_WIDTH = styrax_pkg::XCORR_METRIC_WIDTH;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic xcorr_start = 1'b0;
  logic bandwidth = 1'b0;
  logic [15:0] search_start = '0;
  logic [15:0] xcorr_threshold = '0;
  logic [METRIC_WIDTH-1:0] rival_metric = '0;
  logic result_valid = 1'b0;
  logic result_chain = 1'b0;
  logic signed [ACC_WIDTH-1:0] result_i = '0;
  logic signed [ACC_WIDTH-1:0] result_q = '0;
  logic signed [9:0] result_offset = '0;
  logic result_confirm = 1'b0;
  logic search_end = 1'b0;
  logic confirm_end = 1'b0;
  logic peak_valid;
  logic [8:0] peak_offset;
  logic xcorr_done;
  logic xcorr_found;
  logic xcorr_beats_rival;
  logic [15:0] timing_index;
  logic [METRIC_WIDTH-1:0] peak_metric;

  xcorr_peak dut (
    .clk(clk),
    .rst_n(rst_n),
    .xcorr_start(xcorr_start),
    .bandwidth(bandwidth),
    .search_start(search_start),
    .xcorr_threshold(xcorr_threshold),
    .rival_metric(rival_metric),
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
    .xcorr_done(xcorr_done),
    .xcorr_found(xcorr_found),
    .xcorr_beats_rival(xcorr_beats_rival),
    .timing_index(timing_index),
    .peak_metric(peak_metric)
  );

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

  // mag(z) = max(|Re|, |Im|) + (min(|Re|, |Im|) >> 1)
  function automatic longint magnitude(input longint re, input longint im);
    longint a;
    longint b;
    a = re < 0 ? -re : re;
    b = im < 0 ? -im : im;
    return (a >= b) ? a + (b >> 1) : b + (a >> 1);
  endfunction

  longint c0_i [384];
  longint c0_q [384];
  longint c1_i [384];
  longint c1_q [384];

  task automatic send(input int offset, input bit confirm, input longint i0, input longint q0, input longint i1,
                      input longint q1);
    result_valid <= 1'b1;
    result_confirm <= confirm;
    result_offset <= 10'(offset);
    result_chain <= 1'b0;
    result_i <= ACC_WIDTH'(i0);
    result_q <= ACC_WIDTH'(q0);
    @(posedge clk);
    result_chain <= 1'b1;
    result_i <= ACC_WIDTH'(i1);
    result_q <= ACC_WIDTH'(q1);
    @(posedge clk);
    result_valid <= 1'b0;
    repeat ($urandom_range(2)) @(posedge clk);
  endtask

  // One search over count positions in a shuffled order, with a given number of tied maxima, against a
  // rival metric one below, equal to or one above its peak. A restart raises the start one cycle after
  // the previous search's start fell.
  task automatic search(input bit bw1, input int count, input int ties, input int confirm_mode, input int threshold,
                        input int rival_mode, input bit restart);
    int order [384];
    longint best;
    int best_offset;
    longint confirm_metric;
    int expected_index;
    bit expected_found;
    longint limit;

    bw1 = bw1;
    bandwidth = bw1;
    search_start = 16'($urandom);
    xcorr_threshold = 16'(threshold);
    limit = (1 << 21) - 1;
    for (int p = 0; p < count; p++) begin
      c0_i[p] = $urandom_range(200000) - 100000;
      c0_q[p] = $urandom_range(200000) - 100000;
      c1_i[p] = $urandom_range(200000) - 100000;
      c1_q[p] = $urandom_range(200000) - 100000;
      order[p] = p;
    end

    // tied largest metrics at several offsets, extreme components included
    for (int t = 0; t < ties; t++) begin
      int p;
      p = $urandom_range(count - 1);
      c0_i[p] = -(1 << 21);
      c0_q[p] = limit;
      c1_i[p] = limit;
      c1_q[p] = -(1 << 21);
    end

    best = -1;
    best_offset = 0;
    for (int p = 0; p < count; p++) begin
      longint metric;
      metric = magnitude(c0_i[p], c0_q[p]) + magnitude(c1_i[p], c1_q[p]);
      if (metric > best) begin
        best = metric;
        best_offset = p;
      end
    end

    // shuffle the delivery order
    for (int p = count - 1; p > 0; p--) begin
      int other;
      int swap;
      other = $urandom_range(p);
      swap = order[p];
      order[p] = order[other];
      order[other] = swap;
    end

    rival_metric = METRIC_WIDTH'(best + longint'(rival_mode) - 1);
    if (!restart) begin
      @(posedge clk);
    end
    xcorr_start <= 1'b1;
    repeat (2) @(posedge clk);
    for (int n = 0; n < count; n++) begin
      int p;
      p = order[n];
      send(p, 1'b0, c0_i[p], c0_q[p], c1_i[p], c1_q[p]);
    end
    repeat (2) @(posedge clk);
    search_end <= 1'b1;
    @(posedge clk);
    search_end <= 1'b0;
    while (!peak_valid) @(posedge clk);
    check(peak_offset == 9'(best_offset), $sformatf("peak offset %0d, expected %0d", peak_offset, best_offset));

    // confirmation: 0 below the level, 1 at the level, 2 above, 3 skipped
    confirm_metric = 0;
    if (!bw1) begin
      longint level;
      level = best - (best >> 2);
      if (confirm_mode != 3) begin
        longint target;
        target = (confirm_mode == 0) ? level - 1 : (confirm_mode == 1) ? level : level + 5;
        // spread the metric over both chains within the 22-bit range
        confirm_metric = target;
        if (target <= limit) begin
          send(best_offset - 128, 1'b1, target, 0, 0, 0);
        end else if (target - limit <= limit) begin
          send(best_offset - 128, 1'b1, limit, 0, target - limit, 0);
        end else begin
          send(best_offset - 128, 1'b1, limit, 0, limit, 2 * (target - 2 * limit));
        end
      end
      repeat (3) @(posedge clk);
      confirm_end <= 1'b1;
      @(posedge clk);
      confirm_end <= 1'b0;
    end
    while (!xcorr_done) @(posedge clk);

    expected_index = int'(search_start) + best_offset;
    if (!bw1 && confirm_mode != 3 && confirm_metric >= best - (best >> 2)) begin
      expected_index -= 128;
    end
    expected_found = best >= longint'(threshold) * 128;
    check(timing_index == 16'(expected_index), $sformatf("timing index %0d, expected %0d", timing_index,
          16'(expected_index)));
    check(peak_metric == METRIC_WIDTH'(best), $sformatf("peak metric %0d, expected %0d", peak_metric, best));
    check(xcorr_found == expected_found, $sformatf("found %0d, expected %0d", xcorr_found, expected_found));
    check(xcorr_beats_rival == (rival_mode == 0), $sformatf("beats rival %0d, rival %0d against peak %0d",
          xcorr_beats_rival, rival_metric, best));
    repeat (3) @(posedge clk);
    check(xcorr_done && peak_valid, "result held while xcorr_start is high");
    xcorr_start <= 1'b0;
    @(posedge clk);
    #1;
    check(!xcorr_done && !peak_valid && !xcorr_found && !xcorr_beats_rival,
          "result cleared at the first edge with xcorr_start low");
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int run = 0; run < 12; run++) begin
      bit bw1;
      int count;
      int ties;
      int mode;
      int threshold;
      bw1 = (run % 3) == 2;
      count = (run % 4 == 0) ? 384 : 1 + $urandom_range(200);
      ties = run % 3;
      mode = run % 4;
      threshold = (run % 2) ? 16'hffff : 16'd64;
      $display("peak: run %0d, %0d MHz, %0d positions, %0d forced ties, confirmation case %0d, rival case %0d%s",
               run, bw1 ? 1 : 2, count, ties, mode, (run / 2) % 3, (run % 2) ? ", restart" : "");
      search(bw1, count, ties, mode, threshold, (run / 2) % 3, (run % 2) == 1);
    end

    // threshold exactly at the metric
    $display("peak: threshold equal to the metric");
    for (int p = 0; p < 4; p++) begin
      c0_i[p] = 0;
    end
    xcorr_threshold = 16'd10;
    bandwidth = 1'b1;
    search_start = 16'd100;
    xcorr_start <= 1'b1;
    repeat (2) @(posedge clk);
    send(3, 1'b0, 1280, 0, 0, 0);
    send(5, 1'b0, 1279, 0, 0, 0);
    search_end <= 1'b1;
    @(posedge clk);
    search_end <= 1'b0;
    while (!xcorr_done) @(posedge clk);
    check(xcorr_found && timing_index == 16'd103 && peak_metric == 23'd1280, "metric equal to 128 x threshold is found");
    xcorr_start <= 1'b0;
    repeat (2) @(posedge clk);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "xcorr_peak_tb failed");
    end
    $finish;
  end

endmodule
