// Coefficient ring gate check

// Bound into the top-level testbench by tests/sim.sh only, like the regional clock check, because it reads the
// ring's clock gates inside the design. The ring segments load on every edge of their leaf's gated clock, so
// the gate may open only in a cycle in which the leaf shifts, and must open in every such cycle.
module ring_gate_check;

  localparam int LANES_PER_LEAF = 4;
  localparam int LEAVES = (styrax_pkg::LANES + LANES_PER_LEAF - 1) / LANES_PER_LEAF;
  localparam int MAX_REPORTS = 10;

  wire scan_en = styrax_sync_tb.scan_en;
  wire core_running = styrax_sync_tb.dut.rst_n;

  int reports = 0;
  int cycles_judged [LEAVES];
  int gated_edges [LEAVES];

  task automatic report(input string message);
    if (reports < MAX_REPORTS) begin
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
      $display("BENCH FAIL");
    end
    reports++;
  endtask

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    wire clk = styrax_sync_tb.dut.u_xcorr_array.u_reference.g_gate[leaf].u_clock_gate_ring.clk;
    wire enable = styrax_sync_tb.dut.u_xcorr_array.u_reference.g_gate[leaf].u_clock_gate_ring.enable;
    wire gated_clk = styrax_sync_tb.dut.u_xcorr_array.u_reference.g_gate[leaf].u_clock_gate_ring.gated_clk;
    wire load = styrax_sync_tb.dut.u_xcorr_array.u_reference.leaf_shift[leaf];

    int edge_count = 0;
    bit load_before = 1'b0;
    bit valid_before = 1'b0;

    // Count the gated edges
    always @(posedge gated_clk) begin
      edge_count++;
    end

    // Judge each cycle at the falling edge, where the enable and the shift are settled for the next rising
    // edge. The gate's enable must imply the shift in every cycle, the reset included. Out of reset, the
    // rising edge just past must also have given one gated edge exactly when the shift was high before it.
    // A reset clears the shift without a clock edge, so cycles that meet a reset are not counted.
    always @(negedge clk) begin
      bit valid_now;
      if (scan_en === 1'b0 && !$isunknown({enable, load}) && enable && !load) begin
        report($sformatf("ring gate of leaf %0d is enabled without a shift", leaf));
      end
      valid_now = scan_en === 1'b0 && core_running === 1'b1 && !$isunknown({enable, load});
      if (valid_before && valid_now) begin
        cycles_judged[leaf]++;
        if (edge_count != (load_before ? 1 : 0)) begin
          report($sformatf("ring gate of leaf %0d gave %0d edges for a shift of %0d", leaf, edge_count,
                           load_before));
        end
      end
      gated_edges[leaf] += edge_count;
      edge_count = 0;
      load_before = load;
      valid_before = valid_now;
    end
  end

  final begin
    int cycles;
    int edges;
    cycles = 0;
    edges = 0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      cycles += cycles_judged[leaf];
      edges += gated_edges[leaf];
    end
    $display("ring gate check: %0d leaves, %0d cycles judged, %0d gated edges, %0d faults", LEAVES, cycles, edges,
      reports);
  end

endmodule

bind styrax_sync_tb ring_gate_check u_ring_gate_check ();
