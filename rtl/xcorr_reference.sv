// Correlator coefficient ring
module xcorr_reference
#(
  parameter int LANES = styrax_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic bandwidth,

  // ring control at each lane, asserted in the cycle before the pair reaches the lanes
  input  logic [LANES-1:0] lane_shift,
  input  logic [LANES-1:0] lane_start,
  input  logic [LANES-1:0] lane_live,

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

  logic [TAP_WIDTH-1:0] rom_tap;
  logic [TAP_WIDTH-1:0] next_tap;
  logic [7:0] rom_word;

  // step through the reference once per pair, from tap 0 at the pass start
  assign rom_tap = lane_start[0] ? '0 : next_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tap <= '0;
    end else if (lane_shift[0]) begin
      next_tap <= rom_tap + 1'b1;
    end
  end

  xcorr_reference_rom u_rom (
    .bandwidth(bandwidth),
    .tap(rom_tap),
    .word(rom_word)
  );

  // ring head, the tap of lane 0
  logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] head_i;
  logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] head_q;
  logic head_first;
  logic head_last;

  always_ff @(posedge clk) begin
    if (lane_shift[0]) begin
      head_i <= rom_word[7:4];
      head_q <= rom_word[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_first <= 1'b0;
      head_last <= 1'b0;
    end else if (lane_shift[0]) begin
      head_first <= (rom_tap == '0);
      head_last <= (rom_tap == '1);
    end
  end

  // lane 0 always starts at the pass start
  logic unused_live;
  assign unused_live = lane_live[0];

  assign tap_i[0] = head_i;
  assign tap_q[0] = head_q;
  assign tap_first[0] = head_first;
  assign tap_last[0] = head_last;

  // One ring segment per further lane. A segment is as long as the catch-up spacing to the lane before,
  // and a live pass taps only its first entry, so the ring shortens to one pair per lane.
  for (genvar lane = 1; lane < LANES; lane++) begin : g_segment
    localparam int LENGTH = catchup_offset(lane) - catchup_offset(lane - 1);

    logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] entry_i [LENGTH];
    logic signed [styrax_pkg::XCORR_COEF_WIDTH-1:0] entry_q [LENGTH];
    logic [LENGTH-1:0] entry_first;
    logic [LENGTH-1:0] entry_last;
    logic live;

    // shift coefficients
    always_ff @(posedge clk) begin
      if (lane_shift[lane]) begin
        entry_i[0] <= tap_i[lane - 1];
        entry_q[0] <= tap_q[lane - 1];
        for (int index = 1; index < LENGTH; index++) begin
          entry_i[index] <= entry_i[index - 1];
          entry_q[index] <= entry_q[index - 1];
        end
      end
    end

    // Clear the window markers at a pass start, so that no window of the previous pass completes in
    // this one.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_first <= '0;
        entry_last <= '0;
        live <= 1'b0;
      end else if (lane_shift[lane]) begin
        if (lane_start[lane]) begin
          entry_first <= '0;
          entry_last <= '0;
          live <= lane_live[lane];
        end else begin
          entry_first <= LENGTH'({entry_first, tap_first[lane - 1]});
          entry_last <= LENGTH'({entry_last, tap_last[lane - 1]});
        end
      end
    end

    // select the tap of the pass type
    assign tap_i[lane] = live ? entry_i[0] : entry_i[LENGTH - 1];
    assign tap_q[lane] = live ? entry_q[0] : entry_q[LENGTH - 1];
    assign tap_first[lane] = live ? entry_first[0] : entry_first[LENGTH - 1];
    assign tap_last[lane] = live ? entry_last[0] : entry_last[LENGTH - 1];
  end

endmodule
