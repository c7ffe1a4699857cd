// ECO test patch with a cell outside the spare mix

module eco_bad_cell_patch (
  input  logic [3:0] detect_count,
  input  logic status_bit_9_n,
  output logic status_bit_9_patched_n
);

  logic low_ones;

  // Take a four-input AND, which no spare group holds
  sky130_fd_sc_hd__and4_1 u_low_ones (
    .A(detect_count[0]),
    .B(detect_count[1]),
    .C(detect_count[2]),
    .D(detect_count[3]),
    .X(low_ones)
  );

  assign status_bit_9_patched_n = status_bit_9_n & ~low_ones;

endmodule
