// ECO test patch with a cell outside the spare mix

module eco_bad_cell_patch (
  input  logic [3:0] detect_count,
  input  logic status_bit_9_n,
  output logic status_bit_9_patched_n
);

  logic low_ones;

  assign low_ones = &detect_count[2:0];

  // Take a two-input multiplexer, which no spare group holds
  sky130_fd_sc_hd__mux2_1 u_pick (
    .A0(status_bit_9_n),
    .A1(detect_count[3]),
    .S(low_ones),
    .X(status_bit_9_patched_n)
  );

endmodule
