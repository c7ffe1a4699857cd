// Activity window for power

module activity_window (
  input logic core_clk,
  input logic fe_agc_freeze,
  input logic fe_c0_bw2_valid,
  input logic dm_valid,
  input logic dm_ready,
  input logic dm_last
);

  string window;
  int search_cycles;
  longint start_cycle;
  longint cycle;
  real start_ns;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic open_window(string what);
    start_cycle = cycle;
    start_ns = $realtime;
    $display("activity: %s window opens at %0.1f ns, cycle %0d", what, $realtime, cycle);
  endtask

  task automatic close_window(string what);
    $display("activity: %s window closes at %0.1f ns, cycle %0d, %0d cycles", what, $realtime, cycle,
      cycle - start_cycle);
    $display("ACTIVITY WINDOW %0.1f %0.1f", start_ns, $realtime);
    $finish(0);
  endtask

  initial begin
    cycle = 0;
    if (!$value$plusargs("window=%s", window)) begin
      window = "run";
    end
    if (!$value$plusargs("search_cycles=%d", search_cycles)) begin
      search_cycles = 16000;
    end
    case (window)

      // Whole run, as the workload is judged
      "run": begin
        open_window(window);
      end

      // Search on noise: from the first 2 MHz strobe, a fixed count of cycles with no detection
      "search": begin
        @(posedge fe_c0_bw2_valid);
        open_window(window);
        repeat (search_cycles) begin
          @(posedge core_clk);
          if (fe_agc_freeze) begin
            $display("ACTIVITY ERROR fe_agc_freeze rose inside the search window, cycle %0d", cycle);
            $finish(0);
          end
        end
        close_window(window);
      end

      // One packet: from the AGC freeze to the last beat handed over
      "packet": begin
        @(posedge fe_agc_freeze);
        open_window(window);
        do begin
          @(posedge core_clk);
        end while (!(dm_valid && dm_ready && dm_last));
        close_window(window);
      end

      default: begin
        $display("ACTIVITY ERROR unknown window '%s'", window);
        $finish(0);
      end
    endcase
  end

  // A run that ends on its own closes the whole-run window
  final begin
    if (window == "run") begin
      $display("ACTIVITY WINDOW 0.0 %0.1f", $realtime);
    end
  end

endmodule

bind styrax_sync_tb activity_window u_activity_window (.*);
