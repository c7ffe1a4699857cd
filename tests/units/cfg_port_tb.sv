// Register port and register file unit test
`timescale 1ns / 1ps

module cfg_port_tb;
  import styrax_pkg::*;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [15:0] cfg_rdata;

  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic request;
  logic access_write;
  logic [7:0] access_address;
  logic [15:0] access_wdata;
  logic acknowledge;
  logic [15:0] read_data;

  state_t state = STATE_IDLE;
  logic packet_dual = 1'b0;
  logic packet_bandwidth = 1'b0;
  logic detect_subband = 1'b0;
  logic fe_agc_freeze = 1'b0;
  logic packet_confirmed = 1'b0;
  logic [15:0] packet_cfo_word = 16'h0a0a;
  logic [15:0] packet_timing_index = 16'h0b0b;
  logic [15:0] detect_index = 16'h0c0c;
  logic [15:0] packet_peak_metric = 16'h1010;
  logic [15:0] catchup_cycles = 16'h1111;
  logic [15:0] catchup_results = 16'h1212;
  logic detect_event = 1'b0;
  logic abort_event = 1'b0;

  logic control_enable;
  logic auto_rearm;
  logic rearm;
  logic [3:0] full_shift;
  logic [3:0] half_shift;
  logic reject_enable;
  logic [9:0] plateau_bw2;
  logic [9:0] plateau_bw1;
  logic [2:0] config_loop_periods;
  logic [15:0] config_search_offset;
  logic [9:0] config_search_length;
  logic [15:0] config_xcorr_threshold;

  int passed = 0;
  int failed = 0;
  int performs = 0;
  int rearms = 0;
  int ack_in_reset = 0;
  int core_reset_edges = 0;

  // unrelated clocks: 80 MHz and about 21 MHz
  always #6.25 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #23.65 reg_clk = ~reg_clk;
  end

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n_sync)
  );

  reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(reg_rst_n_sync)
  );

  cfg_port u_cfg_port (
    .reg_clk(reg_clk),
    .rst_n(reg_rst_n_sync),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .request(request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .core_rst_n(core_rst_n_sync)
  );

  cfg_regs u_cfg_regs (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .request(request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .register_rst_n(reg_rst_n_sync),
    .*
  );

  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, name);
    end
  endtask

  // Count accesses performed and rearm pulses on the core side
  always @(posedge core_clk) begin
    if (u_cfg_regs.perform) begin
      performs++;
    end
    if (rearm) begin
      rearms++;
    end
  end

  // Check that cfg_ack stays low once the core reset has had time to cross
  always @(posedge reg_clk) begin
    if (!core_rst_n_sync) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges > 3 && cfg_ack) begin
      ack_in_reset++;
    end
  end

  task automatic reg_step(input int cycles = 1);
    repeat (cycles) @(posedge reg_clk);
    #1;
  endtask

  task automatic mac_request(input logic write, input logic [7:0] address, input logic [15:0] data);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
  endtask

  // Wait for cfg_ack to reach a level, at most a number of reg_clk cycles
  task automatic wait_ack(input logic level, input int limit, output logic seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge reg_clk);
      #1;
      if (cfg_ack == level) begin
        seen = 1'b1;
        break;
      end
    end
  endtask

  // Complete a handshake already requested
  task automatic mac_complete(output logic [15:0] data, output logic ok);
    logic seen;
    wait_ack(1'b1, 40, seen);
    data = cfg_rdata;
    ok = seen;
    if (seen) begin
      reg_step();
      ok = (cfg_rdata == data) && cfg_ack;
      cfg_req = 1'b0;
      wait_ack(1'b0, 40, seen);
      ok = ok && seen;
    end
    cfg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] unused;
    logic ok;
    mac_request(1'b1, address, data);
    mac_complete(unused, ok);
    check(ok, $sformatf("write 0x%02h handshake", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    logic ok;
    mac_request(1'b0, address, 16'h0000);
    mac_complete(data, ok);
    check(ok, $sformatf("read 0x%02h handshake", address));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] data;
    reg_read(address, data);
    check(data == expected, $sformatf("read 0x%02h = 0x%04h, expected 0x%04h", address, data, expected));
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    reg_step(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_step();
  endtask

  // Assert the register reset, with the MAC reset alongside it
  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    cfg_req = 1'b0;
    #1;
    check(!cfg_ack, "register reset clears cfg_ack at once");
    reg_step(4);
  endtask

  logic [15:0] value;
  logic [15:0] reset_values [19];
  logic ok;
  logic seen;
  int performs_before;
  int rearms_before;

  initial begin
    reset_values = '{16'h5359, 16'h0001, 16'h0000, 16'h0122, 16'd64, 16'd96, 16'd2, 16'd16, 16'd288, 16'h0040,
                     16'h0a0a, 16'h0b0b, 16'h0c0c, 16'h0000, 16'h0000, 16'h0000, 16'h1010, 16'h1111, 16'h1212};
    $display("cfg_port_tb: reset values");
    #100;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_step(3);
    for (int address = 0; address < 19; address++) begin
      expect_read(8'(address), reset_values[address]);
    end
    expect_read(8'h13, 16'h0000);
    expect_read(8'hff, 16'h0000);
    check(performs == 21, $sformatf("each access performed once (%0d)", performs));

    $display("cfg_port_tb: writes");
    reg_write(8'h03, 16'hffff);
    reg_write(8'h04, 16'hffff);
    reg_write(8'h05, 16'hffff);
    reg_write(8'h06, 16'hffff);
    reg_write(8'h07, 16'hffff);
    reg_write(8'h08, 16'hffff);
    reg_write(8'h09, 16'hffff);
    reg_write(8'h0f, 16'hffff);
    expect_read(8'h03, 16'h01ff);
    expect_read(8'h04, 16'h03ff);
    expect_read(8'h05, 16'h03ff);
    expect_read(8'h06, 16'h0007);
    expect_read(8'h07, 16'hffff);
    expect_read(8'h08, 16'h03ff);
    expect_read(8'h09, 16'hffff);
    expect_read(8'h0f, 16'hffff);
    check(full_shift == 4'hf && half_shift == 4'hf && reject_enable, "threshold outputs");
    check(plateau_bw2 == 10'h3ff && plateau_bw1 == 10'h3ff && config_loop_periods == 3'd7, "plateau and loop outputs");
    check(config_search_offset == 16'hffff && config_search_length == 10'h3ff, "search outputs");
    check(config_xcorr_threshold == 16'hffff, "threshold output");
    reg_write(8'h03, 16'h0034);
    expect_read(8'h03, 16'h0034);
    check(full_shift == 4'h4 && half_shift == 4'h3 && !reject_enable, "threshold fields");
    rearms_before = rearms;
    reg_write(8'h01, 16'hfffe);
    expect_read(8'h01, 16'h0002);
    check(!control_enable && auto_rearm && rearms == rearms_before + 1, "CONTROL write and one rearm pulse");
    reg_write(8'h01, 16'h0001);
    check(control_enable && !auto_rearm && rearms == rearms_before + 1, "no rearm without bit 2");

    $display("cfg_port_tb: read-only and unlisted");
    for (int address = 0; address < 19; address++) begin
      if (address == 0 || address == 2 || (address >= 10 && address <= 14) || address >= 16) begin
        reg_write(8'(address), 16'h5a5a);
        expect_read(8'(address), reset_values[address]);
      end
    end
    reg_write(8'h13, 16'h5a5a);
    reg_write(8'h80, 16'h5a5a);
    expect_read(8'h13, 16'h0000);
    expect_read(8'h80, 16'h0000);
    expect_read(8'h0f, 16'hffff);

    $display("cfg_port_tb: status and counters");
    state = STATE_HANDOVER;
    packet_bandwidth = 1'b1;
    fe_agc_freeze = 1'b1;
    packet_confirmed = 1'b1;
    expect_read(8'h02, 16'h00d6);
    state = STATE_CFO;
    packet_bandwidth = 1'b0;
    detect_subband = 1'b1;
    packet_confirmed = 1'b0;
    expect_read(8'h02, 16'h0062);
    state = STATE_XCORR_BW1;
    packet_dual = 1'b1;
    fe_agc_freeze = 1'b1;
    expect_read(8'h02, 16'h0168);
    state = STATE_DONE;
    packet_bandwidth = 1'b1;
    packet_confirmed = 1'b1;
    expect_read(8'h02, 16'h01f7);
    packet_dual = 1'b0;
    packet_bandwidth = 1'b0;
    packet_confirmed = 1'b0;
    fe_agc_freeze = 1'b0;
    state = STATE_CFO;
    repeat (3) begin
      @(negedge core_clk);
      detect_event = 1'b1;
      @(negedge core_clk);
      detect_event = 1'b0;
    end
    @(negedge core_clk);
    abort_event = 1'b1;
    @(negedge core_clk);
    abort_event = 1'b0;
    expect_read(8'h0d, 16'd3);
    expect_read(8'h0e, 16'd1);

    // raise an event in the cycle the read is performed
    mac_request(1'b0, 8'h0d, 16'h0000);
    @(posedge core_clk);
    while (!u_cfg_regs.perform) begin
      @(posedge core_clk);
    end
    #1;
    detect_event = 1'b1;
    @(posedge core_clk);
    #1;
    detect_event = 1'b0;
    mac_complete(value, ok);
    check(ok && value == 16'd3, $sformatf("read in the event cycle returns the old count (%0d)", value));
    expect_read(8'h0d, 16'd4);

    $display("cfg_port_tb: request raised before cfg_ack falls");
    performs_before = performs;
    mac_request(1'b1, 8'h0f, 16'h0f0f);
    wait_ack(1'b1, 40, seen);
    cfg_req = 1'b0;
    reg_step();
    check(cfg_ack, "previous handshake still open");
    mac_request(1'b0, 8'h0f, 16'h0000);
    wait_ack(1'b0, 40, seen);
    check(seen, "cfg_ack falls for the early request");
    mac_complete(value, ok);
    check(ok && value == 16'h0f0f && performs == performs_before + 2, "early request waits and is performed once");

    $display("cfg_port_tb: core reset, phase 1 before the access");
    reg_write(8'h0f, 16'h1111);
    performs_before = performs;
    mac_request(1'b1, 8'h0f, 16'h2222);
    core_rst_n = 1'b0;
    reg_step(4);
    check(performs == performs_before, "not performed in reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    mac_complete(value, ok);
    check(ok && performs == performs_before + 1, "performed once after the reset");
    expect_read(8'h0f, 16'h2222);
    check(control_enable && config_loop_periods == 3'd2, "core registers at reset values");

    $display("cfg_port_tb: core reset, phase 1 after the access");
    performs_before = performs;
    mac_request(1'b1, 8'h0f, 16'h3333);
    while (!acknowledge) begin
      @(posedge core_clk);
      #1;
    end
    check(!cfg_ack, "still phase 1");
    core_rst_n = 1'b0;
    reg_step(4);
    check(!cfg_ack, "cfg_ack low in reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    mac_complete(value, ok);
    check(ok && performs == performs_before + 2, "performed again after the reset");
    expect_read(8'h0f, 16'h3333);

    $display("cfg_port_tb: core reset, phase 2");
    performs_before = performs;
    mac_request(1'b1, 8'h0f, 16'h4444);
    wait_ack(1'b1, 40, seen);
    check(seen, "phase 2 reached");
    core_rst_n = 1'b0;
    wait_ack(1'b0, 4, seen);
    check(seen, "cfg_ack falls");
    reg_step(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ack(1'b1, 40, seen);
    check(seen && performs == performs_before + 2, "performed again and cfg_ack rises again");
    cfg_req = 1'b0;
    wait_ack(1'b0, 40, seen);
    check(seen, "handshake completes");
    expect_read(8'h0f, 16'h4444);

    $display("cfg_port_tb: core reset, phase 3");
    performs_before = performs;
    mac_request(1'b1, 8'h0f, 16'h5555);
    wait_ack(1'b1, 40, seen);
    cfg_req = 1'b0;
    #1;
    core_rst_n = 1'b0;
    wait_ack(1'b0, 4, seen);
    check(seen, "cfg_ack falls and completes the handshake");
    reg_step(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge reg_clk);
    #1;
    mac_request(1'b0, 8'h0f, 16'h0000);
    mac_complete(value, ok);
    check(ok && value == 16'h0000, "first access after the reset reads SCRATCH at reset");
    check(performs == performs_before + 2, "no repeat of the completed write");

    $display("cfg_port_tb: core reset, phase 4");
    reg_write(8'h0f, 16'h6666);
    performs_before = performs;
    core_rst_n = 1'b0;
    reg_step(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    check(performs == performs_before && !cfg_ack, "idle port unaffected");
    @(posedge reg_clk);
    #1;
    mac_request(1'b1, 8'h0f, 16'h7777);
    mac_complete(value, ok);
    check(ok && performs == performs_before + 1, "first access after the reset performed once");
    expect_read(8'h0f, 16'h7777);

    $display("cfg_port_tb: register reset, phase 1 before the access");
    repeat (2) begin
      @(negedge core_clk);
      detect_event = 1'b1;
      @(negedge core_clk);
      detect_event = 1'b0;
    end
    performs_before = performs;
    mac_request(1'b1, 8'h0f, 16'h8888);
    reg_step();
    reg_reset_assert();
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    mac_request(1'b0, 8'h0f, 16'h0000);
    mac_complete(value, ok);
    check(ok && (value == 16'h7777 || value == 16'h8888), $sformatf("access complete or absent (0x%04h)", value));
    check(performs - performs_before == 1 + int'(value == 16'h8888), "performed at most once");

    $display("cfg_port_tb: register reset, phase 1 with the request crossing");
    performs_before = performs;
    mac_request(1'b1, 8'h0f, 16'h8181);
    while (!u_cfg_regs.u_sync_request.stage1) begin
      @(posedge core_clk);
      #1;
    end
    reg_reset_assert();
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    mac_request(1'b0, 8'h0f, 16'h0000);
    mac_complete(value, ok);
    check(ok && (value == 16'h8181 || value == 16'h8888 || value == 16'h7777),
          $sformatf("crossing access complete or absent (0x%04h)", value));
    check(performs - performs_before == 1 + int'(value == 16'h8181), "crossing access performed with its own data");

    $display("cfg_port_tb: register reset, phase 1 after the access");
    performs_before = performs;
    mac_request(1'b1, 8'h0f, 16'h9999);
    while (!acknowledge) begin
      @(posedge core_clk);
      #1;
    end
    reg_reset_assert();
    check(performs == performs_before + 1, "performed once");
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    mac_request(1'b0, 8'h0f, 16'h0000);
    mac_complete(value, ok);
    check(ok && value == 16'h9999, "first access after the reset sees the write");

    $display("cfg_port_tb: register reset, phase 2");
    performs_before = performs;
    mac_request(1'b1, 8'h0f, 16'haaaa);
    wait_ack(1'b1, 40, seen);
    reg_reset_assert();
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    mac_request(1'b0, 8'h0f, 16'h0000);
    mac_complete(value, ok);
    check(ok && value == 16'haaaa && performs == performs_before + 2, "performed once before the reset");

    $display("cfg_port_tb: register reset, phase 3");
    performs_before = performs;
    mac_request(1'b1, 8'h0f, 16'hbbbb);
    wait_ack(1'b1, 40, seen);
    cfg_req = 1'b0;
    #1;
    reg_reset_assert();
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    mac_request(1'b0, 8'h0f, 16'h0000);
    mac_complete(value, ok);
    check(ok && value == 16'hbbbb && performs == performs_before + 2, "handshake completed by the reset");

    $display("cfg_port_tb: register reset, phase 4");
    performs_before = performs;
    reg_reset_assert();
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    mac_request(1'b1, 8'h0f, 16'hcccc);
    mac_complete(value, ok);
    check(ok && performs == performs_before + 1, "first access after the reset performed once");
    expect_read(8'h0f, 16'hcccc);
    expect_read(8'h0d, 16'd2);
    check(control_enable, "core registers kept through the register reset");

    check(ack_in_reset == 0, "cfg_ack never high while the core is seen in reset");
    $display("cfg_port_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cfg_port_tb failed");
    end
    $finish;
  end

endmodule
