// CFO and averaging gate enable check

// Bound into the top-level testbench by tests/sim.sh only, like the other gate checks. The registers behind these
// local gates of cfo_autocorr, cfo_loop and ltf_average load on every edge that their gate passes. At every edge
// of a gate's input clock outside reset and shift, its enable must equal the load condition that the registers
// had, formed here again from the registers it came from. An open enable without the condition would load a
// register that must hold, and a closed one with it would miss a load.
module unit_gate_check;

  localparam int GATES = 18;
  localparam int QUEUE_DEPTH = 8;
  localparam int MAX_REPORTS = 10;

  // Encodings of the units' sequence states
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_DECIDE = 3'd3;
  localparam logic [2:0] PHASE_EMIT = 3'd4;
  localparam logic [3:0] LOOP_CORRECT = 4'd12;

  wire core_running = styrax_sync_tb.dut.rst_n;
  wire scan_en = styrax_sync_tb.scan_en;

  wire [GATES-1:0] gate_clk;
  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] load_condition;
  string gate_name [GATES];
  longint edges_checked [GATES];
  longint edges_open [GATES];
  int widened = 0;
  int narrowed = 0;

  // Autocorrelator: held word and operand pair
  wire read_valid = styrax_sync_tb.dut.u_cfo_autocorr.hist_read_valid;
  wire word_odd = styrax_sync_tb.dut.u_cfo_autocorr.word_odd;

  assign gate_clk[0] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_held.clk;
  assign gate_enable[0] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_held.enable;
  assign load_condition[0] = read_valid && !word_odd;
  assign gate_clk[1] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_pair.clk;
  assign gate_enable[1] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_pair.enable;
  assign load_condition[1] = read_valid && word_odd;

  // Autocorrelator: accumulators, cleared at the start and after each estimate
  wire [2:0] phase = styrax_sync_tb.dut.u_cfo_autocorr.phase;
  wire cfo_start = styrax_sync_tb.dut.u_cfo_autocorr.cfo_start;
  wire sum_valid = styrax_sync_tb.dut.u_cfo_autocorr.sum_valid;
  wire [1:0] sum_target = {styrax_sync_tb.dut.u_cfo_autocorr.sum_subband, styrax_sync_tb.dut.u_cfo_autocorr.sum_imaginary};
  wire sum_clear = (phase == PHASE_IDLE && cfo_start) || phase == PHASE_EMIT;

  assign gate_clk[2] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_sum_bw2_i.clk;
  assign gate_enable[2] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_sum_bw2_i.enable;
  assign load_condition[2] = sum_clear || (sum_valid && sum_target == 2'd0);
  assign gate_clk[3] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_sum_bw2_q.clk;
  assign gate_enable[3] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_sum_bw2_q.enable;
  assign load_condition[3] = sum_clear || (sum_valid && sum_target == 2'd1);
  assign gate_clk[4] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_sum_bw1_i.clk;
  assign gate_enable[4] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_sum_bw1_i.enable;
  assign load_condition[4] = sum_clear || (sum_valid && sum_target == 2'd2);
  assign gate_clk[5] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_sum_bw1_q.clk;
  assign gate_enable[5] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_sum_bw1_q.enable;
  assign load_condition[5] = sum_clear || (sum_valid && sum_target == 2'd3);

  // Autocorrelator: band decision magnitudes
  wire [2:0] decide_step = styrax_sync_tb.dut.u_cfo_autocorr.decide_step;

  assign gate_clk[6] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_magnitude_bw1.clk;
  assign gate_enable[6] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_magnitude_bw1.enable;
  assign load_condition[6] = phase == PHASE_DECIDE && decide_step == 3'd1;
  assign gate_clk[7] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_magnitude_bw2.clk;
  assign gate_enable[7] = styrax_sync_tb.dut.u_cfo_autocorr.u_clock_gate_magnitude_bw2.enable;
  assign load_condition[7] = phase == PHASE_DECIDE && decide_step == 3'd4;

  // Loop: write queue entries
  wire [3:0] loop_state = 4'(styrax_sync_tb.dut.u_cfo_loop.state);
  wire [2:0] queue_tail = styrax_sync_tb.dut.u_cfo_loop.queue_tail;
  wire sample_valid = styrax_sync_tb.dut.u_cfo_loop.rotator_sample_valid;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    assign gate_clk[8 + entry] = styrax_sync_tb.dut.u_cfo_loop.g_entry[entry].u_clock_gate_entry.clk;
    assign gate_enable[8 + entry] = styrax_sync_tb.dut.u_cfo_loop.g_entry[entry].u_clock_gate_entry.enable;
    assign load_condition[8 + entry] = sample_valid && loop_state == LOOP_CORRECT && queue_tail == 3'(entry);
  end

  // Averaging: write data and captured read data
  assign gate_clk[16] = styrax_sync_tb.dut.u_ltf_average.u_clock_gate_write_data.clk;
  assign gate_enable[16] = styrax_sync_tb.dut.u_ltf_average.u_clock_gate_write_data.enable;
  assign load_condition[16] = styrax_sync_tb.dut.u_ltf_average.element_data.valid;
  assign gate_clk[17] = styrax_sync_tb.dut.u_ltf_average.u_clock_gate_capture.clk;
  assign gate_enable[17] = styrax_sync_tb.dut.u_ltf_average.u_clock_gate_capture.enable;
  assign load_condition[17] = styrax_sync_tb.dut.u_ltf_average.capture_pending;

  initial begin
    gate_name[0] = "u_cfo_autocorr.u_clock_gate_held";
    gate_name[1] = "u_cfo_autocorr.u_clock_gate_pair";
    gate_name[2] = "u_cfo_autocorr.u_clock_gate_sum_bw2_i";
    gate_name[3] = "u_cfo_autocorr.u_clock_gate_sum_bw2_q";
    gate_name[4] = "u_cfo_autocorr.u_clock_gate_sum_bw1_i";
    gate_name[5] = "u_cfo_autocorr.u_clock_gate_sum_bw1_q";
    gate_name[6] = "u_cfo_autocorr.u_clock_gate_magnitude_bw1";
    gate_name[7] = "u_cfo_autocorr.u_clock_gate_magnitude_bw2";
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      gate_name[8 + entry] = $sformatf("u_cfo_loop.g_entry[%0d].u_clock_gate_entry", entry);
    end
    gate_name[16] = "u_ltf_average.u_clock_gate_write_data";
    gate_name[17] = "u_ltf_average.u_clock_gate_capture";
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
          widened++;
          if (widened + narrowed <= MAX_REPORTS) begin
            $display("BENCH ERROR at %0.1f ns: gate %s enable %b without its load condition (%b)", $realtime,
              gate_name[gate], gate_enable[gate], load_condition[gate]);
            $display("BENCH FAIL");
          end
        end else if (load_condition[gate] !== 1'b0 && gate_enable[gate] !== 1'b1) begin
          narrowed++;
          if (widened + narrowed <= MAX_REPORTS) begin
            $display("BENCH ERROR at %0.1f ns: gate %s enable %b with its load condition %b", $realtime,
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
    $display("unit gate check: %0d gates, %0d edges checked, %0d of them open, %0d gates never open, %0d faults (%0d widened, %0d narrowed)",
      GATES, total, opened, never_open, widened + narrowed, widened, narrowed);
  end

endmodule

bind styrax_sync_tb unit_gate_check u_unit_gate_check ();
