`timescale 1ns/1ps

// Unknown-value watch on the top-level testbench
module xprop_tb;

  localparam int MAX_REPORTS = 20;

  styrax_sync_tb bench ();

  // Both resets seen asserted, then both released
  bit core_reset_seen = 1'b0;
  bit reg_reset_seen = 1'b0;
  bit armed = 1'b0;
  int errors = 0;
  int core_checks = 0;
  int reg_checks = 0;
  int data_checks = 0;

  // Record one unknown value
  function automatic void report_unknown(string name, string value);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("XPROP ERROR at %0.1f ns: %s is %s", $realtime, name, value);
    end
  endfunction

  // Control outputs on core_clk
  function automatic void check_core_controls();
    if ($isunknown(bench.fe_agc_freeze)) begin
      report_unknown("fe_agc_freeze", $sformatf("%h", bench.fe_agc_freeze));
    end
    if ($isunknown(bench.fe_cfo_word)) begin
      report_unknown("fe_cfo_word", $sformatf("%h", bench.fe_cfo_word));
    end
    if ($isunknown(bench.dm_valid)) begin
      report_unknown("dm_valid", $sformatf("%h", bench.dm_valid));
    end
    if ($isunknown(bench.dm_first)) begin
      report_unknown("dm_first", $sformatf("%h", bench.dm_first));
    end
    if ($isunknown(bench.dm_last)) begin
      report_unknown("dm_last", $sformatf("%h", bench.dm_last));
    end
  endfunction

  // Control output on reg_clk
  function automatic void check_reg_controls();
    if ($isunknown(bench.cfg_ack)) begin
      report_unknown("cfg_ack", $sformatf("%h", bench.cfg_ack));
    end
  endfunction

  // Arm once both resets have been applied and released
  always @(bench.core_rst_n or bench.reg_rst_n) begin
    if (bench.core_rst_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end
    if (bench.reg_rst_n === 1'b0) begin
      reg_reset_seen = 1'b1;
    end
    if (!armed && core_reset_seen && reg_reset_seen && bench.core_rst_n === 1'b1 && bench.reg_rst_n === 1'b1) begin
      armed = 1'b1;
      $display("[%0.1f ns] both resets applied and released, watching the outputs", $realtime);
    end
  end

  // Check the control outputs on every change
  always @(bench.fe_agc_freeze or bench.fe_cfo_word or bench.dm_valid or bench.dm_first or bench.dm_last or bench.cfg_ack) begin
    if (armed) begin
      check_core_controls();
      check_reg_controls();
    end
  end

  // Check the core_clk outputs where the front end and the demodulator sample them
  always @(negedge bench.core_clk) begin
    if (armed) begin
      check_core_controls();
      core_checks++;
      if (bench.dm_valid === 1'b1) begin
        data_checks++;
        if ($isunknown(bench.dm_data)) begin
          report_unknown("dm_data with dm_valid high", $sformatf("%h", bench.dm_data));
        end
      end
    end
  end

  // Check the reg_clk outputs where the MAC samples them
  always @(negedge bench.reg_clk) begin
    if (armed) begin
      check_reg_controls();
      reg_checks++;
      if (bench.cfg_ack === 1'b1) begin
        data_checks++;
        if ($isunknown(bench.cfg_rdata)) begin
          report_unknown("cfg_rdata with cfg_ack high", $sformatf("%h", bench.cfg_rdata));
        end
      end
    end
  end

  // Give the verdict when the testbench finishes
  final begin
    $display("xprop: %0d core_clk and %0d reg_clk cycles watched, %0d data words checked, %0d unknown values", core_checks,
      reg_checks, data_checks, errors);
    if (!armed) begin
      $display("XPROP ERROR the resets were never both applied and released");
      $display("XPROP FAIL");
    end else if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
  end

endmodule
