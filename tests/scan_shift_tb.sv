`timescale 1ns/1ps

// Scan shift testbench
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int SHIFTS = 4096;
  localparam real SHIFT_PERIOD_NS = 40.0;

  // Run options
  real reg_offset_ns;
  int scan_flops;
  int unsigned random_state;

  logic core_clk;
  logic reg_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [15:0] fe_cfo_word;
  logic fe_agc_freeze;
  logic dm_valid;
  logic dm_first;
  logic dm_last;
  logic [63:0] dm_data;
  logic cfg_ack;
  logic [15:0] cfg_rdata;

  // Bits shifted in and seen at scan_out, one row per shift
  logic [CHAINS-1:0] shifted_in [SHIFTS];
  logic [CHAINS-1:0] shifted_out [SHIFTS];

  // Functional inputs idle, resets released, shift mode on
  styrax_sync dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fe_c0_bw2_i(12'd0),
    .fe_c0_bw2_q(12'd0),
    .fe_c0_bw2_valid(1'b0),
    .fe_c1_bw2_i(12'd0),
    .fe_c1_bw2_q(12'd0),
    .fe_c1_bw2_valid(1'b0),
    .fe_c0_bw1_i(12'd0),
    .fe_c0_bw1_q(12'd0),
    .fe_c0_bw1_valid(1'b0),
    .fe_c1_bw1_i(12'd0),
    .fe_c1_bw1_q(12'd0),
    .fe_c1_bw1_valid(1'b0),
    .fe_cfo_word(fe_cfo_word),
    .fe_agc_freeze(fe_agc_freeze),
    .dm_valid(dm_valid),
    .dm_first(dm_first),
    .dm_last(dm_last),
    .dm_data(dm_data),
    .dm_ready(1'b0),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(16'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Draw the next pattern bits
  function automatic logic [CHAINS-1:0] next_bits();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state[23:16];
  endfunction

  // Core clock
  initial begin
    core_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Register clock, the same scan clock arriving reg_offset_ns later
  initial begin
    reg_clk = 1'b0;
    if (!$value$plusargs("reg_offset_ns=%f", reg_offset_ns)) begin
      reg_offset_ns = 0.0;
    end
    if (reg_offset_ns < 0.0) begin
      #(SHIFT_PERIOD_NS + reg_offset_ns);
    end else begin
      #(reg_offset_ns);
    end
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Find the lag after which a chain's output repeats its input bit for bit
  function automatic int chain_lag(int chain);
    for (int lag = 0; lag < SHIFTS / 2; lag++) begin
      bit repeats = 1'b1;
      for (int shift = lag; shift < SHIFTS && repeats; shift++) begin
        if (shifted_out[shift][chain] !== shifted_in[shift - lag][chain]) begin
          repeats = 1'b0;
        end
      end
      if (repeats) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    int errors;
    int total_length;

    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      scan_flops = -1;
    end
    random_state = 32'd12345;
    scan_in = next_bits();
    shifted_in[0] = scan_in;
    $display("scan shift: %0d chains, %0d shifts of %0.1f ns, reg_clk %0.1f ns after core_clk", CHAINS, SHIFTS,
      SHIFT_PERIOD_NS, reg_offset_ns);

    // Shift, reading scan_out and setting scan_in at each falling edge of core_clk
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge core_clk);
      shifted_out[shift] = scan_out;
      if (shift + 1 < SHIFTS) begin
        scan_in = next_bits();
        shifted_in[shift + 1] = scan_in;
      end
    end

    // Judge every bit that left each chain after its first pattern bit
    errors = 0;
    total_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      lag = chain_lag(chain);
      if (lag < 0) begin
        $display("SCAN ERROR chain %0d: scan_out never repeats scan_in within %0d shifts", chain, SHIFTS / 2);
        errors++;
      end else begin
        total_length += lag + 1;
        $display("chain %0d: %0d flops, %0d bits out checked", chain, lag + 1, SHIFTS - lag);
      end
    end

    // Every scan flop must lie on a chain
    if (scan_flops < 0) begin
      $display("SCAN ERROR the number of scan flops was not given (+scan_flops=N)");
      errors++;
    end else if (errors == 0 && total_length != scan_flops) begin
      $display("SCAN ERROR chains hold %0d flops, the netlist %0d", total_length, scan_flops);
      errors++;
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish(0);
  end

endmodule
