// Front-end capture unit test
`timescale 1ns / 1ps

module fe_capture_tb;

  import styrax_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [11:0] pin_i [4];
  logic [11:0] pin_q [4];
  logic [3:0] pin_valid = '0;
  logic [15:0] capture_index_bw2;
  logic [15:0] capture_index_bw1;
  logic [3:0] quant_valid;
  logic [3:0] quant_i [4];
  logic [3:0] quant_q [4];
  logic write_valid_bw2;
  logic write_valid_bw1;
  logic [15:0] write_index_bw2;
  logic [15:0] write_index_bw1;
  logic [31:0] write_data [4];

  int passed = 0;
  int failed = 0;

  fe_capture dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .fe_c0_bw2_i(pin_i[0]),
    .fe_c0_bw2_q(pin_q[0]),
    .fe_c0_bw2_valid(pin_valid[0]),
    .fe_c1_bw2_i(pin_i[1]),
    .fe_c1_bw2_q(pin_q[1]),
    .fe_c1_bw2_valid(pin_valid[1]),
    .fe_c0_bw1_i(pin_i[2]),
    .fe_c0_bw1_q(pin_q[2]),
    .fe_c0_bw1_valid(pin_valid[2]),
    .fe_c1_bw1_i(pin_i[3]),
    .fe_c1_bw1_q(pin_q[3]),
    .fe_c1_bw1_valid(pin_valid[3]),
    .capture_index_bw2(capture_index_bw2),
    .capture_index_bw1(capture_index_bw1),
    .quant_valid(quant_valid),
    .quant_i_c0_bw2(quant_i[0]),
    .quant_q_c0_bw2(quant_q[0]),
    .quant_i_c1_bw2(quant_i[1]),
    .quant_q_c1_bw2(quant_q[1]),
    .quant_i_c0_bw1(quant_i[2]),
    .quant_q_c0_bw1(quant_q[2]),
    .quant_i_c1_bw1(quant_i[3]),
    .quant_q_c1_bw1(quant_q[3]),
    .write_valid_bw2(write_valid_bw2),
    .write_valid_bw1(write_valid_bw1),
    .write_index_bw2(write_index_bw2),
    .write_index_bw1(write_index_bw1),
    .write_data_c0_bw2(write_data[0]),
    .write_data_c1_bw2(write_data[1]),
    .write_data_c0_bw1(write_data[2]),
    .write_data_c1_bw1(write_data[3])
  );

  always #6.25 clk = ~clk;

  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, name);
    end
  endtask

  // Expected state
  int captured [2];
  logic [11:0] held_i [4];
  logic [11:0] held_q [4];
  logic [3:0] port_previous = '0;

  function automatic logic [15:0] capture_index(input int subband);
    return (subband == 0) ? capture_index_bw2 : capture_index_bw1;
  endfunction

  function automatic logic [15:0] write_index(input int subband);
    return (subband == 0) ? write_index_bw2 : write_index_bw1;
  endfunction

  // q = clamp((x + 128) >>> 8, -7, 7), from integers
  function automatic logic [3:0] expected_quant(input logic [11:0] value);
    int rounded;
    rounded = (int'(signed'(value)) + 128) >>> 8;
    if (rounded > 7) begin
      rounded = 7;
    end else if (rounded < -7) begin
      rounded = -7;
    end
    return 4'(rounded);
  endfunction

  // Pin values: random, or every 12-bit value in turn
  bit sweep = 1'b0;
  int sweep_next = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int halves = 0;

  function automatic logic [11:0] next_pin_value();
    logic [11:0] value;
    if (!sweep) begin
      return 12'($urandom);
    end
    value = 12'(sweep_next);
    sweep_next++;
    return value;
  endfunction

  function automatic logic [1:0] subband_strobe(input logic [3:0] valid);
    return {valid[2] | valid[3], valid[0] | valid[1]};
  endfunction

  // Check the outputs after each edge, then drive the pins for the next one
  task automatic step_and_check(input logic [3:0] next_valid);
    logic [3:0] port_now;
    logic [1:0] strobe_now;
    logic [1:0] strobe_previous;
    @(posedge clk);
    #1;
    port_now = pin_valid;
    strobe_now = subband_strobe(port_now);
    strobe_previous = subband_strobe(port_previous);

    // Port register and capture index (edge 0)
    for (int subband = 0; subband < 2; subband++) begin
      if (strobe_now[subband]) begin
        captured[subband]++;
      end
      if (capture_index(subband) != 16'(captured[subband] - 1)) begin
        check(1'b0, $sformatf("subband %0d capture index %0h, expected %0h", subband, capture_index(subband),
          16'(captured[subband] - 1)));
      end
    end

    // Quantized sample and history write (edge 1)
    check(quant_valid == port_previous, "quant_valid one edge after the port register");
    check({write_valid_bw1, write_valid_bw2} == strobe_previous, "write_valid one edge after the port register");
    for (int subband = 0; subband < 2; subband++) begin
      if (strobe_previous[subband]) begin
        check(write_index(subband) == 16'(captured[subband] - 1 - int'(strobe_now[subband])),
          $sformatf("subband %0d write index %0h", subband, write_index(subband)));
      end
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (port_previous[stream]) begin
        check(write_data[stream] == {held_i[stream], 4'b0, held_q[stream], 4'b0},
          $sformatf("stream %0d write data %h", stream, write_data[stream]));
        check(quant_i[stream] == expected_quant(held_i[stream]) && quant_q[stream] == expected_quant(held_q[stream]),
          $sformatf("stream %0d quantized sample %h %h from %h %h", stream, quant_i[stream], quant_q[stream],
          held_i[stream], held_q[stream]));
        if (signed'(held_i[stream]) >= 12'sd1920) begin
          saturated_high++;
        end
        if (signed'(held_i[stream]) < -12'sd1920) begin
          saturated_low++;
        end
        if (held_i[stream][7:0] == 8'h80) begin
          halves++;
        end
      end
    end

    // Remember the captured samples and drive the next pins
    port_previous = port_now;
    for (int stream = 0; stream < 4; stream++) begin
      if (strobe_now[stream / 2]) begin
        held_i[stream] = pin_i[stream];
        held_q[stream] = pin_q[stream];
      end
      pin_i[stream] = next_pin_value();
      pin_q[stream] = next_pin_value();
    end
    pin_valid = next_valid;
  endtask

  // Run both subbands at the given spacing and phases
  task automatic run_streams(input int cycles, input int spacing_bw2, input int spacing_bw1, input int phase_bw2,
    input int phase_bw1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [3:0] next_valid;
      next_valid[1:0] = ((cycle % spacing_bw2) == phase_bw2) ? 2'b11 : 2'b00;
      next_valid[3:2] = ((cycle % spacing_bw1) == phase_bw1) ? 2'b11 : 2'b00;
      step_and_check(next_valid);
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    captured = '{default: 0};
    port_previous = '0;
    pin_valid = '0;
    @(negedge clk);
    check(capture_index_bw2 == 16'hffff && capture_index_bw1 == 16'hffff, "capture indices 0xFFFF in reset");
    check(quant_valid == '0 && !write_valid_bw2 && !write_valid_bw1, "strobes low in reset");
    rst_n = 1'b1;
  endtask

  initial begin
    pin_i = '{default: '0};
    pin_q = '{default: '0};
    captured = '{default: 0};
    apply_reset();

    $display("fe_capture_tb: subbands in different phases");
    run_streams(2000, 20, 40, 5, 17);

    $display("fe_capture_tb: subbands strobing together, reset in mid-stream");
    apply_reset();
    run_streams(1000, 20, 40, 0, 0);

    $display("fe_capture_tb: first strobe in the first cycle after reset");
    apply_reset();
    run_streams(400, 20, 40, 0, 20);

    $display("fe_capture_tb: strobes in consecutive cycles");
    run_streams(100, 1, 1, 0, 0);

    $display("fe_capture_tb: every 12-bit value through the quantizers");
    sweep = 1'b1;
    run_streams(2000, 1, 1, 0, 0);
    sweep = 1'b0;
    check(saturated_high > 0 && saturated_low > 0 && halves > 0,
      $sformatf("saturation and rounding cases reached: %0d high, %0d low, %0d halves", saturated_high,
      saturated_low, halves));

    $display("fe_capture_tb: index wrap, strobes closer than in use");
    apply_reset();
    run_streams(131200, 2, 4, 1, 0);
    check(captured[0] > 65536 && capture_index_bw2 == 16'(captured[0] - 1),
      $sformatf("2 MHz index after %0d samples: %0d", captured[0], capture_index_bw2));

    $display("fe_capture_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fe_capture_tb failed");
    end
    $finish;
  end

endmodule
