// ECO drill patch: saturating event counters and their overflow flag

module eco_drill_patch (
  input  logic count_clk,
  input  logic rst_n,
  input  logic detect_event,
  input  logic detect_event_n,
  input  logic abort_event,
  input  logic [9:0] detect_count_15_6,
  input  logic detect_count_5_0_full_n,
  input  logic [1:0] abort_count_15_14,
  input  logic abort_count_13_n,
  input  logic [12:0] abort_count_12_0,
  input  logic status_select,
  input  logic status_bit_9,
  output logic detect_increment,
  output logic detect_increment_n,
  output logic abort_count_0_patched,
  output logic status_bit_9_patched
);

  logic detect_full;
  logic abort_full_above_0;
  logic detect_lost;
  logic abort_lost;
  logic count_overflow;

  // Stop the detection count at all ones by holding back its event
  assign detect_full = ~detect_count_5_0_full_n & &detect_count_15_6;
  assign detect_increment = ~detect_event_n & ~detect_full;
  assign detect_increment_n = ~detect_increment;

  // Stop the abort count at all ones by clearing bit 0 ahead of its incrementer, which then gives 0xFFFF again
  assign abort_full_above_0 = &abort_count_15_14 & ~abort_count_13_n & &abort_count_12_0[12:1];
  assign abort_count_0_patched = abort_count_12_0[0] & ~(abort_event & abort_full_above_0);

  // Set the flag on an event into a full counter
  assign detect_lost = detect_event & detect_full;
  assign abort_lost = abort_event & abort_full_above_0 & abort_count_12_0[0];

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_overflow <= 1'b0;
    end else if (detect_lost | abort_lost) begin
      count_overflow <= 1'b1;
    end
  end

  // Read the flag in STATUS bit 9
  assign status_bit_9_patched = status_bit_9 | (status_select & count_overflow);

endmodule
