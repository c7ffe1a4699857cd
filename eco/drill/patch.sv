// ECO drill patch: saturating event counters and their overflow flag

module eco_drill_patch (
  input  logic count_clk,
  input  logic rst_n,
  input  logic detect_event,
  input  logic abort_event,
  input  logic [15:0] detect_count,
  input  logic [3:0] abort_count_15_12,
  input  logic [3:0] abort_count_7_4,
  input  logic abort_count_3_0_full,
  input  logic abort_count_11_8_full_n,
  input  logic status_select,
  input  logic status_bit_9_n,
  output logic detect_increment,
  output logic abort_increment,
  output logic status_bit_9_patched_n
);

  logic detect_full;
  logic abort_full;
  logic count_overflow;

  // Stop each counter at all ones
  assign detect_full = &detect_count;
  assign abort_full = &abort_count_15_12 & &abort_count_7_4 & abort_count_3_0_full & ~abort_count_11_8_full_n;
  assign detect_increment = detect_event & ~detect_full;
  assign abort_increment = abort_event & ~abort_full;

  // Set the flag on an event into a full counter
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_overflow <= 1'b0;
    end else if ((detect_event & detect_full) | (abort_event & abort_full)) begin
      count_overflow <= 1'b1;
    end
  end

  // Read the flag in STATUS bit 9; the register value arrives inverted
  assign status_bit_9_patched_n = status_bit_9_n & ~(status_select & count_overflow);

endmodule
