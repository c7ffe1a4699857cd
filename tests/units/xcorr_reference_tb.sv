// Correlator coefficient ring unit test
module xcorr_reference_tb;

  parameter int LANES = 24;
  parameter int SEED = 1;

  localparam int TAPS = styrax_pkg::XCORR_TAPS;
  localparam int LANES_PER_LEAF = 4;
  localparam int LEAVES = (LANES + LANES_PER_LEAF - 1) / LANES_PER_LEAF;

  // longest pass of the array: 384 positions less one, then one window
  localparam int PAIRS_MAX = 383 + TAPS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic bandwidth = 1'b0;
  logic shift = 1'b0;
  logic start = 1'b0;
  logic live = 1'b0;
  logic signed [3:0] tap_i [LANES];
  logic signed [3:0] tap_q [LANES];
  logic [LANES-1:0] tap_first;
  logic [LANES-1:0] tap_last;

  // every leaf sees the same controls, as at the leaves of the broadcast tree
  xcorr_reference #(
    .LANES(LANES),
    .LANES_PER_LEAF(LANES_PER_LEAF)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .bandwidth(bandwidth),
    .leaf_shift({LEAVES{shift}}),
    .leaf_start({LEAVES{start}}),
    .leaf_live({LEAVES{live}}),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .tap_first(tap_first),
    .tap_last(tap_last)
  );

  // reference taps of both bandwidths from the ROM
  logic [6:0] rom_tap;
  logic [7:0] rom_word_bw2;
  logic [7:0] rom_word_bw1;
  int reference_i [2][TAPS];
  int reference_q [2][TAPS];

  xcorr_reference_rom u_rom_bw2 (.bandwidth(1'b0), .tap(rom_tap), .word(rom_word_bw2));
  xcorr_reference_rom u_rom_bw1 (.bandwidth(1'b1), .tap(rom_tap), .word(rom_word_bw1));

  int passed = 0;
  int failed = 0;
  int mismatches = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", message);
    end
  endtask

  // window offset of a lane from the pass start
  function automatic int lane_offset(input int lane, input bit live_pass);
    return live_pass ? lane : (TAPS * lane) / LANES;
  endfunction

  // taps seen with a window running, by kind, bandwidth, lane and tap; window starts and ends
  bit tap_seen [2][2][LANES][TAPS];
  int first_seen [2][2][LANES];
  int last_seen [2][2][LANES];

  // pair of the current pass at the lanes, and whether its first cycle is at the lanes
  int pair;
  bit fresh;
  bit pass_live;
  bit pass_bandwidth;
  bit checking = 1'b0;

  // Compare every lane with the reference in each cycle of a pair, the held cycles between pairs and
  // passes included. A lane reads tap (pair - offset) mod 128 once its first window has started, and
  // before that only its window markers are defined, both low.
  task automatic compare_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      int offset;
      int tap;
      bit expect_first;
      bit expect_last;
      offset = lane_offset(lane, pass_live);
      tap = (pair - offset) % TAPS;
      expect_first = (pair >= offset) && (tap == 0);
      expect_last = (pair >= offset) && (tap == TAPS - 1);
      if (tap_first[lane] !== expect_first || tap_last[lane] !== expect_last) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("  lane %0d pair %0d (%s, %0d MHz): markers %b%b, expected %b%b", lane, pair,
                   pass_live ? "live" : "catch-up", pass_bandwidth ? 1 : 2, tap_first[lane], tap_last[lane],
                   expect_first, expect_last);
        end
      end
      if (pair >= offset) begin
        if (int'(tap_i[lane]) != reference_i[pass_bandwidth][tap] ||
            int'(tap_q[lane]) != reference_q[pass_bandwidth][tap]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("  lane %0d pair %0d tap %0d (%s, %0d MHz): %0d %0d, expected %0d %0d", lane, pair, tap,
                     pass_live ? "live" : "catch-up", pass_bandwidth ? 1 : 2, tap_i[lane], tap_q[lane],
                     reference_i[pass_bandwidth][tap], reference_q[pass_bandwidth][tap]);
          end
        end
        tap_seen[pass_live][pass_bandwidth][lane][tap] = 1'b1;
        if (fresh && expect_first) first_seen[pass_live][pass_bandwidth][lane]++;
        if (fresh && expect_last) last_seen[pass_live][pass_bandwidth][lane]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      compare_lanes();
    end
  end

  // follow the pair count on the edges that shift the ring
  always @(posedge clk) begin
    fresh <= shift;
    if (shift) begin
      if (start) begin
        pair <= 0;
        pass_live <= live;
        pass_bandwidth <= bandwidth;
        checking <= 1'b1;
      end else begin
        pair <= pair + 1;
      end
    end
  end

  // One pass: kind, bandwidth, pairs, and the cycles between pairs (2 in the array, more stretches the hold).
  // The bandwidth changes only between passes, as it does between searches, and the taps are compared from
  // the pass start until then. The live input changes after the pass, which the held taps must not follow.
  task automatic run_pass(input bit live_pass, input bit pass_bandwidth_in, input int pairs, input int spacing_max);
    checking <= 1'b0;
    bandwidth <= pass_bandwidth_in;
    live <= live_pass;
    repeat (2) @(posedge clk);
    for (int index = 0; index < pairs; index++) begin
      shift <= 1'b1;
      start <= (index == 0);
      @(posedge clk);
      shift <= 1'b0;
      start <= 1'b0;
      repeat (1 + $urandom_range(0, spacing_max - 2)) @(posedge clk);
    end
    live <= !live_pass;
    repeat ($urandom_range(1, 6)) @(posedge clk);
  endtask

  initial begin
    int pairs;
    int unseen;
    int unmarked;

    void'($urandom(SEED));

    // read the reference taps
    for (int k = 0; k < TAPS; k++) begin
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

    // longest passes of each kind and bandwidth, at the array's pair spacing
    $display("lanes %0d: longest passes", LANES);
    for (int kind = 0; kind < 2; kind++) begin
      for (int select = 0; select < 2; select++) begin
        run_pass(1'(kind), 1'(select), kind ? LANES + TAPS - 1 : PAIRS_MAX, 2);
      end
    end

    // passes of random kind, bandwidth and length, cut short as an aborted search leaves them, with held
    // cycles between pairs
    $display("lanes %0d: random passes", LANES);
    for (int index = 0; index < 60; index++) begin
      pairs = $urandom_range(1, PAIRS_MAX);
      if (index % 3 == 0) begin
        pairs = $urandom_range(1, 2 * TAPS);
      end
      run_pass(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), pairs, (index % 4 == 0) ? 5 : 2);
    end

    check(mismatches == 0, $sformatf("every lane's taps and window markers match the reference (%0d mismatches)",
                                     mismatches));

    // every lane read every tap of both references in both kinds of pass, and saw its window start and end
    unseen = 0;
    unmarked = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int select = 0; select < 2; select++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int k = 0; k < TAPS; k++) begin
            if (!tap_seen[kind][select][lane][k]) unseen++;
          end
          if (first_seen[kind][select][lane] < 2 || last_seen[kind][select][lane] < 2) unmarked++;
        end
      end
    end
    check(unseen == 0, $sformatf("every lane, tap, bandwidth and pass kind compared (%0d not)", unseen));
    check(unmarked == 0, $sformatf("every lane saw two window starts and ends of each kind (%0d did not)",
                                   unmarked));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "xcorr_reference_tb failed");
    end
    $finish;
  end

endmodule
