// Regional clock check

// Bound into the top-level testbench by tests/sim.sh only. It reads the gated clocks and the packet state inside
// the design, which the sign-off benches must not do, because they also run on netlists.
module clock_region_check;

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_CFO = 4'd2;
  localparam logic [3:0] STATE_CORRECT = 4'd3;
  localparam logic [3:0] STATE_XCORR = 4'd4;
  localparam logic [3:0] STATE_AVERAGE = 4'd5;
  localparam logic [3:0] STATE_HANDOVER = 4'd6;
  localparam logic [3:0] STATE_XCORR_BW1 = 4'd8;
  localparam int REGIONS = 4;
  localparam int MAX_REPORTS = 10;

  wire core_clk = styrax_sync_tb.core_clk;
  wire core_rst_n = styrax_sync_tb.core_rst_n;
  wire core_running = styrax_sync_tb.dut.rst_n;
  wire scan_en = styrax_sync_tb.scan_en;
  wire [3:0] state = 4'(styrax_sync_tb.dut.u_sync_fsm.state);
  wire [REGIONS-1:0] gated_clk = {styrax_sync_tb.dut.avg_clk, styrax_sync_tb.dut.xcorr_clk,
                                  styrax_sync_tb.dut.cfo_clk, styrax_sync_tb.dut.search_clk};

  string region_name [REGIONS] = '{"search", "cfo", "xcorr", "avg"};
  int edge_count [REGIONS];
  int edges_seen [REGIONS];
  int reports = 0;
  logic [3:0] state_before = STATE_IDLE;
  bit valid_before = 1'b0;

  // Regions as the clock plan gives them
  function automatic bit in_region(int region, logic [3:0] value);
    case (region)
      0: return value != STATE_IDLE;
      1: return value == STATE_CFO || value == STATE_CORRECT;
      2: return value == STATE_XCORR || value == STATE_XCORR_BW1 || value == STATE_AVERAGE;
      default: return value == STATE_AVERAGE || value == STATE_HANDOVER;
    endcase
  endfunction

  // Count each region's edges
  for (genvar region = 0; region < REGIONS; region++) begin : g_count
    always @(posedge gated_clk[region]) begin
      edge_count[region]++;
      edges_seen[region]++;
    end
  end

  // Between two falling edges of core_clk, a region has exactly one edge if the state before or after the
  // rising edge lies in it, and none otherwise. While the synchronized reset holds the state machine, the
  // gates follow its next state out of IDLE, so those cycles are not judged.
  always @(negedge core_clk) begin
    bit valid_now;
    int expected;
    valid_now = core_rst_n === 1'b1 && core_running === 1'b1 && scan_en === 1'b0 && !$isunknown(state);
    for (int region = 0; region < REGIONS; region++) begin
      expected = (in_region(region, state_before) || in_region(region, state)) ? 1 : 0;
      if (valid_before && valid_now && edge_count[region] != expected && reports < MAX_REPORTS) begin
        reports++;
        $display("BENCH ERROR at %0.1f ns: %s clock gave %0d edges from state %0d to state %0d, expected %0d",
          $realtime, region_name[region], edge_count[region], state_before, state, expected);
        $display("BENCH FAIL");
      end
      edge_count[region] = 0;
    end
    state_before = state;
    valid_before = valid_now;
  end

  final begin
    $display("clock region check: %0d search, %0d cfo, %0d xcorr, %0d avg edges, %0d faults", edges_seen[0],
      edges_seen[1], edges_seen[2], edges_seen[3], reports);
  end

endmodule

bind styrax_sync_tb clock_region_check u_clock_region_check ();
