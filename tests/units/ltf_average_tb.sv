// LTS averaging unit test
module ltf_average_tb;

  parameter int BANDWIDTH = 0;

  localparam int SAMPLE_SPACING = BANDWIDTH ? 40 : 20;
  localparam int LENGTH = BANDWIDTH ? 64 : 128;
  localparam int REPETITIONS = BANDWIDTH ? 4 : 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic average_start = 1'b0;
  logic bandwidth = BANDWIDTH[0];
  logic [15:0] timing_index = '0;
  logic [15:0] stored_index = '0;
  logic average_done;
  logic average_read_en;
  logic [8:0] average_read_addr;
  logic [31:0] average_read_data_c0;
  logic [31:0] average_read_data_c1;
  logic avg_en;
  logic avg_we;
  logic [7:0] avg_addr;
  logic [31:0] avg_wdata_c0;
  logic [31:0] avg_wdata_c1;
  logic [31:0] avg_rdata_c0;
  logic [31:0] avg_rdata_c1;
  logic readout_en = 1'b0;
  logic [7:0] readout_addr = '0;
  logic readout_valid;
  logic [31:0] readout_data_c0;
  logic [31:0] readout_data_c1;

  logic hist_port1_en_bw2;
  logic hist_port1_en_bw1;
  logic [8:0] hist_port1_addr;
  logic [31:0] data_c0_bw2;
  logic [31:0] data_c1_bw2;
  logic [31:0] data_c0_bw1;
  logic [31:0] data_c1_bw1;
  logic [31:0] unused_rdata [6];
  logic unused_result_valid;
  logic unused_result_chain;
  logic signed [21:0] unused_result_i;
  logic signed [21:0] unused_result_q;
  logic signed [9:0] unused_result_offset;
  logic unused_result_confirm;
  logic unused_search_end;
  logic unused_confirm_end;
  logic [15:0] unused_catchup_cycles;
  logic [15:0] unused_catchup_results;

  // the correlator's port 1 path, idle search
  xcorr_array u_array (
    .clk(clk),
    .rst_n(rst_n),
    .xcorr_start(1'b0),
    .bandwidth(bandwidth),
    .search_start(16'd0),
    .search_length(10'd0),
    .stored_index_bw2(16'd0),
    .stored_index_bw1(16'd0),
    .hist_port1_en_bw2(hist_port1_en_bw2),
    .hist_port1_en_bw1(hist_port1_en_bw1),
    .hist_port1_addr(hist_port1_addr),
    .hist_port1_data_c0_bw2(data_c0_bw2),
    .hist_port1_data_c1_bw2(data_c1_bw2),
    .hist_port1_data_c0_bw1(data_c0_bw1),
    .hist_port1_data_c1_bw1(data_c1_bw1),
    .average_read_en(average_read_en),
    .average_read_addr(average_read_addr),
    .average_read_data_c0(average_read_data_c0),
    .average_read_data_c1(average_read_data_c1),
    .result_valid(unused_result_valid),
    .result_chain(unused_result_chain),
    .result_i(unused_result_i),
    .result_q(unused_result_q),
    .result_offset(unused_result_offset),
    .result_confirm(unused_result_confirm),
    .search_end(unused_search_end),
    .confirm_end(unused_confirm_end),
    .peak_valid(1'b0),
    .peak_offset(9'd0),
    .catchup_cycles(unused_catchup_cycles),
    .catchup_results(unused_catchup_results)
  );

  ltf_average dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .average_start(average_start),
    .bandwidth(bandwidth),
    .timing_index(timing_index),
    .stored_index_bw2(BANDWIDTH ? 16'd0 : stored_index),
    .stored_index_bw1(BANDWIDTH ? stored_index : 16'd0),
    .average_done(average_done),
    .average_read_en(average_read_en),
    .average_read_addr(average_read_addr),
    .average_read_data_c0(average_read_data_c0),
    .average_read_data_c1(average_read_data_c1),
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

  sram_dual_model u_c0_bw2 (.clk0(clk), .en0(1'b0), .we0(1'b0), .addr0(9'd0), .wdata0('0), .rdata0(unused_rdata[0]),
    .clk1(clk), .en1(hist_port1_en_bw2), .addr1(hist_port1_addr), .rdata1(data_c0_bw2));
  sram_dual_model u_c1_bw2 (.clk0(clk), .en0(1'b0), .we0(1'b0), .addr0(9'd0), .wdata0('0), .rdata0(unused_rdata[1]),
    .clk1(clk), .en1(hist_port1_en_bw2), .addr1(hist_port1_addr), .rdata1(data_c1_bw2));
  sram_dual_model u_c0_bw1 (.clk0(clk), .en0(1'b0), .we0(1'b0), .addr0(9'd0), .wdata0('0), .rdata0(unused_rdata[2]),
    .clk1(clk), .en1(hist_port1_en_bw1), .addr1(hist_port1_addr), .rdata1(data_c0_bw1));
  sram_dual_model u_c1_bw1 (.clk0(clk), .en0(1'b0), .we0(1'b0), .addr0(9'd0), .wdata0('0), .rdata0(unused_rdata[3]),
    .clk1(clk), .en1(hist_port1_en_bw1), .addr1(hist_port1_addr), .rdata1(data_c1_bw1));

  // averaging memories, port 0 only
  sram_dual_model #(.DEPTH(256), .ADDR_WIDTH(8)) u_avg_c0 (.clk0(clk), .en0(avg_en), .we0(avg_we), .addr0(avg_addr),
    .wdata0(avg_wdata_c0), .rdata0(avg_rdata_c0), .clk1(1'b0), .en1(1'b0), .addr1(8'd0), .rdata1(unused_rdata[4]));
  sram_dual_model #(.DEPTH(256), .ADDR_WIDTH(8)) u_avg_c1 (.clk0(clk), .en0(avg_en), .we0(avg_we), .addr0(avg_addr),
    .wdata0(avg_wdata_c1), .rdata0(avg_rdata_c1), .clk1(1'b0), .en1(1'b0), .addr1(8'd0), .rdata1(unused_rdata[5]));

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

  function automatic logic [31:0] sample(input int index, input int chain);
    logic [31:0] value;
    value = 32'(index & 16'hffff) * 32'h9e3779b1 + 32'(chain) * 32'h7f4a7c15;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 13);
    return value;
  endfunction

  function automatic int offset(input int repetition);
    if (!BANDWIDTH) begin
      return repetition * 128;
    end
    case (repetition)
      0: return 0;
      1: return 64;
      2: return 144;
      default: return 224;
    endcase
  endfunction

  // expected average of one component
  function automatic logic [15:0] average(input int first, input int k, input int chain, input bit upper);
    int sum;
    sum = 0;
    for (int r = 0; r < REPETITIONS; r++) begin
      logic [31:0] word;
      logic signed [15:0] component;
      word = sample(first + offset(r) + k, chain);
      component = upper ? word[31:16] : word[15:0];
      sum += int'(component >>> (BANDWIDTH ? 2 : 1));
    end
    return 16'(sum);
  endfunction

  // requests must come in order, each for a sample already written
  int expected_request [$];
  int early_reads;

  always @(posedge clk) begin
    if (rst_n && average_read_en) begin
      int index;
      if (expected_request.size() == 0) begin
        failed++;
        $display("FAIL: extra history read %0d", average_read_addr);
      end else begin
        index = expected_request.pop_front();
        if (average_read_addr != 9'(index)) begin
          failed++;
          $display("FAIL: read address %0d, expected %0d", average_read_addr, index & 511);
        end
        if ($signed(16'(stored_index - 16'(index))) <= 0) begin
          early_reads++;
        end
      end
    end
  end

  bit pointer_running;
  int pointer_limit;
  int spacing_count;

  always @(posedge clk) begin
    if (pointer_running && (int'(stored_index) != pointer_limit)) begin
      if (spacing_count == SAMPLE_SPACING - 1) begin
        spacing_count = 0;
        stored_index <= stored_index + 1'b1;
      end else begin
        spacing_count++;
      end
    end
  end

  task automatic run_average(input int first, input int backlog);
    int cycles;
    int wrong;

    $display("average: %0d MHz, timing index %0d, %0d samples stored past it", BANDWIDTH ? 1 : 2, first & 16'hffff,
             backlog);
    for (int index = first - 20; index < first + 492; index++) begin
      u_c0_bw2.load(index & 511, sample(index, 0));
      u_c1_bw2.load(index & 511, sample(index, 1));
      u_c0_bw1.load(index & 511, sample(index, 0));
      u_c1_bw1.load(index & 511, sample(index, 1));
    end
    // stale contents in the averaging memories
    for (int k = 0; k < 256; k++) begin
      u_avg_c0.load(k, 32'hdead0000 + 32'(k));
      u_avg_c1.load(k, 32'hbeef0000 + 32'(k));
    end
    expected_request.delete();
    for (int r = 0; r < REPETITIONS; r++) begin
      for (int k = 0; k < LENGTH; k++) begin
        expected_request.push_back((first + offset(r) + k) & 16'hffff);
      end
    end
    early_reads = 0;

    timing_index = 16'(first);
    stored_index = 16'(first + backlog);
    pointer_limit = (first + 400) & 16'hffff;
    spacing_count = 0;
    pointer_running = 1'b1;
    @(posedge clk);
    average_start <= 1'b1;
    cycles = 0;
    while (!average_done && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    check(average_done, "averaging completes");
    $display("  done after %0d cycles", cycles);
    check(expected_request.size() == 0, $sformatf("every sample read once (%0d left)", expected_request.size()));
    check(early_reads == 0, $sformatf("no sample read before it is stored (%0d early)", early_reads));
    repeat (3) @(posedge clk);
    check(average_done, "done held while average_start is high");
    average_start <= 1'b0;
    pointer_running = 1'b0;
    @(posedge clk);
    @(posedge clk);
    check(!average_done, "done cleared once average_start falls");

    wrong = 0;
    for (int k = 0; k < LENGTH; k++) begin
      logic [31:0] want_c0;
      logic [31:0] want_c1;
      want_c0 = {average(first, k, 0, 1'b1), average(first, k, 0, 1'b0)};
      want_c1 = {average(first, k, 1, 1'b1), average(first, k, 1, 1'b0)};
      if (u_avg_c0.peek(k) != want_c0 || u_avg_c1.peek(k) != want_c1) begin
        wrong++;
        if (wrong < 5) $display("  word %0d: got %h %h, expected %h %h", k, u_avg_c0.peek(k), u_avg_c1.peek(k),
                                want_c0, want_c1);
      end
    end
    check(wrong == 0, $sformatf("averaged words match (%0d wrong)", wrong));
    check(u_avg_c0.peek(LENGTH) == 32'hdead0000 + 32'(LENGTH), "words past the LTS untouched");
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // samples arriving during the averaging, and a wrapping index
    run_average(65536 - 30, 40);
    // every sample already stored
    run_average(1000, 300);

    // hand-over reads: data two cycles after the request
    $display("average: read-out port");
    for (int k = 0; k < 6; k++) begin
      readout_en <= 1'b1;
      readout_addr <= 8'(k * 7);
      @(posedge clk);
      readout_en <= 1'b0;
      @(posedge clk);
      check(!readout_valid, "read-out data not early");
      @(posedge clk);
      check(readout_valid && readout_data_c0 == u_avg_c0.peek(k * 7) && readout_data_c1 == u_avg_c1.peek(k * 7),
            $sformatf("read-out word %0d", k * 7));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ltf_average_tb failed");
    end
    $finish;
  end

endmodule
