// History memory port 0 unit test
`timescale 1ns / 1ps

module history_ctrl_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic write_valid_bw2 = 1'b0;
  logic write_valid_bw1 = 1'b0;
  logic [15:0] write_index_bw2 = '0;
  logic [15:0] write_index_bw1 = '0;
  logic [31:0] write_data_c0_bw2 = '0;
  logic [31:0] write_data_c1_bw2 = '0;
  logic [31:0] write_data_c0_bw1 = '0;
  logic [31:0] write_data_c1_bw1 = '0;
  logic hist_read_req = 1'b0;
  logic [1:0] hist_read_stream = '0;
  logic [8:0] hist_read_addr = '0;
  logic hist_read_ready;
  logic hist_read_valid;
  logic [31:0] hist_read_data;
  logic hist_write_req = 1'b0;
  logic [1:0] hist_write_stream = '0;
  logic [8:0] hist_write_addr = '0;
  logic [31:0] hist_write_data = '0;
  logic hist_write_ready;
  logic [15:0] stored_index_bw2;
  logic [15:0] stored_index_bw1;
  logic [3:0] port0_enable;
  logic [3:0] port0_write_enable;
  logic [3:0][8:0] port0_address;
  logic [3:0][31:0] port0_wdata;
  logic [3:0][31:0] port0_rdata;

  int passed = 0;
  int failed = 0;

  history_ctrl dut (.*);

  always #6.25 clk = ~clk;

  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, name);
    end
  endtask

  // Model the macros: read data follow the falling edge after the read
  logic [31:0] memory [4][512];
  logic [3:0] read_edge;
  logic [8:0] read_address [4];

  always @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      read_edge[stream] <= port0_enable[stream] & ~port0_write_enable[stream];
      read_address[stream] <= port0_address[stream];
      if (port0_enable[stream] && port0_write_enable[stream]) begin
        memory[stream][port0_address[stream]] <= port0_wdata[stream];
      end
    end
  end

  always @(negedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (read_edge[stream]) begin
        port0_rdata[stream] <= memory[stream][read_address[stream]];
      end
    end
  end

  // Keep a reference copy and the expected read data in request order
  logic [31:0] expected_memory [4][512];
  logic [31:0] expected_queue [$];
  int reads_taken = 0;
  int reads_returned = 0;
  int conflicts = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((write_valid_bw2 || write_valid_bw1) && (hist_read_ready || hist_write_ready)) begin
        conflicts++;
      end
      if (write_valid_bw2) begin
        expected_memory[0][write_index_bw2[8:0]] = write_data_c0_bw2;
        expected_memory[1][write_index_bw2[8:0]] = write_data_c1_bw2;
      end
      if (write_valid_bw1) begin
        expected_memory[2][write_index_bw1[8:0]] = write_data_c0_bw1;
        expected_memory[3][write_index_bw1[8:0]] = write_data_c1_bw1;
      end
      if (hist_write_req && hist_write_ready) begin
        expected_memory[hist_write_stream][hist_write_addr] = hist_write_data;
      end
      if (hist_read_req && hist_read_ready) begin
        expected_queue.push_back(expected_memory[hist_read_stream][hist_read_addr]);
        reads_taken++;
      end
      if (hist_read_valid) begin
        reads_returned++;
        if (expected_queue.size() == 0) begin
          check(1'b0, "read data without a request");
        end else begin
          check(hist_read_data == expected_queue.pop_front(), "read data in order");
        end
      end
    end
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  int cycle_count = 0;
  logic [15:0] index_bw2 = 16'd0;
  logic [15:0] index_bw1 = 16'd0;
  int phase_bw1 = 7;

  // Deliver samples every 20 and 40 cycles, both chains at once
  task automatic sample_cycle();
    write_valid_bw2 = (cycle_count % 20) == 0;
    write_valid_bw1 = (cycle_count % 40) == phase_bw1;
    if (write_valid_bw2) begin
      write_index_bw2 = index_bw2;
      write_data_c0_bw2 = {16'h2000 | index_bw2, 16'($urandom_range(65535, 0))};
      write_data_c1_bw2 = {16'h2100 | index_bw2, 16'($urandom_range(65535, 0))};
      index_bw2++;
    end
    if (write_valid_bw1) begin
      write_index_bw1 = index_bw1;
      write_data_c0_bw1 = {16'h1000 | index_bw1, 16'($urandom_range(65535, 0))};
      write_data_c1_bw1 = {16'h1100 | index_bw1, 16'($urandom_range(65535, 0))};
      index_bw1++;
    end
    cycle_count++;
  endtask

  initial begin
    for (int stream = 0; stream < 4; stream++) begin
      for (int address = 0; address < 512; address++) begin
        memory[stream][address] = 32'd0;
        expected_memory[stream][address] = 32'd0;
      end
    end
    step(2);
    check(stored_index_bw2 == 0 && stored_index_bw1 == 0, "stored indices start at zero");
    rst_n = 1'b1;
    step();

    $display("history_ctrl_tb: sample writes");
    for (int cycle = 0; cycle < 40 * 600; cycle++) begin
      sample_cycle();
      step();
    end
    write_valid_bw2 = 1'b0;
    write_valid_bw1 = 1'b0;
    step();
    check(stored_index_bw2 == index_bw2 && stored_index_bw1 == index_bw1, "stored index is the next to write");
    check(memory[0][(index_bw2 - 1) % 512][31:16] == (16'h2000 | (index_bw2 - 16'd1)), "2 MHz chain 0 at n mod 512");
    check(memory[3][(index_bw1 - 1) % 512][31:16] == (16'h1100 | (index_bw1 - 16'd1)), "1 MHz chain 1 at n mod 512");

    $display("history_ctrl_tb: arbitration");
    hist_read_req = 1'b1;
    hist_read_stream = 2'd1;
    hist_read_addr = 9'd5;
    hist_write_req = 1'b1;
    hist_write_stream = 2'd1;
    hist_write_addr = 9'd6;
    hist_write_data = 32'hdead0006;
    #1;
    check(hist_write_ready && !hist_read_ready, "write first on one macro");
    hist_write_stream = 2'd2;
    #1;
    check(hist_write_ready && hist_read_ready, "read and write on two macros together");
    write_valid_bw1 = 1'b1;
    write_index_bw1 = 16'd9;
    #1;
    check(!hist_write_ready && !hist_read_ready, "sample write blocks both");
    check(port0_enable == 4'b1100 && port0_write_enable == 4'b1100, "only the sample write reaches the macros");
    write_valid_bw1 = 1'b0;
    hist_read_req = 1'b0;
    hist_write_req = 1'b0;
    step(4);

    $display("history_ctrl_tb: random traffic");
    cycle_count = 0;
    phase_bw1 = 0;
    for (int cycle = 0; cycle < 40 * 400; cycle++) begin
      sample_cycle();
      if (!hist_read_req || hist_read_ready) begin
        hist_read_req = ($urandom_range(3, 0) != 0);
        hist_read_stream = 2'($urandom_range(3, 0));
        hist_read_addr = 9'($urandom_range(511, 0));
      end
      if (!hist_write_req || hist_write_ready) begin
        hist_write_req = ($urandom_range(2, 0) == 0);
        hist_write_stream = 2'($urandom_range(3, 0));
        hist_write_addr = 9'($urandom_range(511, 0));
        hist_write_data = $urandom;
      end
      step();
    end
    hist_read_req = 1'b0;
    hist_write_req = 1'b0;
    write_valid_bw2 = 1'b0;
    write_valid_bw1 = 1'b0;
    step(4);
    check(reads_taken > 8000 && reads_returned == reads_taken, $sformatf("all %0d reads returned", reads_taken));
    check(conflicts == 0, "no request taken in a sample write cycle");

    $display("history_ctrl_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "history_ctrl_tb failed");
    end
    $finish;
  end

endmodule
