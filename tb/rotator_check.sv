// Rotator demand check

// Bound into the top-level testbench by tests/sim.sh only, because it reads signals inside the design. It fails
// the run if an operation reaches the rotator's loop entry while an earlier one takes it for its second pass, or
// if a correction runs slower than the schedule's bound of 40 cycles for each subband and 3 cycles for each
// sample of each chain. It reports the most operations seen in any 20 cycles.
module rotator_check;

  localparam int WINDOW = 20;
  localparam int CORRECT_SETUP = 40;
  localparam int CORRECT_CYCLES_PER_OPERATION = 3;
  localparam int MAX_REPORTS = 10;
  localparam logic [3:0] LOOP_SPAN = 4'd10;
  localparam logic [3:0] LOOP_MULTIPLY = 4'd11;

  wire clk = styrax_sync_tb.dut.u_rotator.clk;
  wire rst_n = styrax_sync_tb.dut.u_rotator.rst_n;
  wire flush = styrax_sync_tb.dut.u_rotator.flush;
  wire in_valid = styrax_sync_tb.dut.u_rotator.in_valid;
  wire in_scale = styrax_sync_tb.dut.u_rotator.in_scale;
  wire collision = styrax_sync_tb.dut.u_rotator.start_valid && styrax_sync_tb.dut.u_rotator.recirculate;
  wire correct_start = styrax_sync_tb.dut.u_cfo_loop.correct_start;
  wire correct_done = styrax_sync_tb.dut.u_cfo_loop.correct_done;
  wire [3:0] loop_state = 4'(styrax_sync_tb.dut.u_cfo_loop.state);
  wire span_state = loop_state == LOOP_SPAN;
  wire multiply_state = loop_state == LOOP_MULTIPLY;

  logic [WINDOW-1:0] recent_operations = '0;
  logic [WINDOW-1:0] recent_corrections = '0;
  int most_operations = 0;
  int most_corrections = 0;
  int operations = 0;
  int collisions = 0;
  int reports = 0;

  // one correction, from its first SPAN cycle to correct_done
  bit correcting = 1'b0;
  bit multiply_before = 1'b0;
  int correct_cycles = 0;
  int correct_operations = 0;
  int correct_subbands = 0;
  int corrections = 0;
  real worst_rate = 0.0;

  always @(posedge clk) begin
    int count;
    int count_corrections;
    if (rst_n !== 1'b1) begin
      recent_operations = '0;
      recent_corrections = '0;
      correcting = 1'b0;
    end else begin
      // Count operations taken in the last 20 cycles
      recent_operations = {recent_operations[WINDOW-2:0], in_valid === 1'b1 && flush !== 1'b1};
      recent_corrections = {recent_corrections[WINDOW-2:0], in_valid === 1'b1 && in_scale === 1'b1 && flush !== 1'b1};
      count = $countones(recent_operations);
      count_corrections = $countones(recent_corrections);
      most_operations = count > most_operations ? count : most_operations;
      most_corrections = count_corrections > most_corrections ? count_corrections : most_corrections;
      operations += int'(in_valid === 1'b1 && flush !== 1'b1);

      // Check the loop entry
      if (collision !== 1'b0) begin
        collisions++;
        if (reports < MAX_REPORTS) begin
          reports++;
          $display("BENCH ERROR at %0.1f ns: an operation reached the rotator's loop entry in a second pass's cycle",
                   $realtime);
          $display("BENCH FAIL");
        end
      end

      // Time each correction against the schedule's bound
      if (span_state === 1'b1 && correct_start === 1'b1 && !correcting) begin
        correcting = 1'b1;
        correct_cycles = 0;
        correct_operations = 0;
        correct_subbands = 0;
      end
      if (correcting) begin
        correct_cycles++;
        correct_operations += int'(in_valid === 1'b1 && in_scale === 1'b1);
        correct_subbands += int'(multiply_state === 1'b1 && !multiply_before);
        if (correct_done === 1'b1 || correct_start !== 1'b1) begin
          correcting = 1'b0;
          if (correct_done === 1'b1 && correct_operations > 0) begin
            corrections++;
            if (real'(correct_cycles) / real'(correct_operations) > worst_rate) begin
              worst_rate = real'(correct_cycles) / real'(correct_operations);
            end
            if (correct_cycles > CORRECT_SETUP * correct_subbands + CORRECT_CYCLES_PER_OPERATION * correct_operations &&
                reports < MAX_REPORTS) begin
              reports++;
              $display("BENCH ERROR at %0.1f ns: correction of %0d operations in %0d subbands took %0d cycles",
                       $realtime, correct_operations, correct_subbands, correct_cycles);
              $display("BENCH FAIL");
            end
          end
        end
      end
      multiply_before = multiply_state === 1'b1;
    end
  end

  final begin
    $display("rotator check: %0d operations, at most %0d (%0d corrections) in any %0d cycles, %0d corrections at up to %0.2f cycles per sample and chain, %0d lost at the loop entry",
             operations, most_operations, most_corrections, WINDOW, corrections, worst_rate, collisions);
  end

endmodule

bind styrax_sync_tb rotator_check u_rotator_check ();
