// Demodulator port unit test
module dm_port_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic handover_start = 1'b0;
  logic bandwidth = 1'b0;
  logic [15:0] timing_index = '0;
  logic [15:0] cfo_word = '0;
  logic [15:0] detect_index = '0;
  logic handover_done;
  logic readout_en;
  logic [7:0] readout_addr;
  logic readout_valid;
  logic [31:0] readout_data_c0;
  logic [31:0] readout_data_c1;
  logic dm_valid;
  logic dm_first;
  logic dm_last;
  logic [63:0] dm_data;
  logic dm_ready = 1'b0;

  logic avg_en;
  logic avg_we;
  logic [7:0] avg_addr;
  logic [31:0] avg_wdata_c0;
  logic [31:0] avg_wdata_c1;
  logic [31:0] avg_rdata_c0;
  logic [31:0] avg_rdata_c1;
  logic unused_done;
  logic unused_read_en;
  logic [8:0] unused_read_addr;
  logic [31:0] unused_rdata [2];

  // read-out path of the averaging unit, idle averaging
  ltf_average u_average (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .average_start(1'b0),
    .bandwidth(bandwidth),
    .timing_index(16'd0),
    .stored_index_bw2(16'd0),
    .stored_index_bw1(16'd0),
    .average_done(unused_done),
    .average_read_en(unused_read_en),
    .average_read_addr(unused_read_addr),
    .average_read_data_c0(32'd0),
    .average_read_data_c1(32'd0),
    .avg_en(avg_en),
    .avg_we(avg_we),
    .avg_addr(avg_addr),
    .avg_wdata_c0(avg_wdata_c0),
    .avg_wdata_c1(avg_wdata_c1),
    .avg_rdata_c0(avg_rdata_c0),
    .avg_rdata_c1(avg_rdata_c1),
    .readout_en(readout_en),
    .readout_addr(readout_addr),
    .readout_valid(readout_valid),
    .readout_data_c0(readout_data_c0),
    .readout_data_c1(readout_data_c1)
  );

  sram_dual_model #(.DEPTH(256), .ADDR_WIDTH(8)) u_avg_c0 (.clk0(clk), .en0(avg_en), .we0(avg_we), .addr0(avg_addr),
    .wdata0(avg_wdata_c0), .rdata0(avg_rdata_c0), .clk1(1'b0), .en1(1'b0), .addr1(8'd0), .rdata1(unused_rdata[0]));
  sram_dual_model #(.DEPTH(256), .ADDR_WIDTH(8)) u_avg_c1 (.clk0(clk), .en0(avg_en), .we0(avg_we), .addr0(avg_addr),
    .wdata0(avg_wdata_c1), .rdata0(avg_rdata_c1), .clk1(1'b0), .en1(1'b0), .addr1(8'd0), .rdata1(unused_rdata[1]));

  dm_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .handover_start(handover_start),
    .bandwidth(bandwidth),
    .timing_index(timing_index),
    .cfo_word(cfo_word),
    .detect_index(detect_index),
    .handover_done(handover_done),
    .readout_en(readout_en),
    .readout_addr(readout_addr),
    .readout_valid(readout_valid),
    .readout_data_c0(readout_data_c0),
    .readout_data_c1(readout_data_c1),
    .dm_valid(dm_valid),
    .dm_first(dm_first),
    .dm_last(dm_last),
    .dm_data(dm_data),
    .dm_ready(dm_ready)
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

  // ready pattern: 0 always ready, otherwise ready with probability percent
  int ready_percent = 100;

  always @(negedge clk) begin
    dm_ready <= ($urandom_range(99) < ready_percent);
  end

  // protocol monitor: a waiting beat holds, and valid never falls before its transfer
  logic held_valid;
  logic held_first;
  logic held_last;
  logic [63:0] held_data;
  logic waiting = 1'b0;
  int protocol_errors;

  always @(posedge clk) begin
    if (rst_n) begin
      if (waiting && !(dm_valid && dm_first == held_first && dm_last == held_last && dm_data == held_data)) begin
        protocol_errors++;
      end
      waiting <= dm_valid && !dm_ready;
      held_first <= dm_first;
      held_last <= dm_last;
      held_data <= dm_data;
    end else begin
      waiting <= 1'b0;
    end
  end

  // collected beats
  logic [63:0] beat_data [$];
  logic beat_first [$];
  logic beat_last [$];

  always @(posedge clk) begin
    if (rst_n && dm_valid && dm_ready) begin
      beat_data.push_back(dm_data);
      beat_first.push_back(dm_first);
      beat_last.push_back(dm_last);
    end
  end

  task automatic load_memories(input int seed);
    for (int k = 0; k < 256; k++) begin
      u_avg_c0.load(k, $urandom);
      u_avg_c1.load(k, $urandom);
    end
  endtask

  task automatic handover(input bit bw1, input int percent);
    int beats;
    int cycles;
    int wrong;
    logic [63:0] header;

    beats = bw1 ? 64 : 128;
    $display("hand-over: %0d MHz, ready %0d%% of cycles", bw1 ? 1 : 2, percent);
    bandwidth = bw1;
    timing_index = 16'($urandom);
    cfo_word = 16'($urandom);
    detect_index = 16'($urandom);
    ready_percent = percent;
    beat_data.delete();
    beat_first.delete();
    beat_last.delete();
    protocol_errors = 0;
    @(posedge clk);
    handover_start <= 1'b1;
    cycles = 0;
    while (!handover_done && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    check(handover_done, "hand-over completes");
    $display("  %0d beats in %0d cycles", beat_data.size(), cycles);
    repeat (5) @(posedge clk);
    check(!dm_valid, "no beat after the last");
    check(handover_done, "done held while handover_start is high");
    handover_start <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    check(!handover_done, "done cleared once handover_start falls");

    header = {timing_index, cfo_word, detect_index, 8'(beats - 1), 7'b0, bw1};
    check(beat_data.size() == beats + 1, $sformatf("%0d beats, expected %0d", beat_data.size(), beats + 1));
    check(beat_data.size() > 0 && beat_data[0] == header && beat_first[0] && !beat_last[0], "header beat");
    wrong = 0;
    for (int k = 0; k < beats && k + 1 < beat_data.size(); k++) begin
      logic [63:0] want;
      want = {u_avg_c1.peek(k), u_avg_c0.peek(k)};
      if (beat_data[k + 1] != want || beat_first[k + 1] || beat_last[k + 1] != (k == beats - 1)) begin
        wrong++;
        if (wrong < 4) $display("  beat %0d: got %h, expected %h", k, beat_data[k + 1], want);
      end
    end
    check(wrong == 0, $sformatf("LTF beats match the averaging memories (%0d wrong)", wrong));
    check(protocol_errors == 0, $sformatf("beats hold under back-pressure (%0d errors)", protocol_errors));
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    load_memories(1);
    handover(1'b0, 100);
    handover(1'b1, 100);
    handover(1'b0, 30);
    handover(1'b1, 5);

    // reset in mid-traffic withdraws the beat at once
    $display("hand-over: core reset mid-traffic");
    ready_percent = 20;
    handover_start <= 1'b1;
    repeat (150) @(posedge clk);
    check(dm_valid, "beat offered before the reset");
    #2;
    rst_n = 1'b0;
    #1;
    check(!dm_valid, "dm_valid falls with the reset");
    handover_start <= 1'b0;
    repeat (3) @(posedge clk);
    check(!dm_valid, "dm_valid stays low in reset");
    rst_n <= 1'b1;

    // a full hand-over right after the reset
    handover(1'b0, 60);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dm_port_tb failed");
    end
    $finish;
  end

endmodule
