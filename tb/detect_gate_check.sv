// Detection gate check

// Bound into the top-level testbench by tests/sim.sh only, since it reads signals inside the design. The chain
// sums, the squares with the energy square and shift amounts, and the detection references of stf_detect load on
// every edge that their local gate passes. Each gate check below takes the gate's enable and test enable as the
// gate sees them before the edge, and fails if the gate opens without the load condition that the registers no
// longer test. The unit's index tracking takes a subband's chain strobes to come at least five edges apart, so
// the last check fails if they come closer.
module detect_gate_check;

  localparam int CHECKS = 5;
  localparam int MAX_REPORTS = 10;
  localparam int STROBE_SPACING = 5;

  wire clk = styrax_sync_tb.dut.u_stf_detect.clk;
  wire rst_n = styrax_sync_tb.dut.u_stf_detect.rst_n;
  wire [3:0] corr_valid = styrax_sync_tb.dut.u_stf_detect.corr_valid;
  wire [1:0] sum_valid = styrax_sync_tb.dut.u_stf_detect.sum_valid;
  wire [1:0] square_valid = styrax_sync_tb.dut.u_stf_detect.square_valid;

  // Gates as their cells see them
  wire [CHECKS-1:0] gate_open = {
    styrax_sync_tb.dut.u_stf_detect.u_clock_gate_detect.enable
      | styrax_sync_tb.dut.u_stf_detect.u_clock_gate_detect.test_enable,
    styrax_sync_tb.dut.u_stf_detect.u_clock_gate_square_bw1.enable
      | styrax_sync_tb.dut.u_stf_detect.u_clock_gate_square_bw1.test_enable,
    styrax_sync_tb.dut.u_stf_detect.u_clock_gate_square_bw2.enable
      | styrax_sync_tb.dut.u_stf_detect.u_clock_gate_square_bw2.test_enable,
    styrax_sync_tb.dut.u_stf_detect.u_clock_gate_sum_bw1.enable
      | styrax_sync_tb.dut.u_stf_detect.u_clock_gate_sum_bw1.test_enable,
    styrax_sync_tb.dut.u_stf_detect.u_clock_gate_sum_bw2.enable
      | styrax_sync_tb.dut.u_stf_detect.u_clock_gate_sum_bw2.test_enable
  };

  // Load conditions the registers had; the references' asynchronous reset takes the edges while reset is low
  wire [CHECKS-1:0] load_condition = {
    (square_valid != 2'b00) | ~rst_n,
    sum_valid[1],
    sum_valid[0],
    corr_valid[3] | corr_valid[2],
    corr_valid[1] | corr_valid[0]
  };

  string check_name [CHECKS] = '{"2 MHz sums", "1 MHz sums", "2 MHz squares", "1 MHz squares",
                                 "detection references"};
  int edges_open [CHECKS];
  int reports = 0;

  // Judge every edge of the unit's clock on the values before it
  always @(posedge clk) begin
    for (int check = 0; check < CHECKS; check++) begin
      if (gate_open[check] === 1'b1) begin
        edges_open[check]++;
      end
      if (gate_open[check] === 1'b1 && load_condition[check] !== 1'b1 && reports < MAX_REPORTS) begin
        reports++;
        $display("BENCH ERROR at %0.1f ns: the gate of the %s opened without their load condition", $realtime,
          check_name[check]);
        $display("BENCH FAIL");
      end
    end
  end

  // Count the edges since each subband's last chain strobe
  wire [1:0] chain_strobe = {corr_valid[3] | corr_valid[2], corr_valid[1] | corr_valid[0]};
  int edges_since [2];
  bit strobe_seen [2];
  int closest_spacing = 0;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      strobe_seen = '{default: 1'b0};
    end else begin
      for (int subband = 0; subband < 2; subband++) begin
        edges_since[subband]++;
        if (chain_strobe[subband] === 1'b1) begin
          if (strobe_seen[subband] && (closest_spacing == 0 || edges_since[subband] < closest_spacing)) begin
            closest_spacing = edges_since[subband];
          end
          if (strobe_seen[subband] && edges_since[subband] < STROBE_SPACING && reports < MAX_REPORTS) begin
            reports++;
            $display("BENCH ERROR at %0.1f ns: subband %0d strobed %0d edges after its last strobe, fewer than %0d",
              $realtime, subband, edges_since[subband], STROBE_SPACING);
            $display("BENCH FAIL");
          end
          strobe_seen[subband] = 1'b1;
          edges_since[subband] = 0;
        end
      end
    end
  end

  final begin
    $display("detection gate check: %0d, %0d, %0d, %0d, %0d open edges, closest strobes %0d edges apart, %0d faults",
      edges_open[0], edges_open[1], edges_open[2], edges_open[3], edges_open[4], closest_spacing, reports);
  end

endmodule

bind styrax_sync_tb detect_gate_check u_detect_gate_check ();
