// Local gate enable check

// Bound into the top-level testbench by tests/sim.sh only, like the regional clock check. The registers behind
// these local gates load on every edge that their gate passes, without a load condition of their own. At every
// edge of a gate's input clock outside reset and shift, an open enable must imply the load condition that the
// registers had, formed here again from the registers it came from.
module gate_enable_check;

  localparam int GATES = 35;
  localparam int MAX_REPORTS = 10;
  localparam logic [3:0] STATE_SEARCH = 4'd1;

  wire core_running = styrax_sync_tb.dut.rst_n;
  wire scan_en = styrax_sync_tb.scan_en;

  wire [GATES-1:0] gate_clk;
  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] load_condition;
  string gate_name [GATES];
  longint edges_checked [GATES];
  longint edges_open [GATES];
  int faults = 0;

  // Front-end capture: sample indices and stream samples
  wire [3:0] port_valid = styrax_sync_tb.dut.u_fe_capture.port_valid;
  wire strobe_bw2 = port_valid[0] | port_valid[1];
  wire strobe_bw1 = port_valid[2] | port_valid[3];

  assign gate_clk[0] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_bw2.clk;
  assign gate_enable[0] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_bw2.enable;
  assign load_condition[0] = strobe_bw2;
  assign gate_clk[1] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_bw1.clk;
  assign gate_enable[1] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_bw1.enable;
  assign load_condition[1] = strobe_bw1;
  assign gate_clk[2] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_c0_bw2.clk;
  assign gate_enable[2] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_c0_bw2.enable;
  assign load_condition[2] = strobe_bw2;
  assign gate_clk[3] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_c1_bw2.clk;
  assign gate_enable[3] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_c1_bw2.enable;
  assign load_condition[3] = strobe_bw2;
  assign gate_clk[4] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_c0_bw1.clk;
  assign gate_enable[4] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_c0_bw1.enable;
  assign load_condition[4] = strobe_bw1;
  assign gate_clk[5] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_c1_bw1.clk;
  assign gate_enable[5] = styrax_sync_tb.dut.u_fe_capture.u_clock_gate_c1_bw1.enable;
  assign load_condition[5] = strobe_bw1;

  // Autocorrelators: write pointer
  wire valid_c0_bw2 = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.quant_valid;
  wire valid_c1_bw2 = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.quant_valid;
  wire valid_c0_bw1 = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.quant_valid;
  wire valid_c1_bw1 = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.quant_valid;

  assign gate_clk[6] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_sample.clk;
  assign gate_enable[6] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_sample.enable;
  assign load_condition[6] = valid_c0_bw2;
  assign gate_clk[7] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_sample.clk;
  assign gate_enable[7] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_sample.enable;
  assign load_condition[7] = valid_c1_bw2;
  assign gate_clk[8] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_sample.clk;
  assign gate_enable[8] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_sample.enable;
  assign load_condition[8] = valid_c0_bw1;
  assign gate_clk[9] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_sample.clk;
  assign gate_enable[9] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_sample.enable;
  assign load_condition[9] = valid_c1_bw1;

  // Autocorrelators: shift register segments, and the sliding sums
  assign gate_clk[15] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_bank0.clk;
  assign gate_enable[15] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_bank0.enable;
  assign load_condition[15] = valid_c0_bw2;
  assign gate_clk[16] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_bank1.clk;
  assign gate_enable[16] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_bank1.enable;
  assign load_condition[16] = valid_c0_bw2;
  assign gate_clk[17] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_bank2.clk;
  assign gate_enable[17] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_bank2.enable;
  assign load_condition[17] = valid_c0_bw2;
  assign gate_clk[18] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_bank3.clk;
  assign gate_enable[18] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_bank3.enable;
  assign load_condition[18] = valid_c0_bw2;
  assign gate_clk[19] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_bank0.clk;
  assign gate_enable[19] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_bank0.enable;
  assign load_condition[19] = valid_c1_bw2;
  assign gate_clk[20] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_bank1.clk;
  assign gate_enable[20] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_bank1.enable;
  assign load_condition[20] = valid_c1_bw2;
  assign gate_clk[21] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_bank2.clk;
  assign gate_enable[21] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_bank2.enable;
  assign load_condition[21] = valid_c1_bw2;
  assign gate_clk[22] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_bank3.clk;
  assign gate_enable[22] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_bank3.enable;
  assign load_condition[22] = valid_c1_bw2;
  assign gate_clk[23] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_bank0.clk;
  assign gate_enable[23] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_bank0.enable;
  assign load_condition[23] = valid_c0_bw1;
  assign gate_clk[24] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_bank1.clk;
  assign gate_enable[24] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_bank1.enable;
  assign load_condition[24] = valid_c0_bw1;
  assign gate_clk[25] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_bank2.clk;
  assign gate_enable[25] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_bank2.enable;
  assign load_condition[25] = valid_c0_bw1;
  assign gate_clk[26] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_bank3.clk;
  assign gate_enable[26] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_bank3.enable;
  assign load_condition[26] = valid_c0_bw1;
  assign gate_clk[27] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_bank0.clk;
  assign gate_enable[27] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_bank0.enable;
  assign load_condition[27] = valid_c1_bw1;
  assign gate_clk[28] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_bank1.clk;
  assign gate_enable[28] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_bank1.enable;
  assign load_condition[28] = valid_c1_bw1;
  assign gate_clk[29] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_bank2.clk;
  assign gate_enable[29] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_bank2.enable;
  assign load_condition[29] = valid_c1_bw1;
  assign gate_clk[30] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_bank3.clk;
  assign gate_enable[30] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_bank3.enable;
  assign load_condition[30] = valid_c1_bw1;
  assign gate_clk[31] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_sums.clk;
  assign gate_enable[31] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.u_clock_gate_sums.enable;
  assign load_condition[31] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw2.product_valid;
  assign gate_clk[32] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_sums.clk;
  assign gate_enable[32] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.u_clock_gate_sums.enable;
  assign load_condition[32] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw2.product_valid;
  assign gate_clk[33] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_sums.clk;
  assign gate_enable[33] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.u_clock_gate_sums.enable;
  assign load_condition[33] = styrax_sync_tb.dut.u_stf_autocorr_c0_bw1.product_valid;
  assign gate_clk[34] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_sums.clk;
  assign gate_enable[34] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.u_clock_gate_sums.enable;
  assign load_condition[34] = styrax_sync_tb.dut.u_stf_autocorr_c1_bw1.product_valid;

  // History port 0: read data captured beside each macro
  wire read_pending = styrax_sync_tb.dut.u_history_ctrl.read_pending;
  wire [1:0] read_stream = styrax_sync_tb.dut.u_history_ctrl.read_stream;

  assign gate_clk[10] = styrax_sync_tb.dut.u_history_ctrl.u_clock_gate_capture_c0_bw2.clk;
  assign gate_enable[10] = styrax_sync_tb.dut.u_history_ctrl.u_clock_gate_capture_c0_bw2.enable;
  assign load_condition[10] = read_pending && read_stream == 2'd0;
  assign gate_clk[11] = styrax_sync_tb.dut.u_history_ctrl.u_clock_gate_capture_c1_bw2.clk;
  assign gate_enable[11] = styrax_sync_tb.dut.u_history_ctrl.u_clock_gate_capture_c1_bw2.enable;
  assign load_condition[11] = read_pending && read_stream == 2'd1;
  assign gate_clk[12] = styrax_sync_tb.dut.u_history_ctrl.u_clock_gate_capture_c0_bw1.clk;
  assign gate_enable[12] = styrax_sync_tb.dut.u_history_ctrl.u_clock_gate_capture_c0_bw1.enable;
  assign load_condition[12] = read_pending && read_stream == 2'd2;
  assign gate_clk[13] = styrax_sync_tb.dut.u_history_ctrl.u_clock_gate_capture_c1_bw1.clk;
  assign gate_enable[13] = styrax_sync_tb.dut.u_history_ctrl.u_clock_gate_capture_c1_bw1.enable;
  assign load_condition[13] = read_pending && read_stream == 2'd3;

  // State machine: packet values taken at detection
  wire [3:0] state = 4'(styrax_sync_tb.dut.u_sync_fsm.state);

  assign gate_clk[14] = styrax_sync_tb.dut.u_sync_fsm.u_clock_gate_detect.clk;
  assign gate_enable[14] = styrax_sync_tb.dut.u_sync_fsm.u_clock_gate_detect.enable;
  assign load_condition[14] = state == STATE_SEARCH && styrax_sync_tb.dut.u_sync_fsm.control_enable &&
    (styrax_sync_tb.dut.u_sync_fsm.detect_bw2 || styrax_sync_tb.dut.u_sync_fsm.detect_bw1);

  initial begin
    gate_name[0] = "u_fe_capture.u_clock_gate_bw2";
    gate_name[1] = "u_fe_capture.u_clock_gate_bw1";
    gate_name[2] = "u_fe_capture.u_clock_gate_c0_bw2";
    gate_name[3] = "u_fe_capture.u_clock_gate_c1_bw2";
    gate_name[4] = "u_fe_capture.u_clock_gate_c0_bw1";
    gate_name[5] = "u_fe_capture.u_clock_gate_c1_bw1";
    gate_name[6] = "u_stf_autocorr_c0_bw2.u_clock_gate_sample";
    gate_name[7] = "u_stf_autocorr_c1_bw2.u_clock_gate_sample";
    gate_name[8] = "u_stf_autocorr_c0_bw1.u_clock_gate_sample";
    gate_name[9] = "u_stf_autocorr_c1_bw1.u_clock_gate_sample";
    gate_name[10] = "u_history_ctrl.u_clock_gate_capture_c0_bw2";
    gate_name[11] = "u_history_ctrl.u_clock_gate_capture_c1_bw2";
    gate_name[12] = "u_history_ctrl.u_clock_gate_capture_c0_bw1";
    gate_name[13] = "u_history_ctrl.u_clock_gate_capture_c1_bw1";
    gate_name[14] = "u_sync_fsm.u_clock_gate_detect";
    gate_name[15] = "u_stf_autocorr_c0_bw2.u_clock_gate_bank0";
    gate_name[16] = "u_stf_autocorr_c0_bw2.u_clock_gate_bank1";
    gate_name[17] = "u_stf_autocorr_c0_bw2.u_clock_gate_bank2";
    gate_name[18] = "u_stf_autocorr_c0_bw2.u_clock_gate_bank3";
    gate_name[19] = "u_stf_autocorr_c1_bw2.u_clock_gate_bank0";
    gate_name[20] = "u_stf_autocorr_c1_bw2.u_clock_gate_bank1";
    gate_name[21] = "u_stf_autocorr_c1_bw2.u_clock_gate_bank2";
    gate_name[22] = "u_stf_autocorr_c1_bw2.u_clock_gate_bank3";
    gate_name[23] = "u_stf_autocorr_c0_bw1.u_clock_gate_bank0";
    gate_name[24] = "u_stf_autocorr_c0_bw1.u_clock_gate_bank1";
    gate_name[25] = "u_stf_autocorr_c0_bw1.u_clock_gate_bank2";
    gate_name[26] = "u_stf_autocorr_c0_bw1.u_clock_gate_bank3";
    gate_name[27] = "u_stf_autocorr_c1_bw1.u_clock_gate_bank0";
    gate_name[28] = "u_stf_autocorr_c1_bw1.u_clock_gate_bank1";
    gate_name[29] = "u_stf_autocorr_c1_bw1.u_clock_gate_bank2";
    gate_name[30] = "u_stf_autocorr_c1_bw1.u_clock_gate_bank3";
    gate_name[31] = "u_stf_autocorr_c0_bw2.u_clock_gate_sums";
    gate_name[32] = "u_stf_autocorr_c1_bw2.u_clock_gate_sums";
    gate_name[33] = "u_stf_autocorr_c0_bw1.u_clock_gate_sums";
    gate_name[34] = "u_stf_autocorr_c1_bw1.u_clock_gate_sums";
  end

  // Judge each gate at every edge of its input clock, with the values its latch holds at that edge
  // An unknown enable counts as open, so it also fails where the load condition is not known to be true.
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    always @(posedge gate_clk[gate]) begin
      if (core_running === 1'b1 && scan_en === 1'b0) begin
        edges_checked[gate]++;
        if (gate_enable[gate] === 1'b1) begin
          edges_open[gate]++;
        end
        if (gate_enable[gate] !== 1'b0 && load_condition[gate] !== 1'b1) begin
          faults++;
          if (faults <= MAX_REPORTS) begin
            $display("BENCH ERROR at %0.1f ns: gate %s enable %b without its load condition (%b)", $realtime,
              gate_name[gate], gate_enable[gate], load_condition[gate]);
            $display("BENCH FAIL");
          end
        end
      end
    end
  end

  final begin
    longint total;
    longint opened;
    int never_open;
    total = 0;
    opened = 0;
    never_open = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      total += edges_checked[gate];
      opened += edges_open[gate];
      if (edges_open[gate] == 0) begin
        never_open++;
      end
    end
    $display("gate enable check: %0d gates, %0d edges checked, %0d of them open, %0d gates never open, %0d faults",
      GATES, total, opened, never_open, faults);
  end

endmodule

bind styrax_sync_tb gate_enable_check u_gate_enable_check ();
