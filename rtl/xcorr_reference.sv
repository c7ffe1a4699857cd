// Correlator coefficient ring
module xcorr_reference
#(
  parameter int LANES = styrax_pkg::LANES,
  parameter int LANES_PER_LEAF = 4,
  parameter int LEAVES = (LANES + LANES_PER_LEAF - 1) / LANES_PER_LEAF
) (
  input  logic clk,
  input  logic rst_n,
  input  logic bandwidth,

  // pass control at each leaf, asserted in the cycle before the pair reaches the lanes
  input  logic [LEAVES-1:0] leaf_shift,
  input  logic [LEAVES-1:0] leaf_start,
  input  logic [LEAVES-1:0] leaf_live,

  // coefficient tap of each lane
  output logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] tap_i [LANES],
  output logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] tap_q [LANES],
  output logic [LANES-1:0] tap_first,
  output logic [LANES-1:0] tap_last
);

  // catch-up start offset of a lane, in sample pairs
  function automatic int catchup_offset(input int lane);
    return (styrax_pkg::XCORR_TAPS * lane) / LANES;
  endfunction

  localparam int TAP_WIDTH = $clog2(styrax_pkg::XCORR_TAPS);

  // Count the pairs of the pass beside each leaf. The count holds the tap of lane 0 for the pair at the
  // lanes, and wrapped is set once that tap has passed 127.
  logic [TAP_WIDTH-1:0] pair_tap [LEAVES];
  logic [LEAVES-1:0] wrapped;
  logic [LEAVES-1:0] live;

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_tap[leaf] <= '0;
        wrapped[leaf] <= 1'b0;
        live[leaf] <= 1'b0;
      end else if (leaf_shift[leaf]) begin
        if (leaf_start[leaf]) begin
          pair_tap[leaf] <= '0;
          wrapped[leaf] <= 1'b0;
          live[leaf] <= leaf_live[leaf];
        end else begin
          pair_tap[leaf] <= pair_tap[leaf] + 1'b1;
          wrapped[leaf] <= wrapped[leaf] || (pair_tap[leaf] == '1);
        end
      end
    end
  end

  // ring head, the tap of lane 0, read from the ROM at the pair count of leaf 0
  logic [7:0] rom_word;

  xcorr_reference_rom u_rom (
    .bandwidth(bandwidth),
    .tap(pair_tap[0]),
    .word(rom_word)
  );

  assign tap_i[0] = rom_word[7:4];
  assign tap_q[0] = rom_word[3:0];

  // One ring segment per further lane. A segment is as long as the catch-up spacing to the lane before,
  // and a live pass taps only its first entry, so the ring shortens to one pair per lane.
  for (genvar lane = 1; lane < LANES; lane++) begin : g_segment
    localparam int LEAF = lane / LANES_PER_LEAF;
    localparam int LENGTH = catchup_offset(lane) - catchup_offset(lane - 1);

    logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] entry_i [LENGTH];
    logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] entry_q [LENGTH];

    // shift coefficients
    always_ff @(posedge clk) begin
      if (leaf_shift[LEAF]) begin
        entry_i[0] <= tap_i[lane - 1];
        entry_q[0] <= tap_q[lane - 1];
        for (int index = 1; index < LENGTH; index++) begin
          entry_i[index] <= entry_i[index - 1];
          entry_q[index] <= entry_q[index - 1];
        end
      end
    end

    // select the tap of the pass type
    assign tap_i[lane] = live[LEAF] ? entry_i[0] : entry_i[LENGTH - 1];
    assign tap_q[lane] = live[LEAF] ? entry_q[0] : entry_q[LENGTH - 1];
  end

  // Mark the window ends from the pair count. A lane's window starts when the count reaches its offset and
  // ends 127 pairs later, so a window end before the count has wrapped belongs to no window of this pass.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_marker
    localparam int LEAF = lane / LANES_PER_LEAF;
    localparam logic [TAP_WIDTH-1:0] LIVE_OFFSET = TAP_WIDTH'(lane);
    localparam logic [TAP_WIDTH-1:0] CATCHUP_OFFSET = TAP_WIDTH'(catchup_offset(lane));

    logic [TAP_WIDTH-1:0] offset;

    assign offset = live[LEAF] ? LIVE_OFFSET : CATCHUP_OFFSET;
    assign tap_first[lane] = (pair_tap[LEAF] == offset);
    if (lane == 0) begin : g_head
      assign tap_last[lane] = (pair_tap[LEAF] == offset - 1'b1);
    end else begin : g_further
      assign tap_last[lane] = (pair_tap[LEAF] == offset - 1'b1) && wrapped[LEAF];
    end
  end

endmodule
