// Plateau detection unit test
`timescale 1ns / 1ps

module stf_detect_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic [14:0] corr_p_i [4];
  logic [14:0] corr_p_q [4];
  logic [14:0] corr_h_i [4];
  logic [14:0] corr_h_q [4];
  logic [13:0] corr_r [4];
  logic [3:0] corr_valid = '0;
  logic [15:0] capture_index_bw2 = 16'hffff;
  logic [15:0] capture_index_bw1 = 16'hffff;
  logic [3:0] full_shift = 4'd2;
  logic [3:0] half_shift = 4'd2;
  logic reject_enable = 1'b1;
  logic [9:0] plateau_bw2 = 10'd64;
  logic [9:0] plateau_bw1 = 10'd96;
  logic detect_bw2;
  logic detect_bw1;
  logic pass_valid_bw2;
  logic pass_bw2;
  logic pass_valid_bw1;
  logic pass_bw1;
  logic strong_bw2;
  logic [15:0] reference_index_bw2;
  logic [15:0] reference_index_bw1;

  int passed = 0;
  int failed = 0;

  stf_detect dut (.*);

  always #6.25 clk = ~clk;

  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, name);
    end
  endtask

  // One sample of a subband: chain sums and the edge-0 cycle
  typedef struct {
    int p_i;
    int p_q;
    int h_i;
    int h_q;
    int r;
  } sums_t;

  typedef struct {
    int cycle;
    logic pass;
    logic detect;
    logic strong_pass;
    longint square_p;
    longint square_r;
    logic [15:0] reference_bw2;
    logic [15:0] reference_bw1;
  } result_t;

  int cycle = 0;
  sums_t pending [2][$];
  int pending_cycle [2][$];
  result_t expected [2][$];
  int plateau_count [2];
  int detections [2];
  int edge_hits [2];
  int strong_seen [2];

  // Split a chain sum between the two chains
  function automatic int first_half(input int value);
    return value / 2;
  endfunction

  // Model the compare and the plateau count of one sample
  function automatic result_t model(input int subband, input sums_t sums);
    result_t result;
    longint square_p;
    longint square_h;
    longint square_r;
    logic full;
    logic tone;
    int length;
    square_p = longint'(sums.p_i) * sums.p_i + longint'(sums.p_q) * sums.p_q;
    square_h = longint'(sums.h_i) * sums.h_i + longint'(sums.h_q) * sums.h_q;
    square_r = longint'(sums.r) * sums.r;
    full = square_p > (square_r >> full_shift);
    tone = reject_enable && (square_h > (square_r >> half_shift));
    result.pass = full && !tone;

    // strong test: fixed shift of 1, no tone term
    result.strong_pass = square_p > (square_r >> 1);
    result.square_p = square_p;
    result.square_r = square_r;
    length = (subband == 0) ? int'(plateau_bw2) : int'(plateau_bw1);
    if (length == 0) begin
      length = 1;
    end
    if (result.pass) begin
      if (plateau_count[subband] < 1023) begin
        plateau_count[subband]++;
        result.detect = (plateau_count[subband] == length);
      end else begin
        result.detect = 1'b0;
      end
    end else begin
      plateau_count[subband] = 0;
      result.detect = 1'b0;
    end
    if (square_p == (square_r >> full_shift) || square_p == (square_r >> full_shift) + 1) begin
      edge_hits[0]++;
    end
    if (reject_enable && (square_h == (square_r >> half_shift) || square_h == (square_r >> half_shift) + 1)) begin
      edge_hits[1]++;
    end
    return result;
  endfunction

  // Start a sample of a subband at this cycle's edge 0
  task automatic start_sample(input int subband, input sums_t sums);
    pending[subband].push_back(sums);
    pending_cycle[subband].push_back(cycle);
  endtask

  // Advance one edge: check edge-6 results, then drive edge 0 and edge 3
  task automatic step(input logic [1:0] new_sample, input sums_t sums_bw2, input sums_t sums_bw1);
    logic [1:0] strobe;
    @(posedge clk);
    #1;
    cycle++;

    // Results of samples whose edge 0 was six edges ago
    for (int subband = 0; subband < 2; subband++) begin
      logic valid;
      logic pass;
      logic detect;
      valid = (subband == 0) ? pass_valid_bw2 : pass_valid_bw1;
      pass = (subband == 0) ? pass_bw2 : pass_bw1;
      detect = (subband == 0) ? detect_bw2 : detect_bw1;
      if (expected[subband].size() > 0 && expected[subband][0].cycle == cycle - 6) begin
        result_t result;
        result = expected[subband].pop_front();
        check(valid, $sformatf("subband %0d pass_valid at edge 6", subband));
        check(pass == result.pass, $sformatf("subband %0d pass %0d, expected %0d", subband, pass, result.pass));
        check(detect == result.detect, $sformatf("subband %0d detect %0d, expected %0d", subband, detect,
          result.detect));
        check(reference_index_bw2 == result.reference_bw2 && reference_index_bw1 == result.reference_bw1,
          $sformatf("subband %0d references %0d %0d, expected %0d %0d", subband, reference_index_bw2,
          reference_index_bw1, result.reference_bw2, result.reference_bw1));
        if (subband == 0) begin
          check(strong_bw2 == result.strong_pass, $sformatf("strong %0d, expected %0d (|Ps|^2 %0d, Rs^2 %0d)", strong_bw2,
                result.strong_pass, result.square_p, result.square_r));
          strong_seen[result.strong_pass]++;
        end
        if (detect) begin
          detections[subband]++;
        end
      end else begin
        check(!valid && !detect, $sformatf("subband %0d no result outside edge 6", subband));
      end
    end

    // Capture indices move at edge 0
    strobe = new_sample;
    if (strobe[0]) begin
      capture_index_bw2 = capture_index_bw2 + 1'b1;
      start_sample(0, sums_bw2);
    end
    if (strobe[1]) begin
      capture_index_bw1 = capture_index_bw1 + 1'b1;
      start_sample(1, sums_bw1);
    end
    for (int subband = 0; subband < 2; subband++) begin
      if (strobe[subband]) begin
        result_t result;
        result.cycle = cycle;
        result.reference_bw2 = capture_index_bw2;
        result.reference_bw1 = capture_index_bw1;
        expected[subband].push_back(result);
      end
    end

    // Autocorrelator results arrive at edge 3
    corr_valid = '0;
    for (int subband = 0; subband < 2; subband++) begin
      if (pending[subband].size() > 0 && pending_cycle[subband][0] == cycle - 3) begin
        sums_t sums;
        result_t result;
        int slot;
        sums = pending[subband].pop_front();
        void'(pending_cycle[subband].pop_front());
        corr_p_i[2*subband] = 15'(first_half(sums.p_i));
        corr_p_i[2*subband+1] = 15'(sums.p_i - first_half(sums.p_i));
        corr_p_q[2*subband] = 15'(first_half(sums.p_q));
        corr_p_q[2*subband+1] = 15'(sums.p_q - first_half(sums.p_q));
        corr_h_i[2*subband] = 15'(first_half(sums.h_i));
        corr_h_i[2*subband+1] = 15'(sums.h_i - first_half(sums.h_i));
        corr_h_q[2*subband] = 15'(first_half(sums.h_q));
        corr_h_q[2*subband+1] = 15'(sums.h_q - first_half(sums.h_q));
        corr_r[2*subband] = 14'(first_half(sums.r));
        corr_r[2*subband+1] = 14'(sums.r - first_half(sums.r));
        corr_valid[2*subband] = 1'b1;
        corr_valid[2*subband+1] = 1'b1;
        result = model(subband, sums);
        slot = expected[subband].size() - 1;
        for (int k = 0; k < expected[subband].size(); k++) begin
          if (expected[subband][k].cycle == cycle - 3) begin
            slot = k;
          end
        end
        expected[subband][slot].pass = result.pass;
        expected[subband][slot].detect = result.detect;
        expected[subband][slot].strong_pass = result.strong_pass;
        expected[subband][slot].square_p = result.square_p;
        expected[subband][slot].square_r = result.square_r;
      end else begin
        // Change every input outside the strobe cycle, since the unit reads them only in that cycle
        for (int chain = 2 * subband; chain < 2 * subband + 2; chain++) begin
          corr_p_i[chain] = 15'($urandom);
          corr_p_q[chain] = 15'($urandom);
          corr_h_i[chain] = 15'($urandom);
          corr_h_q[chain] = 15'($urandom);
          corr_r[chain] = 14'($urandom);
        end
      end
    end
  endtask

  sums_t idle_sums = '{0, 0, 0, 0, 0};

  task automatic idle(input int count);
    repeat (count) step(2'b00, idle_sums, idle_sums);
  endtask

  function automatic int random_signed(input int limit);
    return int'($urandom_range(2 * limit, 0)) - limit;
  endfunction

  function automatic sums_t random_sums();
    sums_t sums;
    sums.r = $urandom_range(8192, 0);
    sums.p_i = random_signed(sums.r);
    sums.p_q = random_signed(sums.r);
    sums.h_i = random_signed(sums.r / 2);
    sums.h_q = random_signed(sums.r / 2);
    return sums;
  endfunction

  // Integer square root by bisection
  function automatic longint square_root(input longint value);
    longint low;
    longint high;
    low = 0;
    high = 8193;
    while (high - low > 1) begin
      longint middle;
      middle = (low + high) / 2;
      if (middle * middle <= value) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  // Find a and b with a^2 + b^2 equal to the target, both within 8192
  function automatic logic split_square(input longint target, output int a, output int b);
    for (longint first = square_root(target); first >= 0; first--) begin
      longint rest;
      longint second;
      rest = target - first * first;
      second = square_root(rest);
      if (second * second == rest && first <= 8192 && second <= 8192) begin
        a = int'(first);
        b = int'(second);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Place a sample with its square exactly at or one above a threshold
  function automatic sums_t edge_sums(input logic half_lag, input logic above);
    sums_t sums;
    int a;
    int b;
    longint target;
    sums = '{0, 0, 0, 0, 0};
    do begin
      sums.r = $urandom_range(8192, 1);
      target = ((longint'(sums.r) * sums.r) >> (half_lag ? half_shift : full_shift)) + (above ? 1 : 0);
    end while (!split_square(target, a, b));
    if (half_lag) begin
      sums.h_i = ($urandom_range(1, 0) == 1) ? -a : a;
      sums.h_q = ($urandom_range(1, 0) == 1) ? -b : b;
      sums.p_i = sums.r;
    end else begin
      sums.p_i = ($urandom_range(1, 0) == 1) ? -a : a;
      sums.p_q = ($urandom_range(1, 0) == 1) ? -b : b;
    end
    return sums;
  endfunction

  // A plainly passing or failing sample
  function automatic sums_t level_sums(input logic pass);
    sums_t sums;
    sums = '{0, 0, 0, 0, 0};
    sums.r = 4000;
    sums.p_i = pass ? 4000 : 100;
    return sums;
  endfunction

  // Send a pass/fail pattern on one subband, one sample every six cycles
  task automatic send_levels(input int subband, input int count, input logic pass);
    for (int k = 0; k < count; k++) begin
      step((subband == 0) ? 2'b01 : 2'b10, level_sums(pass), level_sums(pass));
      idle(5);
    end
    idle(2);
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    capture_index_bw2 = 16'hffff;
    capture_index_bw1 = 16'hffff;
    corr_valid = '0;
    for (int subband = 0; subband < 2; subband++) begin
      pending[subband].delete();
      pending_cycle[subband].delete();
      expected[subband].delete();
    end
    plateau_count = '{default: 0};
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    corr_p_i = '{default: '0};
    corr_p_q = '{default: '0};
    corr_h_i = '{default: '0};
    corr_h_q = '{default: '0};
    corr_r = '{default: '0};
    detections = '{default: 0};
    edge_hits = '{default: 0};
    apply_reset();

    $display("stf_detect_tb: compares at the threshold edges");
    for (int round = 0; round < 120; round++) begin
      full_shift = 4'($urandom_range(6, 1));
      half_shift = 4'($urandom_range(6, 0));
      reject_enable = round[0];
      step(2'b01, edge_sums(1'b0, round[1]), idle_sums);
      idle(6);
      step(2'b10, idle_sums, edge_sums(round[0], round[2]));
      idle(6);
    end
    check(edge_hits[0] >= 120 && edge_hits[1] >= 50, $sformatf("threshold edges hit: %0d full, %0d half",
      edge_hits[0], edge_hits[1]));
    check(strong_seen[0] > 0 && strong_seen[1] > 0, $sformatf("strong test seen failing %0d and passing %0d times",
      strong_seen[0], strong_seen[1]));

    $display("stf_detect_tb: plateau counts");
    full_shift = 4'd2;
    reject_enable = 1'b0;
    plateau_bw2 = 10'd5;
    plateau_bw1 = 10'd0;
    send_levels(0, 1, 1'b0);
    send_levels(1, 1, 1'b0);
    detections = '{default: 0};
    send_levels(0, 4, 1'b1);
    send_levels(0, 1, 1'b0);
    send_levels(0, 15, 1'b1);
    send_levels(0, 1, 1'b0);
    send_levels(0, 5, 1'b1);
    check(detections[0] == 2, $sformatf("plateau of 5: %0d detections, expected 2", detections[0]));
    send_levels(1, 3, 1'b1);
    send_levels(1, 1, 1'b0);
    send_levels(1, 2, 1'b1);
    check(detections[1] == 2, $sformatf("plateau of 0 acting as 1: %0d detections, expected 2", detections[1]));
    plateau_bw2 = 10'd1023;
    send_levels(0, 1, 1'b0);
    send_levels(0, 2100, 1'b1);
    check(detections[0] == 3, $sformatf("plateau of 1023 held for 2100 samples: %0d detections, expected 3",
      detections[0]));

    $display("stf_detect_tb: random samples, both subbands in every relative phase");
    plateau_bw2 = 10'd3;
    plateau_bw1 = 10'd2;
    for (int phase = 0; phase < 40; phase++) begin
      full_shift = 4'($urandom_range(15, 0));
      half_shift = 4'($urandom_range(15, 0));
      reject_enable = phase[0];
      for (int cycle_in_run = 0; cycle_in_run < 400; cycle_in_run++) begin
        logic [1:0] strobe;
        strobe[0] = (cycle_in_run % 20) == 0;
        strobe[1] = (cycle_in_run % 40) == phase;
        step(strobe, random_sums(), random_sums());
      end
      idle(8);
    end

    $display("stf_detect_tb: reset in mid-stream, first sample in the first cycle after it");
    for (int cycle_in_run = 0; cycle_in_run < 23; cycle_in_run++) begin
      step({1'b0, cycle_in_run % 20 == 0}, level_sums(1'b1), idle_sums);
    end
    apply_reset();
    plateau_bw2 = 10'd2;
    detections = '{default: 0};
    for (int cycle_in_run = 0; cycle_in_run < 200; cycle_in_run++) begin
      step({cycle_in_run % 40 == 7, cycle_in_run % 20 == 0}, level_sums(1'b1), random_sums());
    end
    idle(8);
    check(detections[0] == 1, $sformatf("2 MHz detections after the reset: %0d, expected 1", detections[0]));

    $display("stf_detect_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "stf_detect_tb failed");
    end
    $finish;
  end

endmodule
